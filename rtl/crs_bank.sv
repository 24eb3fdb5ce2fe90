// Code bank

module crs_bank
  import crs_pkg::*;
#(
  parameter int CHANNEL_BITS = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,
  input  logic scan_en,

  input  logic write_in,
  input  logic [8:0] write_in_address,
  input  logic [31:0] write_in_data,
  output logic write_pending,
  output logic [8:0] write_address,
  output logic write_done,

  output logic access_blocked,
  input  logic access_valid,
  input  logic access_write,
  input  logic [8:0] access_address,
  input  logic [CHANNEL_BITS-1:0] access_channel,
  input  logic access_slot,
  input  logic [2:0] access_generation,

  output logic [CHANNELS-1:0] read_refill,
  output logic [CHANNELS-1:0] read_prefetch,
  output logic [2:0] read_generation,
  output logic [31:0] read_word,

  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [8:0] bist_addr,
  input  logic bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic bist_fail,
  output logic busy
);

  logic buffer_valid;
  logic [8:0] buffer_address;
  logic [31:0] buffer_data;
  logic write_grant;

  logic men_q;
  logic wen_q;
  logic ren_q;
  logic [8:0] address_q;
  logic macro_men;

  logic [CHANNEL_BITS-1:0] tag_channel;
  logic tag_slot;
  logic [2:0] tag_generation;
  logic flight_valid;
  logic [CHANNEL_BITS-1:0] flight_channel;
  logic flight_slot;
  logic [2:0] flight_generation;
  logic [CHANNELS-1:0] dout_refill;
  logic [CHANNELS-1:0] dout_prefetch;
  logic [2:0] dout_generation;
  logic [31:0] dout_q;
  logic [31:0] macro_dout;

  logic bist_early;
  logic bist_mode;
  logic bist_late;
  logic bist_stable;
  logic early_men;
  logic early_wen;
  logic early_ren;
  logic [8:0] early_address;
  logic early_data;
  logic early_compare;
  logic early_expect;
  logic pin_men;
  logic pin_wen;
  logic pin_ren;
  logic [8:0] pin_address;
  logic pin_data;
  logic pin_compare;
  logic pin_expect;
  logic macro_bist_men;
  logic read_compare;
  logic read_expect;
  logic dout_compare;
  logic dout_expect;
  logic fail_q;

  // Hold one code write
  // The buffer also drives the macro's data pins. Its next write comes only
  // after the load path has seen write_done, so the data stay still until
  // the macro has taken them. The arbiter reads the buffer's flag and
  // address, so the whole buffer clears on a clock edge.
  assign write_grant = access_valid && access_write;

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      buffer_valid <= 1'b0;
    end else if (write_in) begin
      buffer_valid <= 1'b1;
    end else if (write_grant) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      buffer_address <= 9'd0;
    end else if (write_in) begin
      buffer_address <= write_in_address;
    end
  end

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      buffer_data <= 32'd0;
    end else if (write_in) begin
      buffer_data <= write_in_data;
    end
  end

  assign write_pending = buffer_valid;
  assign write_address = buffer_address;

  // Register the access beside the macro pins
  // Every register that drives a macro pin is cleared by the reset that is
  // asserted on a clock edge, and so is every register that their inputs
  // come from outside a BIST run: the write buffer, the arbiter's grant
  // history, the channels' requests and the slice's code-write registers.
  // A core reset therefore moves neither a pin nor a pin register's input
  // between clock edges, and the banks keep their contents.
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= access_valid;
      wen_q <= access_valid && access_write;
      ren_q <= access_valid && !access_write;
    end
  end

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      address_q <= 9'd0;
    end else if (access_valid) begin
      address_q <= access_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_channel <= '0;
      tag_slot <= 1'b0;
      tag_generation <= 3'd0;
    end else if (access_valid) begin
      tag_channel <= access_channel;
      tag_slot <= access_slot;
      tag_generation <= access_generation;
    end
  end

  assign write_done = wen_q;

  // Follow the read through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_channel <= '0;
      flight_slot <= 1'b0;
      flight_generation <= 3'd0;
    end else begin
      flight_valid <= ren_q && macro_men;
      flight_channel <= tag_channel;
      flight_slot <= tag_slot;
      flight_generation <= tag_generation;
    end
  end

  // Decode the returning slot one cycle early
  // The crossbar and the channel's refill request sit behind these bits, so
  // they leave flip-flops with no compare in front.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_refill <= '0;
      dout_prefetch <= '0;
      dout_generation <= 3'd0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        dout_refill[c] <= flight_valid && !flight_slot && (flight_channel == CHANNEL_BITS'(c));
        dout_prefetch[c] <= flight_valid && flight_slot && (flight_channel == CHANNEL_BITS'(c));
      end
      dout_generation <= flight_generation;
    end
  end

  // Capture DOUT with no logic in front
  // The macro's clock to DOUT takes most of the cycle at the slow corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= 32'd0;
    end else begin
      dout_q <= macro_dout;
    end
  end

  assign read_refill = dout_refill;
  assign read_prefetch = dout_prefetch;
  assign read_generation = dout_generation;
  assign read_word = dout_q;

  // Delay the BIST enable to the pin
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      bist_early <= 1'b0;
      bist_mode <= 1'b0;
      bist_late <= 1'b0;
    end else begin
      bist_early <= bist_en;
      bist_mode <= bist_early;
      bist_late <= bist_mode;
    end
  end

  // Keep functional grants out of the BIST window
  // The macro takes no access in the cycle before or after a change of
  // A_BIST_EN, so grants stop while the enable is on its way to the pin and
  // for two cycles after it has fallen there.
  assign access_blocked = bist_en || bist_early || bist_mode || bist_late;
  assign bist_stable = bist_early && bist_mode && bist_late;

  // Align BIST operations with the enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_men <= 1'b0;
      early_wen <= 1'b0;
      early_ren <= 1'b0;
      early_address <= 9'd0;
      early_data <= 1'b0;
      early_compare <= 1'b0;
      early_expect <= 1'b0;
      pin_compare <= 1'b0;
      pin_expect <= 1'b0;
    end else begin
      early_men <= bist_men;
      early_wen <= bist_wen;
      early_ren <= bist_ren;
      early_address <= bist_addr;
      early_data <= bist_data;
      early_compare <= bist_compare;
      early_expect <= bist_expect;
      pin_compare <= early_compare;
      pin_expect <= early_expect;
    end
  end

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      pin_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_ren <= 1'b0;
      pin_address <= 9'd0;
      pin_data <= 1'b0;
    end else begin
      pin_men <= early_men;
      pin_wen <= early_wen;
      pin_ren <= early_ren;
      pin_address <= early_address;
      pin_data <= early_data;
    end
  end

  // Hold every macro enable low in shift
  assign macro_men = men_q && !scan_en;
  assign macro_bist_men = pin_men && bist_stable && !scan_en;

  crs_sram_512x32 u_sram (
    .clk(clk),
    .men(macro_men),
    .wen(wen_q),
    .ren(ren_q),
    .address(address_q),
    .write_data(buffer_data),
    .read_data(macro_dout),
    .bist_en(bist_mode),
    .bist_men(macro_bist_men),
    .bist_wen(pin_wen),
    .bist_ren(pin_ren),
    .bist_address(pin_address),
    .bist_write_data({32{pin_data}})
  );

  // Compare the read word with the expected fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_compare <= 1'b0;
      read_expect <= 1'b0;
      dout_compare <= 1'b0;
      dout_expect <= 1'b0;
    end else begin
      read_compare <= pin_compare && pin_ren && macro_bist_men;
      read_expect <= pin_expect;
      dout_compare <= read_compare;
      dout_expect <= read_expect;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (dout_compare && (dout_q != {32{dout_expect}})) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;
  assign busy = buffer_valid || wen_q;

endmodule
