// Hypothesis queue

module crs_queue
  import crs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,

  input  logic push_valid,
  input  logic [ENTRY_BITS-1:0] push_data,
  output logic push_ready,

  input  logic pop,
  output logic head_valid,
  output logic [ENTRY_BITS-1:0] head_data,

  output logic [8:0] level,
  output logic empty,
  output logic full,

  input  logic bist_active,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic bist_fail
);

  localparam int DEPTH = 256;
  localparam int STAGED = 2;

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] stored;
  logic [8:0] level_q;
  logic [8:0] level_up;
  logic [8:0] level_down;
  logic [8:0] level_next;
  logic read_go;
  logic write_go;
  logic [1:0] staged_count;

  logic men_q;
  logic wen_q;
  logic ren_q;
  logic [7:0] addr_q;
  logic [ENTRY_BITS-1:0] din_q;
  logic [ENTRY_BITS-1:0] dout;
  logic [ENTRY_BITS-1:0] dout_q;
  logic read_at_pins;
  logic read_at_macro;
  logic read_at_dout;

  logic head_valid_q;
  logic [ENTRY_BITS-1:0] head_data_q;
  logic next_valid_q;
  logic [ENTRY_BITS-1:0] next_data_q;
  logic kept_head_valid;
  logic [ENTRY_BITS-1:0] kept_head_data;
  logic kept_next_valid;

  logic bist_en_q;
  logic bist_men_q;
  logic bist_wen_q;
  logic bist_ren_q;
  logic [7:0] bist_addr_q;
  logic bist_data_q;
  logic [2:0] compare_stage;
  logic [2:0] expect_stage;
  logic fail_q;

  // Count words staged or on their way
  assign staged_count = 2'(head_valid_q) + 2'(next_valid_q) + 2'(read_at_pins) + 2'(read_at_macro) + 2'(read_at_dout);

  // Choose one access, pops before pushes
  assign read_go = !bist_active && !clear && (stored != 9'd0) && (staged_count < 2'(STAGED));
  assign write_go = !bist_active && !clear && push_valid && !read_go && (level_q != 9'(DEPTH));
  assign push_ready = write_go;

  // Step the level ahead of the pop
  // The pop arrives late from the dispatcher's decode of the head entry, so it only selects between
  // counts that are already formed.
  assign level_up = level_q + 9'd1;
  assign level_down = level_q - 9'd1;

  always_comb begin
    case ({write_go, pop})
      2'b10: level_next = level_up;
      2'b01: level_next = level_down;
      default: level_next = level_q;
    endcase
  end

  // Move the pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      level_q <= 9'd0;
    end else if (clear) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      level_q <= 9'd0;
    end else begin
      if (write_go) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_go) begin
        read_pointer <= read_pointer + 8'd1;
      end
      stored <= stored + 9'(write_go) - 9'(read_go);
      level_q <= level_next;
    end
  end

  // Register the macro pins
  // DIN follows the held push entry without an enable, which keeps the access
  // decision off the 64 data bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= 8'd0;
      din_q <= '0;
    end else begin
      men_q <= read_go || write_go;
      wen_q <= write_go;
      ren_q <= read_go;
      addr_q <= write_go ? write_pointer : read_pointer;
      din_q <= push_data;
    end
  end

  // Register the BIST pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= 8'd0;
      bist_data_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
    end
  end

  // Hold every enable low during shift
  crs_sram_256x64 u_sram (
    .clk(clk),
    .men(men_q && !scan_en),
    .wen(wen_q && !scan_en),
    .ren(ren_q && !scan_en),
    .addr(addr_q),
    .din(din_q),
    .dout(dout),
    .bist_en(bist_en_q),
    .bist_men(bist_men_q && !scan_en),
    .bist_wen(bist_wen_q && !scan_en),
    .bist_ren(bist_ren_q && !scan_en),
    .bist_addr(bist_addr_q),
    .bist_din({ENTRY_BITS{bist_data_q}})
  );

  // Register DOUT beside the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= dout;
    end
  end

  // Follow each read to the DOUT register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_at_pins <= 1'b0;
      read_at_macro <= 1'b0;
      read_at_dout <= 1'b0;
    end else begin
      read_at_pins <= read_go;
      read_at_macro <= read_at_pins && !clear;
      read_at_dout <= read_at_macro && !clear;
    end
  end

  // Shift the head buffer on a pop
  assign kept_head_valid = pop ? next_valid_q : head_valid_q;
  assign kept_head_data = pop ? next_data_q : head_data_q;
  assign kept_next_valid = pop ? 1'b0 : next_valid_q;

  // Append the word from the DOUT register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_data_q <= '0;
      next_valid_q <= 1'b0;
      next_data_q <= '0;
    end else if (clear) begin
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      head_valid_q <= kept_head_valid || read_at_dout;
      head_data_q <= kept_head_valid ? kept_head_data : dout_q;
      next_valid_q <= kept_next_valid || (kept_head_valid && read_at_dout);
      if (!kept_next_valid) begin
        next_data_q <= dout_q;
      end
    end
  end

  // Compare reads marked by the BIST controller
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage <= 3'd0;
      expect_stage <= 3'd0;
      fail_q <= 1'b0;
    end else begin
      compare_stage <= {compare_stage[1:0], bist_compare};
      expect_stage <= {expect_stage[1:0], bist_expect};
      if (bist_clear) begin
        fail_q <= 1'b0;
      end else if (compare_stage[2] && (dout_q != {ENTRY_BITS{expect_stage[2]}})) begin
        fail_q <= 1'b1;
      end
    end
  end

  assign head_valid = head_valid_q;
  assign head_data = head_data_q;
  assign level = level_q;
  assign empty = (level_q == 9'd0);
  assign full = (level_q == 9'(DEPTH));
  assign bist_fail = fail_q;

endmodule
