// Memory BIST controller

module crs_bist_ctrl
  import crs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic server_idle,

  output logic load_hold,
  output logic active,

  output logic [SLICES-1:0] slice_en,
  output logic [SLICES-1:0] slice_men,
  output logic queue_en,
  output logic queue_men,
  output logic wen,
  output logic ren,
  output logic [8:0] addr,
  output logic data,
  output logic [SLICES-1:0] slice_compare,
  output logic queue_compare,
  output logic expect_bit,
  output logic flag_clear,

  input  logic [SLICES-1:0][BANKS-1:0] slice_fail,
  input  logic queue_fail,

  output logic end_clear,
  output logic busy,
  output logic done,
  output logic refused,
  output logic passed,
  output logic [SLICES*BANKS:0] result
);

  localparam int FLAGS = SLICES * BANKS + 1;
  localparam int SETTLE_CYCLES = 16;
  localparam int GUARD_CYCLES = 2;
  localparam int DRAIN_CYCLES = 15;
  localparam int QUEUE_TARGET = SLICES;
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENTER,
    MARCH,
    LEAVE,
    RELEASE,
    DRAIN,
    SHIFT
  } state_t;

  state_t state;
  logic [4:0] count;
  logic [2:0] target;
  logic [2:0] element;
  logic second_op;
  logic [8:0] address;
  logic [8:0] last_address;
  logic two_ops;
  logic descending;
  logic op_read;
  logic op_value;
  logic element_end;
  logic [2:0] next_element;
  logic next_descending;
  logic enable_level;

  logic [SLICES-1:0][BANKS-1:0] slice_fail_q;
  logic queue_fail_q;
  logic [FLAGS-1:0] flag_shift;
  logic [FLAGS-1:0] result_q;

  logic [SLICES-1:0] slice_en_q;
  logic [SLICES-1:0] slice_men_q;
  logic queue_en_q;
  logic queue_men_q;
  logic wen_q;
  logic ren_q;
  logic [8:0] addr_q;
  logic data_q;
  logic [SLICES-1:0] slice_compare_q;
  logic queue_compare_q;
  logic expect_q;
  logic flag_clear_q;
  logic end_clear_q;
  logic done_q;
  logic refused_q;
  logic passed_q;

  // Register the fail flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_fail_q <= '0;
      queue_fail_q <= 1'b0;
    end else begin
      slice_fail_q <= slice_fail;
      queue_fail_q <= queue_fail;
    end
  end

  // Decode the March C- element
  assign last_address = (target == 3'(QUEUE_TARGET)) ? 9'd255 : 9'd511;
  assign two_ops = (element != 3'd0) && (element != 3'(LAST_ELEMENT));
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_read = two_ops ? !second_op : (element == 3'(LAST_ELEMENT));
  assign op_value = second_op ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));
  assign element_end = (descending ? (address == 9'd0) : (address == last_address)) && (second_op || !two_ops);
  assign next_element = element + 3'd1;
  assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);

  // Step the sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 5'd0;
      target <= 3'd0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 9'd0;
      flag_shift <= '0;
      result_q <= '0;
      done_q <= 1'b0;
      refused_q <= 1'b0;
      passed_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETTLE;
            count <= 5'd0;
            done_q <= 1'b0;
            refused_q <= 1'b0;
            passed_q <= 1'b0;
          end
        end
        SETTLE: begin
          count <= count + 5'd1;
          if (count == 5'(SETTLE_CYCLES - 1)) begin
            count <= 5'd0;
            if (server_idle) begin
              state <= ENTER;
              target <= 3'd0;
              result_q <= '0;
            end else begin
              state <= IDLE;
              refused_q <= 1'b1;
            end
          end
        end
        ENTER: begin
          count <= count + 5'd1;
          element <= 3'd0;
          second_op <= 1'b0;
          address <= 9'd0;
          if (count == 5'(GUARD_CYCLES - 1)) begin
            count <= 5'd0;
            state <= MARCH;
          end
        end
        MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (element_end) begin
              element <= next_element;
              address <= next_descending ? last_address : 9'd0;
              if (element == 3'(LAST_ELEMENT)) begin
                state <= LEAVE;
              end
            end else if (descending) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end
        LEAVE: begin
          count <= count + 5'd1;
          if (count == 5'(GUARD_CYCLES - 1)) begin
            count <= 5'd0;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          count <= count + 5'd1;
          if (count == 5'(GUARD_CYCLES - 1)) begin
            count <= 5'd0;
            if (target == 3'(QUEUE_TARGET)) begin
              state <= DRAIN;
            end else begin
              target <= target + 3'd1;
              state <= ENTER;
            end
          end
        end
        DRAIN: begin
          count <= count + 5'd1;
          if (count == 5'(DRAIN_CYCLES - 1)) begin
            count <= 5'd0;
            state <= SHIFT;
            flag_shift <= {queue_fail_q, slice_fail_q};
          end
        end
        SHIFT: begin
          count <= count + 5'd1;
          result_q <= {flag_shift[0], result_q[FLAGS-1:1]};
          flag_shift <= {1'b0, flag_shift[FLAGS-1:1]};
          if (count == 5'(FLAGS - 1)) begin
            count <= 5'd0;
            state <= IDLE;
            done_q <= 1'b1;
            passed_q <= !(|{flag_shift[0], result_q[FLAGS-1:1]});
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Keep A_BIST_EN up from ENTER to the end of LEAVE
  // The enables stay low for two cycles on each side of every change of
  // A_BIST_EN, one more than the SRAM needs.
  assign enable_level = (state == ENTER) || (state == MARCH) || (state == LEAVE);

  // Register the BIST port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_en_q <= '0;
      slice_men_q <= '0;
      queue_en_q <= 1'b0;
      queue_men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= 9'd0;
      data_q <= 1'b0;
      slice_compare_q <= '0;
      queue_compare_q <= 1'b0;
      expect_q <= 1'b0;
      flag_clear_q <= 1'b0;
      end_clear_q <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_en_q[s] <= enable_level && (target == 3'(s));
        slice_men_q[s] <= (state == MARCH) && (target == 3'(s));
        slice_compare_q[s] <= (state == MARCH) && op_read && (target == 3'(s));
      end
      queue_en_q <= enable_level && (target == 3'(QUEUE_TARGET));
      queue_men_q <= (state == MARCH) && (target == 3'(QUEUE_TARGET));
      wen_q <= (state == MARCH) && !op_read;
      ren_q <= (state == MARCH) && op_read;
      addr_q <= address;
      data_q <= op_value;
      queue_compare_q <= (state == MARCH) && op_read && (target == 3'(QUEUE_TARGET));
      expect_q <= op_value;
      flag_clear_q <= (state == SETTLE) && (count == 5'(SETTLE_CYCLES - 1)) && server_idle;
      end_clear_q <= (state == SHIFT) && (count == 5'(FLAGS - 1));
    end
  end

  assign load_hold = start || (state != IDLE);
  assign active = (state != IDLE) && (state != SETTLE);
  assign slice_en = slice_en_q;
  assign slice_men = slice_men_q;
  assign queue_en = queue_en_q;
  assign queue_men = queue_men_q;
  assign wen = wen_q;
  assign ren = ren_q;
  assign addr = addr_q;
  assign data = data_q;
  assign slice_compare = slice_compare_q;
  assign queue_compare = queue_compare_q;
  assign expect_bit = expect_q;
  assign flag_clear = flag_clear_q;
  assign end_clear = end_clear_q;
  assign busy = (state != IDLE);
  assign done = done_q;
  assign refused = refused_q;
  assign passed = passed_q;
  assign result = result_q;

endmodule
