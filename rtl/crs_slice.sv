// Code replica slice

module crs_slice
  import crs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic [1:0] slice_index,

  input  logic disp_valid,
  input  logic [3:0] disp_channel,
  input  logic [DISPATCH_BITS-1:0] disp_entry,
  output logic [CHANNELS-1:0] disp_release,
  input  logic flush,
  input  logic clear,

  input  logic epoch_strobe,
  input  logic [7:0] epoch_tag,

  input  logic wr_valid,
  input  logic [1:0] wr_bank,
  input  logic [8:0] wr_addr,
  input  logic [31:0] wr_data,
  output logic [BANKS-1:0] wr_done,

  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [8:0] bist_addr,
  input  logic bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic [BANKS-1:0] bist_fail,
  output logic busy,

  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  output logic [16*CHANNELS-1:0] replica_data,
  output logic [CHANNELS-1:0] replica_valid
);

  localparam int CHANNEL_BITS = (CHANNELS > 1) ? $clog2(CHANNELS) : 1;

  logic disp_valid_q;
  logic [3:0] disp_channel_q;
  logic [DISPATCH_BITS-1:0] disp_entry_q;
  logic flush_q;
  logic clear_q;
  logic strobe_q;
  logic [7:0] tag_q;
  logic wr_valid_q;
  logic [1:0] wr_bank_q;
  logic [8:0] wr_addr_q;
  logic [31:0] wr_data_q;
  logic bist_en_q;
  logic bist_men_q;
  logic bist_wen_q;
  logic bist_ren_q;
  logic [8:0] bist_addr_q;
  logic bist_data_q;
  logic bist_compare_q;
  logic bist_expect_q;
  logic bist_clear_q;
  logic pin_rst_n;

  logic last_tag_valid;
  logic [7:0] last_tag;

  logic [CHANNELS-1:0] channel_enable;
  logic [CHANNELS-1:0] arrival;
  logic [CHANNELS-1:0] channel_release;
  logic [CHANNELS-1:0] drop_not_full;
  logic [CHANNELS-1:0] drop_late;
  logic [CHANNELS-1:0] drop_disabled;
  logic [CHANNELS-1:0] refill_request;
  logic [CHANNELS-1:0][1:0] refill_bank;
  logic [CHANNELS-1:0][8:0] refill_address;
  logic [CHANNELS-1:0][2:0] refill_generation;
  logic [CHANNELS-1:0] refill_grant;
  logic [CHANNELS-1:0] refill_return;
  logic [CHANNELS-1:0][2:0] refill_return_generation;
  logic [CHANNELS-1:0][31:0] refill_return_word;
  logic [CHANNELS-1:0] prefetch_request;
  logic [CHANNELS-1:0][1:0] prefetch_bank;
  logic [CHANNELS-1:0][8:0] prefetch_address;
  logic [CHANNELS-1:0][2:0] prefetch_generation;
  logic [CHANNELS-1:0] prefetch_grant;
  logic [CHANNELS-1:0] prefetch_return;
  logic [CHANNELS-1:0][2:0] prefetch_return_generation;
  logic [CHANNELS-1:0][31:0] prefetch_return_word;
  logic [CHANNELS-1:0][15:0] sample_data;
  logic [CHANNELS-1:0] sample_valid;
  logic [CHANNELS-1:0] channel_active;
  logic [CHANNELS-1:0] channel_pending;
  logic [CHANNELS-1:0] channel_busy;
  logic [CHANNELS-1:0][15:0] channel_slot_busy;
  logic [15:0] slot_busy;

  logic [BANKS-1:0][CHANNELS-1:0] bank_refill_request;
  logic [BANKS-1:0][CHANNELS-1:0] bank_refill_grant;
  logic [BANKS-1:0][CHANNELS-1:0] bank_prefetch_request;
  logic [BANKS-1:0][CHANNELS-1:0] bank_prefetch_grant;
  logic [BANKS-1:0] bank_write_in;
  logic [BANKS-1:0] write_pending;
  logic [BANKS-1:0][8:0] write_address;
  logic [BANKS-1:0] write_done;
  logic [BANKS-1:0] access_blocked;
  logic [BANKS-1:0] access_valid;
  logic [BANKS-1:0] access_write;
  logic [BANKS-1:0][8:0] access_address;
  logic [BANKS-1:0][CHANNEL_BITS-1:0] access_channel;
  logic [BANKS-1:0] access_slot;
  logic [BANKS-1:0][2:0] access_generation;
  logic [BANKS-1:0][CHANNELS-1:0] read_refill;
  logic [BANKS-1:0][CHANNELS-1:0] read_prefetch;
  logic [BANKS-1:0][2:0] read_generation;
  logic [BANKS-1:0][31:0] read_word;
  logic [BANKS-1:0] bank_fail;
  logic [BANKS-1:0] bank_busy;

  logic [CHANNELS-1:0] release_q;
  logic [BANKS-1:0] done_q;
  logic [BANKS-1:0] fail_q;
  logic busy_q;

  // Register the dispatch input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid_q <= 1'b0;
      flush_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      disp_valid_q <= disp_valid;
      flush_q <= flush;
      clear_q <= clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_channel_q <= 4'd0;
      disp_entry_q <= '0;
    end else if (disp_valid) begin
      disp_channel_q <= disp_channel;
      disp_entry_q <= disp_entry;
    end
  end

  // Register the epoch strobe
  // This is the slice's epoch register, and the channels commit at the edge
  // that follows it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      tag_q <= 8'd0;
    end else begin
      strobe_q <= epoch_strobe;
      tag_q <= epoch_tag;
    end
  end

  // Keep the tag of the last strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_tag_valid <= 1'b0;
      last_tag <= 8'd0;
    end else if (strobe_q) begin
      last_tag_valid <= 1'b1;
      last_tag <= tag_q;
    end
  end

  // Register the code write
  // The bank's write buffer and data pins take these registers, so they
  // clear on a clock edge.
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      wr_bank_q <= 2'd0;
      wr_addr_q <= 9'd0;
      wr_data_q <= 32'd0;
    end else if (wr_valid) begin
      wr_bank_q <= wr_bank;
      wr_addr_q <= wr_addr;
      wr_data_q <= wr_data;
    end
  end

  // Register the BIST controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= 9'd0;
      bist_data_q <= 1'b0;
      bist_compare_q <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_compare_q <= bist_compare;
      bist_expect_q <= bist_expect;
      bist_clear_q <= bist_clear;
    end
  end

  // Build the channels
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    assign arrival[c] = disp_valid_q && (disp_channel_q == 4'(c));

    crs_channel u_channel (
      .clk(clk),
      .rst_n(rst_n),
      .edge_rst_n(pin_rst_n),
      .scan_en(scan_en),
      .enable(channel_enable[c]),
      .arrival(arrival[c]),
      .arrival_entry(disp_entry_q),
      .flush(flush_q),
      .commit(strobe_q),
      .commit_tag(tag_q),
      .last_tag_valid(last_tag_valid),
      .last_tag(last_tag),
      .pending_release(channel_release[c]),
      .drop_not_full(drop_not_full[c]),
      .drop_late(drop_late[c]),
      .drop_disabled(drop_disabled[c]),
      .refill_request(refill_request[c]),
      .refill_bank(refill_bank[c]),
      .refill_address(refill_address[c]),
      .refill_generation(refill_generation[c]),
      .refill_grant(refill_grant[c]),
      .refill_return(refill_return[c]),
      .refill_return_generation(refill_return_generation[c]),
      .refill_return_word(refill_return_word[c]),
      .prefetch_request(prefetch_request[c]),
      .prefetch_bank(prefetch_bank[c]),
      .prefetch_address(prefetch_address[c]),
      .prefetch_generation(prefetch_generation[c]),
      .prefetch_grant(prefetch_grant[c]),
      .prefetch_return(prefetch_return[c]),
      .prefetch_return_generation(prefetch_return_generation[c]),
      .prefetch_return_word(prefetch_return_word[c]),
      .sample_data(sample_data[c]),
      .sample_valid(sample_valid[c]),
      .active(channel_active[c]),
      .pending(channel_pending[c]),
      .busy(channel_busy[c]),
      .slot_busy(channel_slot_busy[c])
    );

    assign replica_data[16*c +: 16] = sample_data[c];
    assign replica_valid[c] = sample_valid[c];
  end

  // Sort requests by bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        bank_refill_request[b][c] = refill_request[c] && (refill_bank[c] == 2'(b));
        bank_prefetch_request[b][c] = prefetch_request[c] && (prefetch_bank[c] == 2'(b));
      end
    end
  end

  always_comb begin
    refill_grant = '0;
    prefetch_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      refill_grant = refill_grant | bank_refill_grant[b];
      prefetch_grant = prefetch_grant | bank_prefetch_grant[b];
    end
  end

  // Clear the macro pin registers, and the registers behind their inputs,
  // on a clock edge
  crs_edge_reset u_pin_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .edge_rst_n(pin_rst_n)
  );

  // Build the banks and their arbiters
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_write_in[b] = wr_valid_q && (wr_bank_q == 2'(b));

    crs_bank_arbiter #(
      .CHANNEL_BITS(CHANNEL_BITS)
    ) u_arbiter (
      .clk(clk),
      .rst_n(pin_rst_n),
      .blocked(access_blocked[b]),
      .refill_request(bank_refill_request[b]),
      .refill_address(refill_address),
      .refill_generation(refill_generation),
      .refill_grant(bank_refill_grant[b]),
      .prefetch_request(bank_prefetch_request[b]),
      .prefetch_address(prefetch_address),
      .prefetch_generation(prefetch_generation),
      .prefetch_grant(bank_prefetch_grant[b]),
      .write_pending(write_pending[b]),
      .write_address(write_address[b]),
      .access_valid(access_valid[b]),
      .access_write(access_write[b]),
      .access_address(access_address[b]),
      .access_channel(access_channel[b]),
      .access_slot(access_slot[b]),
      .access_generation(access_generation[b])
    );

    crs_bank #(
      .CHANNEL_BITS(CHANNEL_BITS)
    ) u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .pin_rst_n(pin_rst_n),
      .scan_en(scan_en),
      .write_in(bank_write_in[b]),
      .write_in_address(wr_addr_q),
      .write_in_data(wr_data_q),
      .write_pending(write_pending[b]),
      .write_address(write_address[b]),
      .write_done(write_done[b]),
      .access_blocked(access_blocked[b]),
      .access_valid(access_valid[b]),
      .access_write(access_write[b]),
      .access_address(access_address[b]),
      .access_channel(access_channel[b]),
      .access_slot(access_slot[b]),
      .access_generation(access_generation[b]),
      .read_refill(read_refill[b]),
      .read_prefetch(read_prefetch[b]),
      .read_generation(read_generation[b]),
      .read_word(read_word[b]),
      .bist_en(bist_en_q),
      .bist_men(bist_men_q),
      .bist_wen(bist_wen_q),
      .bist_ren(bist_ren_q),
      .bist_addr(bist_addr_q),
      .bist_data(bist_data_q),
      .bist_compare(bist_compare_q),
      .bist_expect(bist_expect_q),
      .bist_clear(bist_clear_q),
      .bist_fail(bank_fail[b]),
      .busy(bank_busy[b])
    );
  end

  crs_crossbar u_crossbar (
    .read_refill(read_refill),
    .read_prefetch(read_prefetch),
    .read_generation(read_generation),
    .read_word(read_word),
    .refill_return(refill_return),
    .refill_return_generation(refill_return_generation),
    .refill_return_word(refill_return_word),
    .prefetch_return(prefetch_return),
    .prefetch_return_generation(prefetch_return_generation),
    .prefetch_return_word(prefetch_return_word)
  );

  // Collect slot use of all channels
  always_comb begin
    slot_busy = 16'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      slot_busy = slot_busy | channel_slot_busy[c];
    end
  end

  crs_slice_ring u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .slice_index(slice_index),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .channel_enable(channel_enable),
    .clear(clear_q),
    .drop_not_full(drop_not_full),
    .drop_late(drop_late),
    .drop_disabled(drop_disabled),
    .slot_busy(slot_busy),
    .active(channel_active),
    .pending(channel_pending)
  );

  // Register the outputs to the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= '0;
      done_q <= '0;
      fail_q <= '0;
      busy_q <= 1'b0;
    end else begin
      release_q <= channel_release;
      done_q <= write_done;
      fail_q <= bank_fail;
      busy_q <= (|channel_busy) || (|bank_busy) || disp_valid_q || wr_valid_q;
    end
  end

  assign disp_release = release_q;
  assign wr_done = done_q;
  assign bist_fail = fail_q;
  assign busy = busy_q;

  // Leave the chains open
  // Scan is stitched in the layout, so the RTL reads no scan input.
  assign scan_out = '0;

endmodule
