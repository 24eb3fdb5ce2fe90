// Code replica channel

module crs_channel
  import crs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic edge_rst_n,
  input  logic scan_en,
  input  logic enable,

  input  logic arrival,
  input  logic [DISPATCH_BITS-1:0] arrival_entry,
  input  logic flush,
  input  logic commit,
  input  logic [7:0] commit_tag,
  input  logic last_tag_valid,
  input  logic [7:0] last_tag,
  output logic pending_release,
  output logic drop_not_full,
  output logic drop_late,
  output logic drop_disabled,

  output logic refill_request,
  output logic [1:0] refill_bank,
  output logic [8:0] refill_address,
  output logic [2:0] refill_generation,
  input  logic refill_grant,
  input  logic refill_return,
  input  logic [2:0] refill_return_generation,
  input  logic [WORD_BITS-1:0] refill_return_word,

  output logic prefetch_request,
  output logic [1:0] prefetch_bank,
  output logic [8:0] prefetch_address,
  output logic [2:0] prefetch_generation,
  input  logic prefetch_grant,
  input  logic prefetch_return,
  input  logic [2:0] prefetch_return_generation,
  input  logic [WORD_BITS-1:0] prefetch_return_word,

  output logic [15:0] sample_data,
  output logic sample_valid,
  output logic active,
  output logic pending,
  output logic busy,
  output logic [15:0] slot_busy
);

  localparam int WINDOW_CHIPS = 2 * WORD_BITS;
  localparam int COUNT_BITS = 7;
  localparam int REQUEST_LEVEL = WINDOW_CHIPS - WORD_BITS;
  localparam int FULL_CHIPS = WORD_BITS + 1;
  localparam int SAMPLES = 4;
  localparam logic [8:0] LONG_LAST_ADDRESS = 9'(LONG_CODE_WORDS - 1);
  localparam logic [6:0] SHORT_LAST_WORD = 7'(SHORT_CODE_WORDS - 1);
  localparam logic [WORD_BITS-1:0] LONG_LAST_MASK = WORD_BITS'((64'd1 << LONG_LAST_CHIPS) - 64'd1);
  localparam logic [WORD_BITS-1:0] SHORT_LAST_MASK = WORD_BITS'((64'd1 << SHORT_LAST_CHIPS) - 64'd1);

  logic gated_clk;
  logic clock_enable;

  logic pending_valid;
  logic [7:0] pending_tag;
  logic [1:0] pending_bank;
  logic [1:0] pending_slot;
  logic pending_short;
  logic [FRACTION_BITS-1:0] pending_fraction;
  logic [STEP_BITS-1:0] pending_step;
  logic [4:0] pending_offset;
  logic pending_first;
  logic [8:0] pending_address;
  logic [WINDOW_CHIPS-1:0] pending_window;
  logic [COUNT_BITS-1:0] pending_count;

  logic current_valid;
  logic [1:0] current_bank;
  logic [1:0] current_slot;
  logic current_short;
  logic [FRACTION_BITS-1:0] current_fraction;
  logic [STEP_BITS-1:0] current_step;
  logic [8:0] current_address;
  logic [WINDOW_CHIPS-1:0] current_window;
  logic [COUNT_BITS-1:0] current_count;

  logic refill_in_flight;
  logic prefetch_in_flight;

  logic select_valid;
  logic [SAMPLES-1:0] select_first;
  logic [SAMPLES-1:0] select_second;
  logic [SAMPLES-1:0][2:0] select_weight;
  logic interpolate_valid;
  logic [15:0] interpolate_data;

  // Gate the clock while idle, and keep it running while the reset is asserted, so that every register
  // behind the gate sees a clock edge under reset even when the reset was low from power-up with no edge
  assign clock_enable = !rst_n || arrival || current_valid || pending_valid || refill_in_flight || prefetch_in_flight || select_valid || interpolate_valid || sample_valid;

  crs_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Judge the pending hypothesis at a strobe
  logic [7:0] commit_difference;
  logic pending_full;
  logic pending_judged;
  logic swap;
  logic commit_not_full;
  logic commit_late;
  logic disable_drop;
  logic flush_drop;
  logic pending_freed;

  assign commit_difference = pending_tag - commit_tag;
  assign pending_full = pending_count >= COUNT_BITS'(FULL_CHIPS);
  assign disable_drop = pending_valid && !enable;
  assign flush_drop = pending_valid && enable && flush;
  assign pending_judged = pending_valid && enable && !flush && commit;
  assign swap = pending_judged && commit_difference == 8'd0 && pending_full;
  assign commit_not_full = pending_judged && commit_difference == 8'd0 && !pending_full;
  assign commit_late = pending_judged && commit_difference[7];
  assign pending_freed = swap || commit_not_full || commit_late || disable_drop || flush_drop;

  // Judge an arriving hypothesis
  logic [7:0] arrival_tag;
  logic reference_valid;
  logic [7:0] reference_tag;
  logic [7:0] arrival_difference;
  logic arrival_behind;
  logic arrival_disabled;
  logic arrival_flushed;
  logic arrival_late;
  logic accept;

  assign arrival_tag = arrival_entry[TAG_MSB:TAG_LSB];
  assign reference_valid = commit || last_tag_valid;
  assign reference_tag = commit ? commit_tag : last_tag;
  assign arrival_difference = arrival_tag - reference_tag;
  assign arrival_behind = reference_valid && (arrival_difference == 8'd0 || arrival_difference[7]);
  assign arrival_disabled = arrival && !enable;
  assign arrival_flushed = arrival && enable && flush;
  assign arrival_late = arrival && enable && !flush && arrival_behind;
  assign accept = arrival && enable && !flush && !arrival_behind;

  // Report releases and drops
  assign pending_release = pending_freed || arrival_disabled || arrival_flushed || arrival_late;
  assign drop_not_full = commit_not_full;
  assign drop_late = commit_late || arrival_late;
  assign drop_disabled = disable_drop || arrival_disabled;

  // Step the code phase
  logic current_continues;
  logic [FRACTION_BITS+1:0] step_sum;
  logic [1:0] advance;

  assign current_continues = current_valid && enable && !commit;
  assign step_sum = {2'b00, current_fraction} + {1'b0, current_step, 2'b00};
  assign advance = step_sum[FRACTION_BITS+1:FRACTION_BITS];

  // Append a refill word behind the current chips
  logic refill_arrives;
  logic current_last;
  logic [WORD_BITS-1:0] refill_word;
  logic [COUNT_BITS-1:0] refill_chips;
  logic [WINDOW_CHIPS-1:0] refill_insert;
  logic [WINDOW_CHIPS-1:0] current_joined;
  logic [WINDOW_CHIPS-1:0] current_shifted;
  logic [COUNT_BITS-1:0] current_count_next;
  logic [8:0] current_address_next;

  assign refill_arrives = refill_return && refill_return_generation == refill_generation;
  assign current_last = current_short ? current_address[6:0] == SHORT_LAST_WORD : current_address == LONG_LAST_ADDRESS;
  assign refill_word = current_last ? refill_return_word & (current_short ? SHORT_LAST_MASK : LONG_LAST_MASK) : refill_return_word;
  assign refill_insert = {{WORD_BITS{1'b0}}, refill_word} << current_count[5:0];
  assign current_joined = refill_arrives ? current_window | refill_insert : current_window;

  always_comb begin
    if (!refill_arrives) begin
      refill_chips = '0;
    end else if (!current_last) begin
      refill_chips = COUNT_BITS'(WORD_BITS);
    end else if (current_short) begin
      refill_chips = COUNT_BITS'(SHORT_LAST_CHIPS);
    end else begin
      refill_chips = COUNT_BITS'(LONG_LAST_CHIPS);
    end
  end

  // Drop the chips passed this cycle
  always_comb begin
    case (advance)
      2'd1: current_shifted = current_joined >> 1;
      2'd2: current_shifted = current_joined >> 2;
      default: current_shifted = current_joined;
    endcase
  end

  assign current_count_next = current_count + refill_chips - COUNT_BITS'(advance);

  // Step the refill address with wrap
  always_comb begin
    if (current_short) begin
      current_address_next = {current_address[8:7], current_address[6:0] + 7'd1};
    end else if (current_last) begin
      current_address_next = '0;
    end else begin
      current_address_next = current_address + 9'd1;
    end
  end

  // Decide the refill request
  logic refill_in_flight_after;
  logic refill_wanted;

  assign refill_in_flight_after = refill_in_flight && !refill_arrives;
  assign refill_wanted = !refill_request && !refill_in_flight_after && current_count_next <= COUNT_BITS'(REQUEST_LEVEL);

  // The bank arbiters read the request, so it clears on a clock edge
  always_ff @(posedge gated_clk or negedge edge_rst_n) begin
    if (!edge_rst_n) begin
      refill_request <= 1'b0;
    end else begin
      refill_request <= current_continues && ((refill_request && !refill_grant) || refill_wanted);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_in_flight <= 1'b0;
      refill_generation <= '0;
    end else begin
      refill_in_flight <= !swap && (refill_in_flight_after || (refill_request && refill_grant));
      refill_generation <= refill_generation + 3'(swap);
    end
  end

  // Append a prefetch word to the pending window
  logic prefetch_arrives;
  logic pending_last;
  logic pending_continues;
  logic [WORD_BITS-1:0] prefetch_word;
  logic [COUNT_BITS-1:0] prefetch_whole_chips;
  logic [COUNT_BITS-1:0] prefetch_chips;
  logic [WINDOW_CHIPS-1:0] prefetch_insert;
  logic [COUNT_BITS-1:0] pending_count_next;
  logic [8:0] pending_address_next;

  assign prefetch_arrives = prefetch_return && prefetch_return_generation == prefetch_generation;
  assign pending_last = pending_short ? pending_address[6:0] == SHORT_LAST_WORD : pending_address == LONG_LAST_ADDRESS;
  assign pending_continues = pending_valid && !pending_freed;
  assign prefetch_word = pending_last ? prefetch_return_word & (pending_short ? SHORT_LAST_MASK : LONG_LAST_MASK) : prefetch_return_word;

  always_comb begin
    if (!pending_last) begin
      prefetch_whole_chips = COUNT_BITS'(WORD_BITS);
    end else if (pending_short) begin
      prefetch_whole_chips = COUNT_BITS'(SHORT_LAST_CHIPS);
    end else begin
      prefetch_whole_chips = COUNT_BITS'(LONG_LAST_CHIPS);
    end
  end

  // Skip the chips below the start chip in the first word
  always_comb begin
    if (pending_first) begin
      prefetch_insert = {{WORD_BITS{1'b0}}, prefetch_word >> pending_offset};
    end else begin
      prefetch_insert = {{WORD_BITS{1'b0}}, prefetch_word} << pending_count[5:0];
    end
  end

  always_comb begin
    if (!prefetch_arrives) begin
      prefetch_chips = '0;
    end else if (pending_first) begin
      prefetch_chips = prefetch_whole_chips - COUNT_BITS'(pending_offset);
    end else begin
      prefetch_chips = prefetch_whole_chips;
    end
  end

  assign pending_count_next = pending_count + prefetch_chips;

  // Step the prefetch address with wrap
  always_comb begin
    if (pending_short) begin
      pending_address_next = {pending_address[8:7], pending_address[6:0] + 7'd1};
    end else if (pending_last) begin
      pending_address_next = '0;
    end else begin
      pending_address_next = pending_address + 9'd1;
    end
  end

  // Decide the prefetch request
  logic prefetch_in_flight_after;
  logic prefetch_wanted;

  assign prefetch_in_flight_after = prefetch_in_flight && !prefetch_arrives;
  assign prefetch_wanted = !prefetch_request && !prefetch_in_flight_after && pending_count_next <= COUNT_BITS'(REQUEST_LEVEL);

  // The bank arbiters read the request, so it clears on a clock edge
  always_ff @(posedge gated_clk or negedge edge_rst_n) begin
    if (!edge_rst_n) begin
      prefetch_request <= 1'b0;
    end else begin
      prefetch_request <= accept || (pending_continues && ((prefetch_request && !prefetch_grant) || prefetch_wanted));
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_in_flight <= 1'b0;
      prefetch_generation <= '0;
    end else begin
      prefetch_in_flight <= !pending_freed && (prefetch_in_flight_after || (prefetch_request && prefetch_grant));
      prefetch_generation <= prefetch_generation + 3'(pending_freed);
    end
  end

  // Load the pending hypothesis
  logic arrival_short;
  logic [CHIP_BITS-1:0] arrival_start_chip;
  logic [8:0] arrival_address;

  assign arrival_short = arrival_entry[SHORT_BIT];
  assign arrival_start_chip = arrival_entry[START_CHIP_MSB:START_CHIP_LSB];
  assign arrival_address = arrival_short ? {arrival_entry[SLOT_MSB:SLOT_LSB], arrival_start_chip[11:5]} : arrival_start_chip[13:5];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_tag <= '0;
      pending_slot <= '0;
      pending_short <= 1'b0;
      pending_fraction <= '0;
      pending_step <= '0;
      pending_offset <= '0;
    end else begin
      pending_valid <= accept || pending_continues;
      if (accept) begin
        pending_tag <= arrival_tag;
        pending_slot <= arrival_entry[SLOT_MSB:SLOT_LSB];
        pending_short <= arrival_short;
        pending_fraction <= arrival_entry[START_FRACTION_MSB:START_FRACTION_LSB];
        pending_step <= arrival_entry[STEP_MSB:STEP_LSB];
        pending_offset <= arrival_start_chip[4:0];
      end
    end
  end

  // Hold the prefetch bank and address
  // The bank arbiters read them, so they clear on a clock edge.
  always_ff @(posedge gated_clk or negedge edge_rst_n) begin
    if (!edge_rst_n) begin
      pending_bank <= '0;
      pending_address <= '0;
    end else if (accept) begin
      pending_bank <= arrival_entry[BANK_MSB:BANK_LSB];
      pending_address <= arrival_address;
    end else if (pending_valid && prefetch_arrives) begin
      pending_address <= pending_address_next;
    end
  end

  // Fill the pending window
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_first <= 1'b0;
      pending_window <= '0;
      pending_count <= '0;
    end else if (accept) begin
      pending_first <= 1'b1;
      pending_window <= '0;
      pending_count <= '0;
    end else if (pending_valid && prefetch_arrives) begin
      pending_first <= 1'b0;
      pending_window <= pending_window | prefetch_insert;
      pending_count <= pending_count_next;
    end
  end

  // Hold the refill bank and address
  // The bank arbiters read them, so they clear on a clock edge.
  always_ff @(posedge gated_clk or negedge edge_rst_n) begin
    if (!edge_rst_n) begin
      current_bank <= '0;
      current_address <= '0;
    end else if (swap) begin
      current_bank <= pending_bank;
      current_address <= pending_address;
    end else if (current_valid && refill_arrives) begin
      current_address <= current_address_next;
    end
  end

  // Swap in or run the current hypothesis
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_slot <= '0;
      current_short <= 1'b0;
      current_fraction <= '0;
      current_step <= '0;
      current_window <= '0;
      current_count <= '0;
    end else if (swap) begin
      current_valid <= 1'b1;
      current_slot <= pending_slot;
      current_short <= pending_short;
      current_fraction <= pending_fraction;
      current_step <= pending_step;
      current_window <= pending_window;
      current_count <= pending_count;
    end else if (current_valid) begin
      current_valid <= current_continues;
      current_fraction <= step_sum[FRACTION_BITS-1:0];
      current_window <= current_shifted;
      current_count <= current_count_next;
    end
  end

  // Form the sample phases
  logic [SAMPLES-1:0][FRACTION_BITS+1:0] sample_phase;
  logic [SAMPLES-1:0] chip_first;
  logic [SAMPLES-1:0] chip_second;
  logic [3:0] window_head;
  logic [COUNT_BITS-1:0] chips_needed;

  assign window_head = current_window[3:0];
  assign sample_phase[0] = {2'b00, current_fraction};
  assign sample_phase[1] = {2'b00, current_fraction} + {3'b000, current_step};
  assign sample_phase[2] = {2'b00, current_fraction} + {2'b00, current_step, 1'b0};
  assign sample_phase[3] = {2'b00, current_fraction} + {3'b000, current_step} + {2'b00, current_step, 1'b0};

  // Select the two chips around each sample
  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      chip_first[s] = window_head[sample_phase[s][FRACTION_BITS+1:FRACTION_BITS]];
      chip_second[s] = window_head[sample_phase[s][FRACTION_BITS+1:FRACTION_BITS] + 2'd1];
    end
  end

  assign chips_needed = COUNT_BITS'(sample_phase[SAMPLES-1][FRACTION_BITS+1:FRACTION_BITS]) + COUNT_BITS'(2);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_first <= '0;
      select_second <= '0;
      select_weight <= '0;
    end else begin
      select_valid <= current_valid;
      select_first <= chip_first;
      select_second <= chip_second;
      for (int s = 0; s < SAMPLES; s++) begin
        select_weight[s] <= sample_phase[s][FRACTION_BITS-1:FRACTION_BITS-3];
      end
    end
  end

  // Interpolate between the chips
  logic [SAMPLES-1:0][3:0] magnitude;
  logic [15:0] interpolated;

  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      if (select_first[s] == select_second[s]) begin
        magnitude[s] = 4'd7;
      end else begin
        magnitude[s] = 4'd7 - {select_weight[s], 1'b0};
      end
      if (!select_valid) begin
        interpolated[4*s +: 4] = 4'd0;
      end else if (select_first[s]) begin
        interpolated[4*s +: 4] = 4'd0 - magnitude[s];
      end else begin
        interpolated[4*s +: 4] = magnitude[s];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      interpolate_valid <= 1'b0;
      interpolate_data <= '0;
    end else begin
      interpolate_valid <= select_valid;
      interpolate_data <= interpolated;
    end
  end

  // Drive the output register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_data <= '0;
    end else begin
      sample_valid <= interpolate_valid;
      sample_data <= interpolate_data;
    end
  end

  // Report state and requests
  assign active = current_valid;
  assign pending = pending_valid;
  assign busy = current_valid || pending_valid || refill_in_flight || prefetch_in_flight;
  assign refill_bank = current_bank;
  assign refill_address = current_address;
  assign prefetch_bank = pending_bank;
  assign prefetch_address = pending_address;

  // Mark the bank slots in use
  always_comb begin
    slot_busy = '0;
    if (current_valid && current_short) begin
      slot_busy[{current_bank, current_slot}] = 1'b1;
    end else if (current_valid) begin
      slot_busy[{current_bank, 2'd0}] = 1'b1;
      slot_busy[{current_bank, 2'd1}] = 1'b1;
      slot_busy[{current_bank, 2'd2}] = 1'b1;
    end
    if (pending_valid && pending_short) begin
      slot_busy[{pending_bank, pending_slot}] = 1'b1;
    end else if (pending_valid) begin
      slot_busy[{pending_bank, 2'd0}] = 1'b1;
      slot_busy[{pending_bank, 2'd1}] = 1'b1;
      slot_busy[{pending_bank, 2'd2}] = 1'b1;
    end
  end

  // Check the window and the dispatch credit
  window_holds_samples : assert property (@(posedge clk) disable iff (!rst_n) current_valid |-> current_count >= chips_needed)
    else $error("crs_channel: current window holds %0d chips, samples need %0d", current_count, chips_needed);

  refill_fits : assert property (@(posedge clk) disable iff (!rst_n) current_valid && refill_arrives |-> current_count <= COUNT_BITS'(REQUEST_LEVEL))
    else $error("crs_channel: refill word arrives above the request level");

  prefetch_fits : assert property (@(posedge clk) disable iff (!rst_n) pending_valid && prefetch_arrives |-> pending_count <= COUNT_BITS'(REQUEST_LEVEL))
    else $error("crs_channel: prefetch word arrives above the request level");

  arrival_free : assert property (@(posedge clk) disable iff (!rst_n) arrival |-> !pending_valid)
    else $error("crs_channel: hypothesis arrives at a held pending register");

endmodule
