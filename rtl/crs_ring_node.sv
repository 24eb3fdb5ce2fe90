// Register ring node

module crs_ring_node #(
  parameter int REGISTER_COUNT = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] node_id,
  input  logic in_valid,
  input  logic [7:0] in_data,
  output logic out_valid,
  output logic [7:0] out_data,
  output logic write_strobe,
  output logic [3:0] write_index,
  output logic [31:0] write_data,
  output logic [3:0] read_index,
  input  logic [31:0] read_data
);

  localparam int LAST_POSITION = 4;

  logic aligned;
  logic accept;
  logic [2:0] position;
  logic header;
  logic header_mine;
  logic header_exists;
  logic frame_write;
  logic frame_mine;
  logic frame_replace;
  logic [3:0] frame_index;
  logic [31:0] read_word;
  logic [31:0] write_word;
  logic [7:0] read_byte;
  logic last_byte;
  logic valid_q;
  logic idle_before;
  logic [7:0] data_q;
  logic strobe_q;

  // Wait for a gap after reset
  // A reset can end in the middle of a frame, so bytes are taken only after
  // the input has been idle for one cycle. The idle flag runs through the
  // reset, so a frame that starts in the first cycle after it is taken.
  always_ff @(posedge clk) begin
    idle_before <= !in_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (!in_valid || idle_before) begin
      aligned <= 1'b1;
    end
  end

  assign accept = in_valid && (aligned || idle_before);
  assign header = accept && (position == 3'd0);
  assign last_byte = accept && (position == 3'(LAST_POSITION));
  assign header_mine = (in_data[6:4] == node_id);
  assign header_exists = (32'(in_data[3:0]) < 32'(REGISTER_COUNT));
  assign read_index = in_data[3:0];

  // Count bytes of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 3'd0;
    end else if (!accept || last_byte) begin
      position <= 3'd0;
    end else begin
      position <= position + 3'd1;
    end
  end

  // Decode the header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_write <= 1'b0;
      frame_mine <= 1'b0;
      frame_replace <= 1'b0;
      frame_index <= 4'd0;
      read_word <= 32'd0;
    end else if (header) begin
      frame_write <= in_data[7];
      frame_mine <= header_mine;
      frame_replace <= !in_data[7] && header_mine && header_exists;
      frame_index <= in_data[3:0];
      read_word <= read_data;
    end
  end

  // Collect write data, least significant byte first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= 32'd0;
    end else if (accept && !header) begin
      write_word <= {in_data, write_word[31:8]};
    end
  end

  // Pick the read byte for this position
  always_comb begin
    case (position)
      3'd1: read_byte = read_word[7:0];
      3'd2: read_byte = read_word[15:8];
      3'd3: read_byte = read_word[23:16];
      default: read_byte = read_word[31:24];
    endcase
  end

  // Register the outgoing byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q <= 8'd0;
    end else begin
      valid_q <= accept;
      data_q <= (frame_replace && (position != 3'd0)) ? read_byte : in_data;
    end
  end

  // Pulse the write after the fifth byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= last_byte && frame_write && frame_mine;
    end
  end

  assign out_valid = valid_q;
  assign out_data = data_q;
  assign write_strobe = strobe_q;
  assign write_index = frame_index;
  assign write_data = write_word;

endmodule
