// Code replica server

module crs_top
  import crs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic epoch_strobe,
  input  logic [7:0] epoch_tag,

  input  logic load_valid,
  output logic load_ready,
  input  logic [13:0] load_addr,
  input  logic [31:0] load_data,

  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  output logic [64*CHANNELS-1:0] replica_data,
  output logic [4*CHANNELS-1:0] replica_valid
);

  localparam int BANK_COUNT = SLICES * BANKS;

  // Clocks and resets
  logic [SLICES-1:0] slice_clk;
  logic top_clk;
  logic ring_clock;
  logic core_released_n;
  logic top_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic ring_reset_n;
  logic late_scan_en;

  // Ring between nodes
  logic [SLICES:0] ring_valid;
  logic [SLICES:0][7:0] ring_data;

  // Core controls from the ring
  logic run;
  logic flush;
  logic bist_start;
  logic clear;

  // Epoch
  logic [SLICES-1:0] slice_strobe;
  logic [SLICES-1:0][7:0] slice_tag;
  logic last_tag_valid;
  logic [7:0] last_tag;

  // Queue and dispatch
  logic push_valid;
  logic [ENTRY_BITS-1:0] push_data;
  logic push_ready;
  logic pop;
  logic head_valid;
  logic [ENTRY_BITS-1:0] head_data;
  logic [8:0] queue_level;
  logic queue_empty;
  logic queue_full;
  logic queue_clear;
  logic [SLICES-1:0] disp_valid;
  logic [SLICES-1:0][3:0] disp_channel;
  logic [SLICES-1:0][DISPATCH_BITS-1:0] disp_entry;
  logic [SLICES-1:0][CHANNELS-1:0] disp_release;
  logic [SLICES-1:0] slice_flush;
  logic [SLICES-1:0] slice_clear;
  logic [15:0] invalid_count;
  logic dispatcher_idle;

  // Code load
  logic [SLICES-1:0] wr_valid;
  logic [SLICES-1:0][1:0] wr_bank;
  logic [SLICES-1:0][8:0] wr_addr;
  logic [SLICES-1:0][31:0] wr_data;
  logic [SLICES-1:0][BANKS-1:0] wr_done;
  logic write_in_flight;
  logic load_idle;
  logic [BANK_COUNT-1:0] bank_loaded;

  // BIST
  logic load_hold;
  logic bist_active;
  logic [SLICES-1:0] bist_en;
  logic [SLICES-1:0] bist_men;
  logic [SLICES-1:0] bist_compare;
  logic queue_bist_en;
  logic queue_bist_men;
  logic queue_bist_compare;
  logic bist_wen;
  logic bist_ren;
  logic [8:0] bist_addr;
  logic bist_data;
  logic bist_expect;
  logic bist_clear;
  logic bist_end;
  logic [SLICES-1:0][BANKS-1:0] bist_fail;
  logic queue_bist_fail;
  logic bist_busy;
  logic bist_done;
  logic bist_refused;
  logic bist_passed;
  logic [BANK_COUNT:0] bist_result;

  // Slice status and replicas
  logic [SLICES-1:0] slice_busy;
  logic [SLICES-1:0] slice_busy_q;
  logic server_idle;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;
  logic [SLICES-1:0][16*CHANNELS-1:0] slice_replica_data;
  logic [SLICES-1:0][CHANNELS-1:0] slice_replica_valid;

  // Stagger the group clocks
  crs_clock_stagger u_stagger (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .slice_clk(slice_clk),
    .top_clk(top_clk)
  );

  // Run the ring on the top clock in test mode
  crs_clock_mux u_ring_clock_mux (
    .clk0(ring_clk),
    .clk1(top_clk),
    .select(test_mode),
    .clk_out(ring_clock)
  );

  // Synchronize the resets
  crs_reset_sync u_core_reset_sync (
    .clk(top_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .synced_rst_n(core_released_n)
  );

  crs_reset_sync u_ring_reset_sync (
    .clk(ring_clock),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .synced_rst_n(ring_reset_n)
  );

  // Pipeline the core reset at equal depth
  // The top and every slice get their own two-flop stage, so the release
  // reaches them all at the same edge and each stage can sit near its loads.
  crs_reset_sync u_top_reset_pipe (
    .clk(top_clk),
    .rst_n(core_released_n),
    .test_mode(test_mode),
    .synced_rst_n(top_rst_n)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_reset
    crs_reset_sync u_reset_pipe (
      .clk(top_clk),
      .rst_n(core_released_n),
      .test_mode(test_mode),
      .synced_rst_n(slice_rst_n[s])
    );
  end

  // Latch scan enable for the top and the late slices
  // The top and slices 2 and 3 are clocked two or more stagger steps after
  // the clock's edge at the pin, so their scan enable passes a latch that is
  // open while the top clock is low.
  crs_lockup_latch u_late_scan_en_latch (
    .clk(top_clk),
    .d(scan_en),
    .q(late_scan_en)
  );

  // Keep the scan ports quiet
  // Chains are stitched after placement, so scan_in is not read here.
  assign scan_out = '0;

  // Register node of the top
  crs_top_ring u_top_ring (
    .ring_clk(ring_clock),
    .ring_rst_n(ring_reset_n),
    .core_clk(top_clk),
    .core_rst_n(top_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .run(run),
    .flush(flush),
    .bist_start(bist_start),
    .clear(clear),
    .dispatcher_running(run),
    .queue_empty(queue_empty),
    .queue_full(queue_full),
    .queue_level(queue_level),
    .write_in_flight(write_in_flight),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_refused(bist_refused),
    .bist_passed(bist_passed),
    .server_idle(server_idle),
    .bist_result(bist_result),
    .last_tag_valid(last_tag_valid),
    .last_tag(last_tag),
    .bank_loaded(bank_loaded),
    .invalid_count(invalid_count)
  );

  assign ring_out_valid = ring_valid[SLICES];
  assign ring_out_data = ring_data[SLICES];

  // Epoch strobe to every slice
  crs_epoch_pipe u_epoch_pipe (
    .clk(top_clk),
    .rst_n(top_rst_n),
    .epoch_strobe(epoch_strobe),
    .epoch_tag(epoch_tag),
    .slice_strobe(slice_strobe),
    .slice_tag(slice_tag),
    .last_tag_valid(last_tag_valid),
    .last_tag(last_tag)
  );

  // Code-load port
  crs_load_path u_load_path (
    .clk(top_clk),
    .rst_n(top_rst_n),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_addr(load_addr),
    .load_data(load_data),
    .hold(load_hold),
    .bist_active(bist_active),
    .loaded_clear(bist_end),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .done_in(wr_done),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_ready(push_ready),
    .write_in_flight(write_in_flight),
    .idle(load_idle),
    .bank_loaded(bank_loaded)
  );

  // Hypothesis queue
  assign queue_clear = flush || bist_end;

  // Take the queue's scan enable from the latch, as the top's flip-flops do
  // scan_en counts from the clock's edge at the pin in shift mode, and taken
  // straight from the port it needed 7 ns of hold delay into the queue SRAM's
  // enables at the slow corner, which also cost functional setup.
  crs_queue u_queue (
    .clk(top_clk),
    .rst_n(top_rst_n),
    .scan_en(late_scan_en),
    .clear(queue_clear),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_ready(push_ready),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .level(queue_level),
    .empty(queue_empty),
    .full(queue_full),
    .bist_active(bist_active),
    .bist_en(queue_bist_en),
    .bist_men(queue_bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_data(bist_data),
    .bist_compare(queue_bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(queue_bist_fail)
  );

  crs_dispatcher u_dispatcher (
    .clk(top_clk),
    .rst_n(top_rst_n),
    .run(run),
    .flush(flush),
    .clear(clear),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .release_in(disp_release),
    .disp_valid(disp_valid),
    .disp_channel(disp_channel),
    .disp_entry(disp_entry),
    .slice_flush(slice_flush),
    .slice_clear(slice_clear),
    .invalid_count(invalid_count),
    .idle(dispatcher_idle)
  );

  // Memory BIST
  crs_bist_ctrl u_bist_ctrl (
    .clk(top_clk),
    .rst_n(top_rst_n),
    .start(bist_start),
    .server_idle(server_idle),
    .load_hold(load_hold),
    .active(bist_active),
    .slice_en(bist_en),
    .slice_men(bist_men),
    .queue_en(queue_bist_en),
    .queue_men(queue_bist_men),
    .wen(bist_wen),
    .ren(bist_ren),
    .addr(bist_addr),
    .data(bist_data),
    .slice_compare(bist_compare),
    .queue_compare(queue_bist_compare),
    .expect_bit(bist_expect),
    .flag_clear(bist_clear),
    .slice_fail(bist_fail),
    .queue_fail(queue_bist_fail),
    .end_clear(bist_end),
    .busy(bist_busy),
    .done(bist_done),
    .refused(bist_refused),
    .passed(bist_passed),
    .result(bist_result)
  );

  // Register the slices' busy flags
  always_ff @(posedge top_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      slice_busy_q <= '0;
    end else begin
      slice_busy_q <= slice_busy;
    end
  end

  assign server_idle = !run && !(|slice_busy_q) && queue_empty && load_idle && dispatcher_idle;

  // Slices in ring order
  crs_slice u_slice0 (
    .clk(slice_clk[0]),
    .rst_n(slice_rst_n[0]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(slice_scan_out[0]),
    .slice_index(2'd0),
    .disp_valid(disp_valid[0]),
    .disp_channel(disp_channel[0]),
    .disp_entry(disp_entry[0]),
    .disp_release(disp_release[0]),
    .flush(slice_flush[0]),
    .clear(slice_clear[0]),
    .epoch_strobe(slice_strobe[0]),
    .epoch_tag(slice_tag[0]),
    .wr_valid(wr_valid[0]),
    .wr_bank(wr_bank[0]),
    .wr_addr(wr_addr[0]),
    .wr_data(wr_data[0]),
    .wr_done(wr_done[0]),
    .bist_en(bist_en[0]),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare[0]),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0]),
    .busy(slice_busy[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .replica_data(slice_replica_data[0]),
    .replica_valid(slice_replica_valid[0])
  );

  crs_slice u_slice1 (
    .clk(slice_clk[1]),
    .rst_n(slice_rst_n[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(slice_scan_out[1]),
    .slice_index(2'd1),
    .disp_valid(disp_valid[1]),
    .disp_channel(disp_channel[1]),
    .disp_entry(disp_entry[1]),
    .disp_release(disp_release[1]),
    .flush(slice_flush[1]),
    .clear(slice_clear[1]),
    .epoch_strobe(slice_strobe[1]),
    .epoch_tag(slice_tag[1]),
    .wr_valid(wr_valid[1]),
    .wr_bank(wr_bank[1]),
    .wr_addr(wr_addr[1]),
    .wr_data(wr_data[1]),
    .wr_done(wr_done[1]),
    .bist_en(bist_en[1]),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare[1]),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1]),
    .busy(slice_busy[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .replica_data(slice_replica_data[1]),
    .replica_valid(slice_replica_valid[1])
  );

  crs_slice u_slice2 (
    .clk(slice_clk[2]),
    .rst_n(slice_rst_n[2]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .test_mode(test_mode),
    .scan_en(late_scan_en),
    .scan_in('0),
    .scan_out(slice_scan_out[2]),
    .slice_index(2'd2),
    .disp_valid(disp_valid[2]),
    .disp_channel(disp_channel[2]),
    .disp_entry(disp_entry[2]),
    .disp_release(disp_release[2]),
    .flush(slice_flush[2]),
    .clear(slice_clear[2]),
    .epoch_strobe(slice_strobe[2]),
    .epoch_tag(slice_tag[2]),
    .wr_valid(wr_valid[2]),
    .wr_bank(wr_bank[2]),
    .wr_addr(wr_addr[2]),
    .wr_data(wr_data[2]),
    .wr_done(wr_done[2]),
    .bist_en(bist_en[2]),
    .bist_men(bist_men[2]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare[2]),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2]),
    .busy(slice_busy[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .replica_data(slice_replica_data[2]),
    .replica_valid(slice_replica_valid[2])
  );

  crs_slice u_slice3 (
    .clk(slice_clk[3]),
    .rst_n(slice_rst_n[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .test_mode(test_mode),
    .scan_en(late_scan_en),
    .scan_in('0),
    .scan_out(slice_scan_out[3]),
    .slice_index(2'd3),
    .disp_valid(disp_valid[3]),
    .disp_channel(disp_channel[3]),
    .disp_entry(disp_entry[3]),
    .disp_release(disp_release[3]),
    .flush(slice_flush[3]),
    .clear(slice_clear[3]),
    .epoch_strobe(slice_strobe[3]),
    .epoch_tag(slice_tag[3]),
    .wr_valid(wr_valid[3]),
    .wr_bank(wr_bank[3]),
    .wr_addr(wr_addr[3]),
    .wr_data(wr_data[3]),
    .wr_done(wr_done[3]),
    .bist_en(bist_en[3]),
    .bist_men(bist_men[3]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare[3]),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3]),
    .busy(slice_busy[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .replica_data(slice_replica_data[3]),
    .replica_valid(slice_replica_valid[3])
  );

  // Align the replicas on the south strip
  crs_output_align u_output_align (
    .clk(top_clk),
    .rst_n(top_rst_n),
    .slice_data(slice_replica_data),
    .slice_valid(slice_replica_valid),
    .replica_data(replica_data),
    .replica_valid(replica_valid)
  );

endmodule
