// Code-load path

module crs_load_path
  import crs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic load_valid,
  output logic load_ready,
  input  logic [13:0] load_addr,
  input  logic [31:0] load_data,

  input  logic hold,
  input  logic bist_active,
  input  logic loaded_clear,

  output logic [SLICES-1:0] wr_valid,
  output logic [SLICES-1:0][1:0] wr_bank,
  output logic [SLICES-1:0][8:0] wr_addr,
  output logic [SLICES-1:0][31:0] wr_data,
  input  logic [SLICES-1:0][BANKS-1:0] done_in,

  output logic push_valid,
  output logic [ENTRY_BITS-1:0] push_data,
  input  logic push_ready,

  output logic write_in_flight,
  output logic idle,
  output logic [SLICES*BANKS-1:0] bank_loaded
);

  localparam int STARTUP = 2;
  localparam int BUFFER_DEPTH = 3;
  localparam int BANK_COUNT = SLICES * BANKS;

  logic [STARTUP-1:0] startup;
  logic ready_q;
  logic take;
  logic port_valid;
  logic [13:0] port_addr;
  logic [31:0] port_data;

  logic [BUFFER_DEPTH-1:0][13:0] buffer_addr;
  logic [BUFFER_DEPTH-1:0][31:0] buffer_data;
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [2:0] filled_next;
  logic out_valid;
  logic [13:0] out_addr;
  logic [31:0] out_data;

  logic out_queue;
  logic out_high;
  logic [3:0] out_target;
  logic issue;
  logic push_take;
  logic push_pending;
  logic [ENTRY_BITS-1:0] push_entry;
  logic consume;
  logic [BANK_COUNT-1:0] issued;

  logic [SLICES-1:0][BANKS-1:0] done_q;
  logic [BANK_COUNT-1:0] credit;
  logic [BANK_COUNT-1:0] loaded_q;
  logic [31:0] low_half;

  logic [SLICES-1:0] near_valid;
  logic [1:0] near_bank;
  logic [8:0] near_addr;
  logic [31:0] near_data;
  logic [SLICES-1:0] far_valid;
  logic [SLICES-1:0][1:0] far_bank;
  logic [SLICES-1:0][8:0] far_addr;
  logic [SLICES-1:0][31:0] far_data;

  // Wait for the slices after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= '0;
    end else begin
      startup <= {startup[STARTUP-2:0], 1'b1};
    end
  end

  // Capture the port
  // The port register takes the pins whenever ready is high, so the input
  // budget of the distant fabric meets a register with no logic before it.
  assign take = load_valid && ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_addr <= 14'd0;
      port_data <= 32'd0;
    end else begin
      port_valid <= take;
      if (ready_q) begin
        port_addr <= load_addr;
        port_data <= load_data;
      end
    end
  end

  // Read the oldest transfer from the skid buffer
  assign out_valid = (count != 2'd0);
  assign out_addr = buffer_addr[read_slot];
  assign out_data = buffer_data[read_slot];

  // Decode the oldest transfer
  assign out_queue = out_addr[13];
  assign out_high = out_addr[0];
  assign out_target = out_addr[12:9];

  // Issue a code write against its bank's credit
  assign issue = out_valid && !out_queue && credit[out_target] && !bist_active;

  // Push only once every earlier write has landed
  assign push_take = out_valid && out_queue && out_high && (&credit) && !push_pending;

  assign consume = issue || (out_valid && out_queue && !out_high) || push_take;

  // Hold the entry until the queue takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pending <= 1'b0;
      push_entry <= '0;
    end else if (push_take) begin
      push_pending <= 1'b1;
      push_entry <= {out_data, low_half};
    end else if (push_ready) begin
      push_pending <= 1'b0;
    end
  end

  assign push_valid = push_pending;
  assign push_data = push_entry;

  // Lower ready while two more transfers could overfill the buffer
  // A transfer taken now reaches the buffer one cycle after the port
  // register, so ready counts the port register and this cycle's transfer.
  assign count_next = count + 2'(port_valid) - 2'(consume);
  assign filled_next = 3'(count_next) + 3'(take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= startup[STARTUP-1] && !hold && (filled_next < 3'(BUFFER_DEPTH));
    end
  end

  // Keep the skid buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_addr <= '0;
      buffer_data <= '0;
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      count <= 2'd0;
    end else begin
      count <= count_next;
      if (port_valid) begin
        buffer_addr[write_slot] <= port_addr;
        buffer_data[write_slot] <= port_data;
        write_slot <= (write_slot == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : write_slot + 2'd1;
      end
      if (consume) begin
        read_slot <= (read_slot == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : read_slot + 2'd1;
      end
    end
  end

  // Hold the low half of an entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= 32'd0;
    end else if (out_valid && out_queue && !out_high) begin
      low_half <= out_data;
    end
  end

  // Track one credit per bank
  always_comb begin
    issued = '0;
    if (issue) begin
      issued[out_target] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= '0;
      credit <= '1;
    end else begin
      done_q <= done_in;
      credit <= (credit & ~issued) | done_q;
    end
  end

  // Mark loaded banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_q <= '0;
    end else if (loaded_clear) begin
      loaded_q <= '0;
    end else begin
      loaded_q <= loaded_q | issued;
    end
  end

  // Register the write beside the load path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid <= '0;
      near_bank <= 2'd0;
      near_addr <= 9'd0;
      near_data <= 32'd0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        near_valid[s] <= issue && (out_addr[12:11] == 2'(s));
      end
      if (issue) begin
        near_bank <= out_addr[10:9];
        near_addr <= out_addr[8:0];
        near_data <= out_data;
      end
    end
  end

  // Register one copy above each slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_valid <= '0;
      far_bank <= '0;
      far_addr <= '0;
      far_data <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        far_valid[s] <= near_valid[s];
        if (near_valid[s]) begin
          far_bank[s] <= near_bank;
          far_addr[s] <= near_addr;
          far_data[s] <= near_data;
        end
      end
    end
  end

  assign load_ready = ready_q;
  assign wr_valid = far_valid;
  assign wr_bank = far_bank;
  assign wr_addr = far_addr;
  assign wr_data = far_data;
  assign write_in_flight = !(&credit);
  assign idle = !port_valid && !out_valid && !push_pending && (&credit);
  assign bank_loaded = loaded_q;

endmodule
