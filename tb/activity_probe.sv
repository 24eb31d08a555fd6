// RAM and register activity probes

// Count the accesses at one RAM macro and match each with its request
module ram_enable_probe #(
  parameter int WIDTH = 48,
  parameter int ADDR_BITS = 8
) (
  input logic rst_n,
  input logic request,
  input logic write,
  input logic bist_clk,
  input logic mbist_mode,
  input logic test_mode
);

  localparam int REPORTED = 3;

  logic clk;
  logic enable;
  logic macro_write;

  // Take the pins of the macro that the wrapper built
  if (WIDTH == 48 && ADDR_BITS == 8) begin : pins_256x48
    assign clk = gen_256x48.u_macro.A_CLK;
    assign enable = gen_256x48.u_macro.A_MEN;
    assign macro_write = gen_256x48.u_macro.A_WEN;
  end else if (WIDTH == 32 && ADDR_BITS == 8) begin : pins_256x32
    assign clk = gen_256x32.u_macro.A_CLK;
    assign enable = gen_256x32.u_macro.A_MEN;
    assign macro_write = gen_256x32.u_macro.A_WEN;
  end else if (WIDTH == 64 && ADDR_BITS == 8) begin : pins_256x64
    assign clk = gen_256x64.u_macro.A_CLK;
    assign enable = gen_256x64.u_macro.A_MEN;
    assign macro_write = gen_256x64.u_macro.A_WEN;
  end else begin : pins_64x64
    assign clk = gen_64x64.u_macro.A_CLK;
    assign enable = gen_64x64.u_macro.A_MEN;
    assign macro_write = gen_64x64.u_macro.A_WEN;
  end

  longint reads = 0;
  longint writes = 0;
  longint unmatched = 0;
  int faults = 0;
  bit reset_seen = 1'b0;
  bit running_before = 1'b0;
  logic request_before = 1'b0;
  logic write_before = 1'b0;

  string path;

  initial
    path = $sformatf("%m");

  // Count from the first reset on, because the design runs from an unknown state before it
  always @(negedge rst_n)
    reset_seen = 1'b1;

  function automatic void fault(string message);
    faults++;
    if (faults <= REPORTED)
      $error("activity: %0s: %0s", path, message);
  endfunction

  // The macro sees a request at the wrapper one edge later, through request_q. An
  // enable without that request repeats the last access, which no port shows.
  always @(posedge clk) begin
    bit running;
    running = reset_seen && rst_n === 1'b1;
    if (running) begin
      if (enable === 1'b1) begin
        if (macro_write === 1'b1)
          writes++;
        else
          reads++;
      end
      if (running_before && (enable !== request_before
                             || (enable === 1'b1 && macro_write !== write_before))) begin
        if (enable === 1'b1 && request_before === 1'b0)
          unmatched++;
        fault($sformatf("A_MEN %b, A_WEN %b at %0t with request %b, write %b one cycle before",
                        enable, macro_write, $time, request_before, write_before));
      end
    end
    running_before = running;
    request_before = request;
    write_before = write;
  end

  // Count edges of the BIST bank clock in func mode, where the bank must hold still
  longint bist_edges = 0;

  always @(posedge bist_clk)
    if (reset_seen && rst_n === 1'b1 && mbist_mode === 1'b0 && test_mode === 1'b0) begin
      bist_edges++;
      if (bist_edges == 1)
        $error("activity: %0s: BIST bank clocked at %0t in func mode", path, $time);
    end

  final
    if (faults > 0)
      $display("activity: %0s: %0d reads, %0d writes, %0d faults, %0d accesses with no request",
               path, reads, writes, faults, unmatched);

endmodule

// Check when the engine loads its link number and restarts its swap count
module register_load_probe (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  link,
  input logic [10:0] elapsed,
  input logic        update_start,
  input logic        sample_accept
);

  logic [1:0]  link_before;
  logic [10:0] elapsed_before;
  logic        start_before = 1'b0;
  logic        accept_before = 1'b0;
  logic        waiting = 1'b0;
  logic        waiting_before = 1'b0;
  int          link_loads = 0;
  int          restarts = 0;
  int          faults = 0;

  // Compare mid-cycle, against what the previous cycle asked for
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      waiting = 1'b0;
      start_before = 1'b0;
      accept_before = 1'b0;
      waiting_before = 1'b0;
    end else begin
      if (link !== link_before) begin
        link_loads++;
        if (!start_before) begin
          faults++;
          $error("activity: link loaded from %0d to %0d outside a slot start", link_before, link);
        end
      end
      if (elapsed === 11'd1 && elapsed_before !== 11'd0) begin
        restarts++;
        if (!(waiting_before && accept_before)) begin
          faults++;
          $error("activity: swap count restarted outside the snapshot sample (from %0d)", elapsed_before);
        end
      end
      if (waiting_before && accept_before && elapsed !== 11'd1) begin
        faults++;
        $error("activity: swap count %0d after the snapshot sample", elapsed);
      end

      // Wait for the snapshot sample from the cycle after the slot start
      waiting_before = waiting;
      if (accept_before && waiting)
        waiting = 1'b0;
      if (update_start)
        waiting = 1'b1;
      start_before = update_start;
      accept_before = sample_accept;
    end
    link_before = link;
    elapsed_before = elapsed;
  end

endmodule

// Count the events that the access schedule is stated for, and compare each RAM's
// reads and writes with it at the end of the run
module ram_schedule_check (
  input logic       clk,
  input logic       rst_n,
  input logic       sample_accept,
  input logic       init_busy,
  input logic       snap_arm,
  input logic       ws_swap_done,
  input logic       cov_swap,
  input logic       fw_weight_request,
  input logic [3:0] code_request,
  input logic [3:0] carrier_phase_write,
  input logic [3:0] code_phase_write,
  input logic [55:0] code_length
);

  localparam int LANE_READS = 42;
  localparam int WEIGHT_LOADS = 21;
  localparam int TAPS = 21;
  localparam int ENTRIES = 231;
  localparam int U_READS = 441;
  localparam int SNAPSHOT_WORDS = 7;
  localparam int CHIP_READS = 3;
  localparam int COPY_END = 40;
  localparam int INIT_SETTLE = 8;

  longint lane_samples = 0;
  longint blank_samples = 0;
  longint initializations = 0;
  longint slot_starts = 0;
  longint swaps = 0;
  longint covariance_swaps = 0;
  longint firmware_reads = 0;
  longint code_periods = 0;
  longint code_periods_skipped = 0;
  int faults = 0;
  bit reset_seen = 1'b0;
  longint periods = 0;
  longint swap_edge = -1;
  longint edges = 0;
  typedef longint count_set_t [16];

  count_set_t captured;
  count_set_t baseline;
  bit capture_taken = 1'b0;
  bit capture_due = 1'b0;
  bit capture_ram_due = 1'b0;
  bit baseline_due = 1'b0;
  bit baseline_ram_due = 1'b0;
  longint init_edge = 0;
  logic init_before = 1'b1;
  logic [55:0] length_before;
  bit code_busy = 1'b0;
  bit period_due = 1'b0;
  bit period_busy = 1'b0;
  longint code_reads_before [4];
  longint code_writes_before [4];

  function automatic void compare(string what, longint measured, longint expected);
    if (measured == expected) begin
      $display("activity: %0s %0d as scheduled", what, measured);
    end else begin
      faults++;
      $error("activity: %0s %0d, the schedule gives %0d", what, measured, expected);
    end
  endfunction

  // Read the code RAM counts of every link
  function automatic void code_counts(output longint reads [4], output longint writes [4]);
    reads[0] = gen_link[0].u_correlator.u_code_ram.u_ram_enable_probe.reads;
    reads[1] = gen_link[1].u_correlator.u_code_ram.u_ram_enable_probe.reads;
    reads[2] = gen_link[2].u_correlator.u_code_ram.u_ram_enable_probe.reads;
    reads[3] = gen_link[3].u_correlator.u_code_ram.u_ram_enable_probe.reads;
    writes[0] = gen_link[0].u_correlator.u_code_ram.u_ram_enable_probe.writes;
    writes[1] = gen_link[1].u_correlator.u_code_ram.u_ram_enable_probe.writes;
    writes[2] = gen_link[2].u_correlator.u_code_ram.u_ram_enable_probe.writes;
    writes[3] = gen_link[3].u_correlator.u_code_ram.u_ram_enable_probe.writes;
  endfunction

  always @(negedge rst_n)
    reset_seen = 1'b1;

  // Count the scheduled events
  always @(posedge clk) begin
    edges++;
    if (reset_seen && rst_n === 1'b1) begin
      // Take the RAM counts one edge after the events, because a macro sees
      // each request one edge after its wrapper
      if (baseline_ram_due) begin
        baseline = with_ram_counts(baseline);
        baseline_ram_due = 1'b0;
      end
      if (capture_ram_due) begin
        captured = with_ram_counts(captured);
        capture_taken = 1'b1;
        capture_ram_due = 1'b0;
      end

      if (baseline_due && edges == init_edge + INIT_SETTLE) begin
        baseline = counts();
        baseline_due = 1'b0;
        baseline_ram_due = 1'b1;
      end
      if (sample_accept && capture_due && edges >= swap_edge + COPY_END) begin
        captured = counts();
        capture_due = 1'b0;
        capture_ram_due = 1'b1;
      end
      if (sample_accept) begin
        if (init_busy)
          blank_samples++;
        else
          lane_samples++;
      end
      if (init_before && !init_busy) begin
        initializations++;
        baseline_due = 1'b1;
        init_edge = edges;
        capture_due = 1'b0;
        capture_ram_due = 1'b0;
        capture_taken = 1'b0;
      end
      if (snap_arm)
        slot_starts++;
      if (ws_swap_done) begin
        swaps++;
        swap_edge = edges;
        capture_due = 1'b1;
      end
      if (cov_swap)
        covariance_swaps++;
      if (fw_weight_request)
        firmware_reads++;
      if (code_request != 0 || carrier_phase_write != 0 || code_phase_write != 0 || code_length != length_before)
        code_busy = 1'b1;
    end
    init_before = init_busy;
    length_before = code_length;
  end

  // Check three chip reads and no write of every code RAM in each sample period that
  // firmware leaves alone. A sample's reads reach the macros at edges 5 to 7 of the
  // next period, and each period's counts are taken one edge after its end.
  always @(posedge clk) begin
    longint reads [4];
    longint writes [4];
    if (reset_seen && rst_n === 1'b1) begin
      if (period_due) begin
        code_counts(reads, writes);
        periods++;
        if (periods <= 2) begin
        end else if (!period_busy) begin
          code_periods++;
          for (int link = 0; link < 4; link++)
            if (reads[link] - code_reads_before[link] != CHIP_READS || writes[link] != code_writes_before[link]) begin
              faults++;
              $error("activity: code RAM of link %0d read %0d times and written %0d times in one sample period",
                     link, reads[link] - code_reads_before[link], writes[link] - code_writes_before[link]);
            end
        end else begin
          code_periods_skipped++;
        end
        code_reads_before = reads;
        code_writes_before = writes;
        period_due = 1'b0;
      end

      if (sample_accept && !init_busy) begin
        period_due = 1'b1;
        period_busy = code_busy;
        code_busy = 1'b0;
      end
    end
  end

  // Check that the engine reads the link's current weights from the shadow RAM at edges
  // 1, 7, ... 121 of every adapting slot, counting the edge at which the slot starts as 0.
  // A read at edge t is the request at the wrapper in the cycle after it, which the
  // macro's A_MEN shows at edge t + 2. The bank select and the firmware access flag are
  // taken from the edge before, with the request.
  localparam int LOAD_FIRST = 1;
  localparam int LOAD_SPACING = 6;
  localparam int LOAD_LATENCY = 2;

  longint load_edge = 0;
  longint slot_edge = -1;
  int load_reads = 0;
  longint load_slots = 0;
  longint load_slots_whole = 0;
  logic active_b_before = 1'b0;
  logic firmware_access_before = 1'b0;

  always @(posedge clk) begin
    bit a_shadow_read;
    bit b_shadow_read;
    int position;
    load_edge++;
    if (reset_seen && rst_n === 1'b1) begin
      if (init_busy)
        slot_edge = -1;

      // Close the previous slot at the next slot start
      if (snap_arm) begin
        if (slot_edge >= 0 && load_reads != WEIGHT_LOADS) begin
          faults++;
          $error("activity: %0d engine weight reads in the slot that started at edge %0d, the schedule gives %0d",
                 load_reads, slot_edge, WEIGHT_LOADS);
        end
        if (slot_edge >= 0)
          load_slots_whole++;
        slot_edge = load_edge - 1;
        load_reads = 0;
        load_slots++;
      end

      // Take the shadow RAM's reads that firmware did not ask for
      a_shadow_read = active_b_before === 1'b1
                      && u_weight_store.u_ram_a.u_ram_enable_probe.enable === 1'b1
                      && u_weight_store.u_ram_a.u_ram_enable_probe.macro_write === 1'b0;
      b_shadow_read = active_b_before === 1'b0
                      && u_weight_store.u_ram_b.u_ram_enable_probe.enable === 1'b1
                      && u_weight_store.u_ram_b.u_ram_enable_probe.macro_write === 1'b0;
      if ((a_shadow_read || b_shadow_read) && firmware_access_before === 1'b0) begin
        position = int'(load_edge - LOAD_LATENCY - slot_edge);
        if (slot_edge < 0 || load_reads >= WEIGHT_LOADS || position != LOAD_FIRST + LOAD_SPACING * load_reads) begin
          faults++;
          $error("activity: engine weight read %0d at edge %0d of the slot, the schedule gives edge %0d",
                 load_reads, position, LOAD_FIRST + LOAD_SPACING * load_reads);
        end
        load_reads++;
      end
    end
    active_b_before = u_weight_store.active_b;
    firmware_access_before = u_weight_store.fw_issue;
  end

  // Take the counts at the first sample after the copy that follows a swap, so that a
  // slot that has only started counts for nothing, and a few cycles after the last
  // initialization, whose last writes trail init_busy and which a restart can cut short.
  // The RAM counts are added one edge later by with_ram_counts.
  function automatic count_set_t counts();
    count_set_t set;
    set[6] = lane_samples;
    set[7] = blank_samples;
    set[8] = initializations;
    set[9] = slot_starts;
    set[10] = swaps;
    set[11] = covariance_swaps;
    set[12] = firmware_reads;
    return set;
  endfunction

  function automatic count_set_t with_ram_counts(count_set_t events);
    count_set_t set;
    set = events;
    set[0] = u_weight_store.u_ram_a.u_ram_enable_probe.reads + u_weight_store.u_ram_b.u_ram_enable_probe.reads;
    set[1] = u_weight_store.u_ram_a.u_ram_enable_probe.writes + u_weight_store.u_ram_b.u_ram_enable_probe.writes;
    set[2] = u_snapshot.u_ram_a.u_ram_enable_probe.reads + u_snapshot.u_ram_b.u_ram_enable_probe.reads;
    set[3] = u_snapshot.u_ram_a.u_ram_enable_probe.writes + u_snapshot.u_ram_b.u_ram_enable_probe.writes;
    set[4] = u_cov_pair0.u_ram_a.u_ram_enable_probe.reads + u_cov_pair0.u_ram_b.u_ram_enable_probe.reads
                + u_cov_pair1.u_ram_a.u_ram_enable_probe.reads + u_cov_pair1.u_ram_b.u_ram_enable_probe.reads
                + u_cov_pair2.u_ram_a.u_ram_enable_probe.reads + u_cov_pair2.u_ram_b.u_ram_enable_probe.reads
                + u_cov_pair3.u_ram_a.u_ram_enable_probe.reads + u_cov_pair3.u_ram_b.u_ram_enable_probe.reads;
    set[5] = u_cov_pair0.u_ram_a.u_ram_enable_probe.writes + u_cov_pair0.u_ram_b.u_ram_enable_probe.writes
                + u_cov_pair1.u_ram_a.u_ram_enable_probe.writes + u_cov_pair1.u_ram_b.u_ram_enable_probe.writes
                + u_cov_pair2.u_ram_a.u_ram_enable_probe.writes + u_cov_pair2.u_ram_b.u_ram_enable_probe.writes
                + u_cov_pair3.u_ram_a.u_ram_enable_probe.writes + u_cov_pair3.u_ram_b.u_ram_enable_probe.writes;
    return set;
  endfunction

  // Add up the enable faults of the 16 macros
  function automatic int enable_faults();
    int total;
    total = u_weight_store.u_ram_a.u_ram_enable_probe.faults + u_weight_store.u_ram_b.u_ram_enable_probe.faults
            + u_snapshot.u_ram_a.u_ram_enable_probe.faults + u_snapshot.u_ram_b.u_ram_enable_probe.faults
            + u_cov_pair0.u_ram_a.u_ram_enable_probe.faults + u_cov_pair0.u_ram_b.u_ram_enable_probe.faults
            + u_cov_pair1.u_ram_a.u_ram_enable_probe.faults + u_cov_pair1.u_ram_b.u_ram_enable_probe.faults
            + u_cov_pair2.u_ram_a.u_ram_enable_probe.faults + u_cov_pair2.u_ram_b.u_ram_enable_probe.faults
            + u_cov_pair3.u_ram_a.u_ram_enable_probe.faults + u_cov_pair3.u_ram_b.u_ram_enable_probe.faults
            + gen_link[0].u_correlator.u_code_ram.u_ram_enable_probe.faults
            + gen_link[1].u_correlator.u_code_ram.u_ram_enable_probe.faults
            + gen_link[2].u_correlator.u_code_ram.u_ram_enable_probe.faults
            + gen_link[3].u_correlator.u_code_ram.u_ram_enable_probe.faults;
    $display("activity: %0d cycles of the 16 macros with A_MEN or A_WEN unlike the request one cycle before", total);
    return total;
  endfunction

  final begin
    count_set_t run;
    foreach (run[index])
      run[index] = captured[index] - baseline[index];
    $display("activity: from the last initialization to the last copy, %0d lane samples, %0d blank, %0d slot starts, %0d swaps, %0d P updates, %0d firmware weight reads",
             run[6], run[7], run[9], run[10], run[11], run[12]);

    // Every count of the run needs its event at least once
    if (!capture_taken || run[6] == 0 || run[9] == 0 || run[10] != run[9] || run[11] != run[9]) begin
      faults++;
      $error("activity: no copy ended after a finished update (%0d slot starts, %0d swaps, %0d P updates)",
             run[9], run[10], run[11]);
    end
    if (code_periods == 0) begin
      faults++;
      $error("activity: no sample period was free of firmware code accesses");
    end
    $display("activity: %0d sample periods checked for chip reads, %0d skipped for firmware accesses",
             code_periods, code_periods_skipped);
    if (load_slots_whole == 0) begin
      faults++;
      $error("activity: no adapting slot was followed by another, so no slot's weight reads were counted whole");
    end
    $display("activity: engine weight reads of %0d slots at edges %0d to %0d of the slot, %0d slots counted whole",
             load_slots, LOAD_FIRST, LOAD_FIRST + LOAD_SPACING * (WEIGHT_LOADS - 1), load_slots_whole);

    compare("weight RAM reads", run[0], LANE_READS * run[6] + WEIGHT_LOADS * run[9] + run[12]);
    compare("weight RAM writes", run[1], 2 * TAPS * run[10]);
    compare("snapshot RAM reads", run[2], SNAPSHOT_WORDS * run[9]);
    compare("snapshot RAM writes", run[3], SNAPSHOT_WORDS * run[9]);
    compare("covariance RAM reads", run[4], (U_READS + ENTRIES) * run[11]);
    compare("covariance RAM writes", run[5], ENTRIES * run[11]);

    faults += dut_faults();
    faults += enable_faults();
    faults += bist_clock_faults();
    if (faults == 0)
      $display("activity: PASS");
    else
      $display("activity: FAIL, %0d faults", faults);
  end

  // Add up the BIST bank clock edges of the 16 wrappers in func mode
  function automatic int bist_clock_faults();
    longint total;
    total = u_weight_store.u_ram_a.u_ram_enable_probe.bist_edges + u_weight_store.u_ram_b.u_ram_enable_probe.bist_edges
            + u_snapshot.u_ram_a.u_ram_enable_probe.bist_edges + u_snapshot.u_ram_b.u_ram_enable_probe.bist_edges
            + u_cov_pair0.u_ram_a.u_ram_enable_probe.bist_edges + u_cov_pair0.u_ram_b.u_ram_enable_probe.bist_edges
            + u_cov_pair1.u_ram_a.u_ram_enable_probe.bist_edges + u_cov_pair1.u_ram_b.u_ram_enable_probe.bist_edges
            + u_cov_pair2.u_ram_a.u_ram_enable_probe.bist_edges + u_cov_pair2.u_ram_b.u_ram_enable_probe.bist_edges
            + u_cov_pair3.u_ram_a.u_ram_enable_probe.bist_edges + u_cov_pair3.u_ram_b.u_ram_enable_probe.bist_edges
            + gen_link[0].u_correlator.u_code_ram.u_ram_enable_probe.bist_edges
            + gen_link[1].u_correlator.u_code_ram.u_ram_enable_probe.bist_edges
            + gen_link[2].u_correlator.u_code_ram.u_ram_enable_probe.bist_edges
            + gen_link[3].u_correlator.u_code_ram.u_ram_enable_probe.bist_edges;
    $display("activity: %0d BIST bank clock edges of the 16 wrappers in func mode", total);
    return (total > 0) ? 1 : 0;
  endfunction

  // Report the register loads, which must have been seen
  function automatic int dut_faults();
    int loads;
    int restarts;
    loads = u_weight_engine.u_sequencer.u_register_load_probe.link_loads;
    restarts = u_weight_engine.u_sequencer.u_register_load_probe.restarts;
    $display("activity: link loaded %0d times and the swap count restarted %0d times", loads, restarts);
    if (loads == 0 || restarts == 0) begin
      $error("activity: no load of link or of the swap count was seen");
      return 1;
    end
    return u_weight_engine.u_sequencer.u_register_load_probe.faults;
  endfunction

endmodule

bind sram_1p ram_enable_probe #(
  .WIDTH(WIDTH),
  .ADDR_BITS(ADDR_BITS)
) u_ram_enable_probe (
  .rst_n(rst_n),
  .request(request),
  .write(write),
  .bist_clk(bist_clk),
  .mbist_mode(mbist_mode),
  .test_mode(test_mode)
);

bind engine_sequencer register_load_probe u_register_load_probe (
  .clk(clk),
  .rst_n(rst_n),
  .link(link),
  .elapsed(elapsed),
  .update_start(update_start),
  .sample_accept(sample_accept)
);

bind stap ram_schedule_check u_ram_schedule_check (
  .clk(core_clk),
  .rst_n(core_reset_n),
  .sample_accept(sample_accept),
  .init_busy(init_busy),
  .snap_arm(snap_arm),
  .ws_swap_done(ws_swap_done),
  .cov_swap(cov_swap),
  .fw_weight_request(fw_weight_request),
  .code_request(code_request),
  .carrier_phase_write(carrier_phase_write),
  .code_phase_write(code_phase_write),
  .code_length(code_length)
);
