// STAP rate and count testbench

module extra_tb;

  import stap_tb_pkg::*;

  // Clocks and edge counts
  int core_half_ps = 3472;
  int fabric_half_ps = 10425;
  int fabric_low_ps = 10425;
  int fabric_start_ps = 5100;
  int fabric_stretch_ps = 0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  longint core_edge = 0;

  // Port drivers
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic sample_valid = 1'b0;
  logic [111:0] sample_data = '0;
  logic epoch = 1'b0;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire [7:0] scan_out;
  wire mbist_done;
  wire mbist_fail;

  // Delay every input by 50 ps, so that a change never reaches the design at its own edge
  wire sample_valid_pin;
  wire [111:0] sample_data_pin;
  wire epoch_pin;
  wire hsel_pin;
  wire [15:0] haddr_pin;
  wire [1:0] htrans_pin;
  wire hwrite_pin;
  wire [2:0] hsize_pin;
  wire [31:0] hwdata_pin;
  wire hready_pin;
  logic core_rst_n_pin = 1'b1;
  logic fabric_rst_n_pin = 1'b1;

  assign #0.05 sample_valid_pin = sample_valid;
  assign #0.05 sample_data_pin = sample_data;
  assign #0.05 epoch_pin = epoch;
  assign #0.05 hsel_pin = hsel;
  assign #0.05 haddr_pin = haddr;
  assign #0.05 htrans_pin = htrans;
  assign #0.05 hwrite_pin = hwrite;
  assign #0.05 hsize_pin = hsize;
  assign #0.05 hwdata_pin = hwdata;
  assign #0.05 hready_pin = hreadyout;
  always @(core_rst_n) core_rst_n_pin <= #0.05 core_rst_n;
  always @(fabric_rst_n) fabric_rst_n_pin <= #0.05 fabric_rst_n;

  stap dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_pin),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n_pin),
    .sample_valid(sample_valid_pin),
    .sample_data(sample_data_pin),
    .epoch(epoch_pin),
    .hsel(hsel_pin),
    .haddr(haddr_pin),
    .htrans(htrans_pin),
    .hwrite(hwrite_pin),
    .hsize(hsize_pin),
    .hwdata(hwdata_pin),
    .hready(hready_pin),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .mbist_mode(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // Start both clocks
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half_ps = int'(period_ns * 500.0);

    // An odd fabric period in ps gets the longer half low
    if ($value$plusargs("fabric_period_ns=%f", period_ns)) begin
      fabric_half_ps = int'(period_ns * 1000.0) / 2;
      fabric_low_ps = int'(period_ns * 1000.0) - fabric_half_ps;
    end
    fork
      forever begin
        #(core_half_ps * 1ps);
        core_edge = core_edge + 1;
        core_clk = 1'b1;
        #(core_half_ps * 1ps);
        core_clk = 1'b0;
      end
      begin
        #(fabric_start_ps * 1ps);
        forever begin
          fabric_clk = 1'b1;
          #(fabric_half_ps * 1ps);
          fabric_clk = 1'b0;
          #(fabric_low_ps * 1ps);

          // Lengthen one low phase on request, so that a trial sets its own clock phase
          if (fabric_stretch_ps > 0) begin
            #(fabric_stretch_ps * 1ps);
            fabric_stretch_ps = 0;
          end
        end
      end
    join
  end

  // Inputs change 0.2 ns after an edge, clear of the gated clocks in the design
  localparam real SKEW_PS = 200.0;

  function automatic real now_ps();
    return $realtime / 1ps;
  endfunction

  function automatic real core_edge_time(longint number);
    return core_half_ps * (2.0 * number - 1.0);
  endfunction

  // First core edge strictly after a time. An edge at that very time samples
  // the old value of a signal launched then, so it does not count.
  function automatic longint core_edge_after(real time_ps);
    longint whole;
    whole = longint'(time_ps);
    return (whole + core_half_ps) / (2 * core_half_ps) + 1;
  endfunction

  task automatic wait_ps(real delay);
    if (delay > 0.0)
      #(delay * 1ps);
  endtask

  task automatic wait_core_edge(longint number);
    while (core_edge < number)
      @(posedge core_clk);
  endtask

  task automatic core_settle();
    wait_ps(core_edge_time(core_edge) + SKEW_PS - now_ps());
  endtask

  // Count checks and errors
  int errors = 0;
  int checks = 0;
  int printed_errors = 40;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= printed_errors)
      $display("ERROR at core cycle %0d: %s", core_edge, message);
    if (errors == printed_errors)
      $display("further errors are counted but not printed");
  endfunction

  function automatic void check(bit good, string message);
    checks++;
    if (!good)
      fail(message);
  endfunction

  function automatic void note(string message);
    $display("[%0s] core cycle %0d: %s", test_name, core_edge, message);
  endfunction

  task automatic finish_run();
    if (checks == 0)
      fail("no check was run");
    $display("FIGURE cycles %0d", core_edge);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // AHB master, one transfer at a time
  logic seen_hreadyout = 1'b1;
  logic seen_hresp = 1'b0;
  logic [31:0] seen_hrdata = '0;
  logic seen_irq = 1'b0;
  logic earlier_irq = 1'b0;
  real fabric_edge_ps = 0.0;

  // Record the last transfer's edges and irq as the master saw them
  bit awaiting_response = 1'b0;
  real request_ps = 0.0;
  real response_end_ps = 0.0;
  logic response_irq = 1'b0;
  logic response_irq_before = 1'b0;

  // Aim an epoch right after a response
  bit epoch_armed = 1'b0;
  longint epoch_edge = 0;
  real epoch_aim_ps = 0.0;

  task automatic drive_epoch(longint number);
    if (core_edge > number - 1)
      fail($sformatf("epoch for edge %0d driven late", number));
    wait_core_edge(number - 1);
    core_settle();
    epoch = 1'b1;
    wait_core_edge(number);
    core_settle();
    epoch = 1'b0;
  endtask

  // Sample the slave half a period before each edge. A response seen here
  // ends at the next edge, so an armed epoch can still be aimed at the first
  // core edge after that end.
  always @(negedge fabric_clk) begin
    seen_hreadyout = hreadyout;
    seen_hresp = hresp;
    seen_hrdata = hrdata;
    earlier_irq = seen_irq;
    seen_irq = irq;
    if (epoch_armed && awaiting_response && hreadyout) begin
      epoch_armed = 1'b0;
      epoch_aim_ps = now_ps() + fabric_low_ps;
      epoch_edge = core_edge_after(epoch_aim_ps);
      fork
        drive_epoch(epoch_edge);
      join_none
    end
  end

  task automatic fabric_step();
    @(posedge fabric_clk);
    fabric_edge_ps = now_ps();
    wait_ps(SKEW_PS);
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output response_t response, output logic [31:0] read_data);
    bit error_cycle;
    int waits;

    response = RESPONSE_TIMEOUT;
    read_data = '0;

    // Present the address
    fabric_step();
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    waits = 0;
    forever begin
      fabric_step();
      if (seen_hreadyout)
        break;
      if (++waits > 200) begin
        hsel = 1'b0;
        htrans = 2'b00;
        return;
      end
    end
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    if (write)
      hwdata = data;

    // Wait for the response
    error_cycle = 1'b0;
    waits = 0;
    awaiting_response = 1'b1;
    forever begin
      fabric_step();
      if (waits == 0)
        request_ps = fabric_edge_ps;
      if (seen_hreadyout) begin
        awaiting_response = 1'b0;
        response_end_ps = fabric_edge_ps;
        response_irq = seen_irq;
        response_irq_before = earlier_irq;
        read_data = seen_hrdata;
        if (seen_hresp && error_cycle)
          response = RESPONSE_ERROR;
        else if (seen_hresp || error_cycle)
          response = RESPONSE_PROTOCOL;
        else
          response = RESPONSE_OKAY;
        return;
      end
      if (error_cycle) begin
        awaiting_response = 1'b0;
        response = RESPONSE_PROTOCOL;
        return;
      end
      error_cycle = seen_hresp;
      if (++waits > 200) begin
        awaiting_response = 1'b0;
        return;
      end
    end
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] data);
    response_t response;
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, response, unused);
    if (response != RESPONSE_OKAY)
      fail($sformatf("write 0x%04h <= 0x%08h ended %s", address, data, response_name(response)));
  endtask

  task automatic read_word(logic [15:0] address, output logic [31:0] data);
    response_t response;
    ahb_transfer(1'b0, address, 32'h0, response, data);
    if (response != RESPONSE_OKAY)
      fail($sformatf("read 0x%04h ended %s", address, response_name(response)));
  endtask

  // Reset both domains and wait for the start-up initialization
  task automatic power_on();
    logic [31:0] data;
    response_t response;
    int attempt;

    wait_ps(3.0 * 2.0 * fabric_half_ps);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    wait_ps(100000.0);
    core_rst_n = 1'b1;
    wait_ps(13700.0);
    fabric_rst_n = 1'b1;

    // Poll ID until the core answers, skipping transfers that the slave did not see
    for (attempt = 0; attempt < 40; attempt++) begin
      ahb_transfer(1'b0, ID_ADDRESS, 32'h0, response, data);
      if (response == RESPONSE_OKAY && data == ID_VALUE)
        break;
    end
    check(attempt < 40, "no OKAY read of ID after the resets");

    for (attempt = 0; attempt < 200; attempt++) begin
      read_word(STATUS_ADDRESS, data);
      if (data[0])
        break;
    end
    check(attempt < 200, "STATUS.init_done never set");
    note("initialization done");
  endtask

  // Sample stream
  function automatic logic [111:0] random_sample(ref logic [31:0] state);
    logic [111:0] word;
    for (int part = 0; part < 4; part++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      word[28 * part +: 28] = state[27:0];
    end
    return word;
  endfunction

  task automatic drive_sample(longint number, logic [111:0] data);
    if (core_edge > number - 1)
      fail($sformatf("sample for edge %0d driven late", number));
    wait_core_edge(number - 1);
    core_settle();
    sample_valid = 1'b1;
    sample_data = data;
    wait_core_edge(number);
    core_settle();
    sample_valid = 1'b0;
  endtask

  // Take of a sample, at its edge 50
  localparam int TAKE_EDGE = 50;

  // Rate walk
  localparam logic [31:0] CODE_RATE_START [LINKS] = '{32'h6D2B_79F5, 32'h1A4E_C3B7, 32'hB5E0_2D69, 32'h3C97_A1E4};
  localparam logic [31:0] CARRIER_RATE_START [LINKS] = '{32'h93A5_0C6B, 32'h5F17_E248, 32'h0E6C_B3D1, 32'hC2F8_5A97};

  task automatic check_phases(logic [31:0] carrier_expected [LINKS], logic [31:0] code_expected [LINKS],
                              int step, output logic [31:0] carrier_read [LINKS],
                              output logic [31:0] code_read [LINKS]);
    for (int link = 0; link < LINKS; link++) begin
      read_word(link_address(link, CARRIER_PHASE), carrier_read[link]);
      read_word(link_address(link, CODE_PHASE), code_read[link]);
      check(carrier_read[link] == carrier_expected[link],
            $sformatf("step %0d link %0d CARRIER_PHASE 0x%08h, expected 0x%08h",
                      step, link, carrier_read[link], carrier_expected[link]));
      check(code_read[link] == code_expected[link],
            $sformatf("step %0d link %0d CODE_PHASE 0x%08h, expected 0x%08h",
                      step, link, code_read[link], code_expected[link]));
    end
  endtask

  // Walk both rates of every link through single-bit changes. Step 0 writes
  // the start values, and step s from 1 flips bit (s - 1) mod 32, so that every
  // bit rises and falls once. A sample follows each step's writes and its take
  // must advance every phase by the new rates.
  task automatic test_rates();
    logic [31:0] code_rate [LINKS];
    logic [31:0] carrier_rate [LINKS];
    logic [31:0] code_expected [LINKS];
    logic [31:0] carrier_expected [LINKS];
    logic [31:0] code_read [LINKS];
    logic [31:0] carrier_read [LINKS];
    logic [31:0] state;
    int takes_per_step;
    longint edge0;

    power_on();
    state = 32'h7F4A_7C15;
    // Keep the number of takes odd. An even count hides a wrong bit 31, because
    // twice 2^31 is 0 modulo 2^32.
    takes_per_step = 3;
    void'($value$plusargs("takes=%d", takes_per_step));
    if (takes_per_step % 2 == 0)
      fail($sformatf("takes=%0d is even", takes_per_step));

    // Start from a known phase on every link
    for (int link = 0; link < LINKS; link++) begin
      code_rate[link] = 32'h0;
      carrier_rate[link] = 32'h0;
      code_expected[link] = 32'h0;
      carrier_expected[link] = 32'h0;
    end
    check_phases(carrier_expected, code_expected, -1, carrier_read, code_read);

    for (int step = 0; step <= 64; step++) begin

      // Write the new rates
      for (int link = 0; link < LINKS; link++) begin
        if (step == 0) begin
          code_rate[link] = CODE_RATE_START[link];
          carrier_rate[link] = CARRIER_RATE_START[link];
        end else begin
          code_rate[link][(step - 1) % 32] = ~code_rate[link][(step - 1) % 32];
          carrier_rate[link][(step - 1) % 32] = ~carrier_rate[link][(step - 1) % 32];
        end
        write_word(link_address(link, CODE_RATE), code_rate[link]);
        write_word(link_address(link, CARRIER_RATE), carrier_rate[link]);
      end

      // Send samples from the edge after the last response
      edge0 = core_edge + 2;
      for (int take = 0; take < takes_per_step; take++)
        drive_sample(edge0 + SAMPLE_PERIOD * take, random_sample(state));
      wait_core_edge(edge0 + SAMPLE_PERIOD * (takes_per_step - 1) + TAKE_EDGE + 2);

      // Check the phases, and follow what was read after a miss
      for (int link = 0; link < LINKS; link++) begin
        code_expected[link] = code_phase_after(code_expected[link], code_rate[link], 8192, takes_per_step);
        carrier_expected[link] = carrier_phase_after(carrier_expected[link], carrier_rate[link], takes_per_step);
      end
      check_phases(carrier_expected, code_expected, step, carrier_read, code_read);
      code_expected = code_read;
      carrier_expected = carrier_read;
      if (step % 16 == 0)
        note($sformatf("rate step %0d of 64 checked", step));
    end
  endtask

  // Counts under sustained adaptation
  // The default of 1,025 slots takes every link's UPDATE_COUNT to 512. Each
  // further bit doubles the run, and bit 15 would need 65,536 slots.
  int slots = 1025;
  longint first_sample_edge = 0;
  bit stream_on = 1'b0;
  localparam int CODE_LENGTHS [LINKS] = '{1, 2, 3, 5};
  localparam logic [31:0] DUMP_RATES [LINKS] = '{32'h0007_FFFF, 32'h000F_FFFF, 32'h0017_FFFF, 32'h0010_0000};

  function automatic longint sample_edge(longint number);
    return first_sample_edge + SAMPLE_PERIOD * number;
  endfunction

  task automatic sample_stream();
    logic [31:0] state;
    state = 32'h2545_F491;
    for (longint number = 0; stream_on; number++)
      drive_sample(sample_edge(number), random_sample(state));
  endtask

  // Read in the sample period after a take, so that no take falls inside the
  // read. Returns the number of takes before the read.
  task automatic read_after_take(longint number, logic [15:0] address, output logic [31:0] data,
                                 output longint takes);
    if (core_edge > sample_edge(number) + TAKE_EDGE)
      fail($sformatf("read of 0x%04h after the take of sample %0d started late", address, number));
    wait_core_edge(sample_edge(number) + TAKE_EDGE + 1);
    read_word(address, data);
    takes = number + 1;
  endtask

  function automatic logic [15:0] dumps_after(int link, longint takes);
    return 16'((takes * longint'(DUMP_RATES[link])) / (longint'(CODE_LENGTHS[link]) << 19));
  endfunction

  // Every link adapts, with its k-th snapshot at sample 24 (4k + l). Slot j
  // reads the counts of all links in samples 24j + 3 to 24j + 10, where every
  // update of slot j - 1 or earlier has ended and that of slot j has not yet
  // written the shadow. The link of slot j is read once more at its swap
  // sample, inside the odd span from the end of its shadow write (at most
  // 1,000 cycles after the snapshot) to the end of the copy (at least 23
  // cycles into the swap sample).
  task automatic test_update_count();
    logic [31:0] data;
    logic [31:0] snap_cycle;
    logic [31:0] swap_cycle;
    logic [31:0] previous_snap [LINKS];
    logic [15:0] expected;
    longint takes;
    longint base;
    longint aim;
    int link;
    int highest;

    power_on();

    // Wrap the code of every link at a different, short length
    for (link = 0; link < LINKS; link++) begin
      write_word(link_address(link, CODE_LENGTH), 32'(CODE_LENGTHS[link]));
      write_word(link_address(link, CODE_RATE), DUMP_RATES[link]);
    end

    // Enable every link and start the stream within one sample period
    write_word(CTRL_ADDRESS, 32'h0008_00F1);
    first_sample_edge = core_edge + 2;
    stream_on = 1'b1;
    fork
      sample_stream();
    join_none

    highest = 0;
    for (int slot = 0; slot < slots; slot++) begin
      base = 24 * longint'(slot);

      // Every link's UPDATE_COUNT, with the updates of earlier slots done
      for (link = 0; link < LINKS; link++) begin
        read_after_take(base + 2 + link, link_address(link, UPDATE_COUNT), data, takes);
        expected = (slot > link) ? 16'(2 * ((slot - link + 3) / 4)) : 16'd0;
        check(data == {16'h0, expected},
              $sformatf("slot %0d link %0d UPDATE_COUNT %0d, expected %0d", slot, link, data, expected));
        if (data[15:0] > highest)
          highest = data[15:0];
      end

      // Every link's DUMP_COUNT, against the takes so far
      for (link = 0; link < LINKS; link++) begin
        read_after_take(base + 6 + link, link_address(link, DUMP_COUNT), data, takes);
        expected = dumps_after(link, takes);
        check(data == {16'h0, expected},
              $sformatf("slot %0d link %0d DUMP_COUNT %0d after %0d takes, expected %0d",
                        slot, link, data, takes, expected));
      end

      // The cycle stamps of the last slot's update
      if (slot > 0) begin
        link = (slot - 1) % LINKS;
        read_after_take(base + 10, link_address(link, SNAP_CYCLE), snap_cycle, takes);
        read_after_take(base + 11, link_address(link, SWAP_CYCLE), swap_cycle, takes);
        check(swap_cycle - snap_cycle == 32'(21 * SAMPLE_PERIOD),
              $sformatf("slot %0d link %0d SWAP_CYCLE - SNAP_CYCLE %0d", slot - 1, link,
                        swap_cycle - snap_cycle));
        if (slot > LINKS)
          check(snap_cycle - previous_snap[link] == 32'(4 * SLOT_CYCLES),
                $sformatf("link %0d SNAP_CYCLE interval %0d", link, snap_cycle - previous_snap[link]));
        previous_snap[link] = snap_cycle;
      end

      // The link of this slot while it changes the shadow. A read is decoded
      // five core edges after the fabric edge that follows its address phase,
      // so start it about two fabric periods and six core periods before
      // edge 8 of the swap sample.
      link = slot % LINKS;
      aim = sample_edge(base + 21) + 8;
      wait_core_edge(aim - 12);
      read_word(link_address(link, UPDATE_COUNT), data);
      expected = 16'(2 * (slot / LINKS) + 1);
      check(data == {16'h0, expected},
            $sformatf("slot %0d link %0d UPDATE_COUNT %0d at its swap, expected %0d", slot, link, data, expected));

      if (slot % 128 == 0)
        note($sformatf("slot %0d of %0d, highest UPDATE_COUNT %0d", slot, slots, highest));
    end

    stream_on = 1'b0;
    read_word(OVERRUN_COUNT_ADDRESS, data);
    check(data == 32'h0, $sformatf("OVERRUN_COUNT %0d with no early sample", data));
    note($sformatf("highest UPDATE_COUNT %0d", highest));
  endtask

  // Clock phase of a write
  // A write's phase is its lead, the time from the fabric edge at which its
  // request leaves the slave to its edge 1, the first core edge after that.
  // The lead lies in (0, core period], and a lead of a whole core period puts
  // a core edge on the request edge itself.
  localparam int PHASE_BINS = 25;

  function automatic int core_period_ps();
    return 2 * core_half_ps;
  endfunction

  function automatic longint write_lead_ps(real request);
    return longint'(core_edge_time(core_edge_after(request))) - longint'(request);
  endfunction

  function automatic int phase_bin(longint lead);
    return int'(((lead - 1) * PHASE_BINS) / core_period_ps());
  endfunction

  // Leads of a sweep
  // Besides a uniform grid, take every lead at which a core edge meets one of
  // the first 16 fabric edges from the request edge on, and one lead between
  // each two such meetings. Between two meetings every edge keeps its order,
  // so the sweep meets every order of the edges in the span of a write,
  // however the grid falls. A meeting itself counts, because there the
  // receiving flop of either domain takes the old value.
  localparam int MEETING_EDGES = 16;

  int leads [$];
  int meeting_leads = 0;

  function automatic void build_leads(int points);
    int meetings [$];
    int period;
    int previous;

    period = core_period_ps();
    meetings.push_back(period);
    for (int number = 1; number <= MEETING_EDGES; number++)
      meetings.push_back(int'((longint'(number) * (fabric_half_ps + fabric_low_ps) - 1) % period) + 1);
    meetings = meetings.unique();
    meetings.sort();
    meeting_leads = meetings.size();

    leads.delete();
    previous = 0;
    foreach (meetings[index]) begin
      if (meetings[index] - previous > 1)
        leads.push_back((previous + meetings[index]) / 2);
      leads.push_back(meetings[index]);
      previous = meetings[index];
    end
    for (int point = 0; point < points; point++)
      leads.push_back(int'((longint'(period) * (point + 1)) / points));
    leads = leads.unique();
    leads.sort();
  endfunction

  // Aim the next transfer so that its request leaves the slave lead_ps
  // before core edge edge1, which becomes edge 1 of the write. The earliest
  // such edge at or after edge1 is taken, and aimed returns it. A transfer
  // presents its address after the next fabric edge and its request leaves
  // two edges later, so the low phase of the current fabric cycle is
  // stretched by less than one fabric period to land on the target.
  task automatic aim_request(longint edge1, int lead_ps, output longint aimed);
    real fabric_period;
    real target;
    real stretch;

    fabric_period = fabric_half_ps + fabric_low_ps;
    fabric_step();
    aimed = (edge1 > core_edge) ? edge1 : core_edge;
    while (core_edge_time(aimed) - lead_ps < fabric_edge_ps + 3.0 * fabric_period)
      aimed++;
    target = core_edge_time(aimed) - lead_ps;
    while (target - (fabric_edge_ps + 3.0 * fabric_period) >= fabric_period)
      fabric_step();
    stretch = target - (fabric_edge_ps + 3.0 * fabric_period);
    fabric_stretch_ps = int'(stretch);
  endtask

  // Check that the request left where it was aimed
  function automatic void check_aim(longint aimed, int lead_ps, string what);
    real target;
    target = core_edge_time(aimed) - lead_ps;
    check(longint'(request_ps) == longint'(target),
          $sformatf("%s request left the slave at %0.0f ps, aimed at %0.0f ps", what, request_ps, target));
  endfunction

  // Interrupt level at the end of a write's response
  // Each trial is an IRQ_ENABLE or IRQ_STATUS write that changes irq,
  // aimed at one lead of a grid across the core period. At the fabric edge
  // that ends the response, irq must already stand at the level that follows
  // from the write. The simulator never misses a synchronizer input, so irq
  // is also checked one fabric edge earlier. A first stage of the level
  // synchronizer that misses the change on silicon delays irq by exactly that
  // edge, so the level must not arrive later than this.
  localparam int RAISE_BY_ENABLE = 0;
  localparam int LOWER_BY_ENABLE = 1;
  localparam int LOWER_BY_CLEAR = 2;
  localparam logic [8:0] EVENT_BITS = 9'h10F;
  localparam logic [8:0] UPDATE_BITS = 9'h0F0;

  int irq_trials [3][PHASE_BINS];
  logic [8:0] irq_status_model = '0;
  logic [8:0] irq_enable_model = '0;
  longint last_accepted_edge = -1000;

  function automatic string irq_kind_name(int kind);
    case (kind)
      RAISE_BY_ENABLE: return "raise by IRQ_ENABLE";
      LOWER_BY_ENABLE: return "lower by IRQ_ENABLE";
      default:         return "lower by IRQ_STATUS clear";
    endcase
  endfunction

  // Send one accepted sample and one dropped sample ten edges behind it.
  // The take sets the dump bits of the links whose code it wraps.
  task automatic raise_events(logic [8:0] bits, ref logic [31:0] state);
    logic [31:0] data;
    longint number;

    number = core_edge + 3;
    if (number < last_accepted_edge + SAMPLE_PERIOD)
      number = last_accepted_edge + SAMPLE_PERIOD;
    drive_sample(number, random_sample(state));
    drive_sample(number + 10, random_sample(state));
    last_accepted_edge = number;
    wait_core_edge(number + TAKE_EDGE + 2);
    irq_status_model |= bits;
    read_word(IRQ_STATUS_ADDRESS, data);
    check(data == {23'd0, irq_status_model},
          $sformatf("IRQ_STATUS 0x%03h after a take and a drop, expected 0x%03h",
                    data, irq_status_model));
  endtask

  task automatic irq_trial(int kind, logic [8:0] value, int lead_ps);
    logic [15:0] address;
    logic [8:0] status_after;
    logic [8:0] enable_after;
    logic level_before;
    logic level_after;
    longint aimed;
    longint lead;
    string what;

    // Work out the level after the write
    status_after = irq_status_model;
    enable_after = irq_enable_model;
    if (kind == LOWER_BY_CLEAR) begin
      address = IRQ_STATUS_ADDRESS;
      status_after &= ~value;
    end else begin
      address = IRQ_ENABLE_ADDRESS;
      enable_after = value;
    end
    level_before = |(irq_status_model & irq_enable_model);
    level_after = |(status_after & enable_after);
    what = $sformatf("%s (0x%04h <= 0x%03h)", irq_kind_name(kind), address, value);
    if (level_after == level_before || level_after != (kind == RAISE_BY_ENABLE))
      fail($sformatf("%s does not change irq as its kind must", what));

    // Write at the aimed phase
    aim_request(0, lead_ps, aimed);
    check(irq == level_before, $sformatf("irq %b before %s, expected %b", irq, what, level_before));
    write_word(address, {23'd0, value});
    check_aim(aimed, lead_ps, what);
    irq_status_model = status_after;
    irq_enable_model = enable_after;

    // Check irq where the response ends and one fabric edge before
    lead = write_lead_ps(request_ps);
    check(response_irq == level_after,
          $sformatf("irq %b at the end of the response of %s with lead %0d ps, expected %b",
                    response_irq, what, lead, level_after));
    check(response_irq_before == level_after,
          $sformatf("irq %b one fabric_clk edge before the end of the response of %s with lead %0d ps, expected %b",
                    response_irq_before, what, lead, level_after));
    irq_trials[kind][phase_bin(lead)]++;
  endtask

  task automatic test_irq_follow();
    logic [31:0] state;
    logic [31:0] data;
    logic [8:0] pending;
    logic [8:0] chosen;
    int points;
    int lead_ps;
    int fewest;
    int total;

    power_on();
    state = 32'h9E37_79B9;
    points = 125;
    void'($value$plusargs("phases=%d", points));

    // Wrap every link's code at every take after the first
    for (int link = 0; link < LINKS; link++) begin
      write_word(link_address(link, CODE_LENGTH), 32'd1);
      write_word(link_address(link, CODE_RATE), 32'h0007_FFFF);
    end
    raise_events(IRQ_OVERRUN[8:0], state);
    write_word(IRQ_STATUS_ADDRESS, 32'h1FF);
    irq_status_model = '0;

    build_leads(points);
    note($sformatf("%0d leads, %0d of them where a core edge meets a fabric edge", leads.size(), meeting_leads));
    foreach (leads[point]) begin
      lead_ps = leads[point];

      // Set every event bit again once all are cleared
      pending = irq_status_model & EVENT_BITS;
      if (pending == '0) begin
        if ((irq_enable_model & EVENT_BITS) != '0) begin
          write_word(IRQ_ENABLE_ADDRESS, 32'h0);
          irq_enable_model = '0;
        end
        raise_events(EVENT_BITS, state);
        pending = irq_status_model & EVENT_BITS;
      end

      // Take the lowest pending bit, with update bits that never set beside it
      chosen = pending & -pending;
      irq_trial(RAISE_BY_ENABLE, chosen | (UPDATE_BITS & 9'(point << 4)), lead_ps);
      irq_trial(LOWER_BY_ENABLE, UPDATE_BITS & 9'((point + 1) << 4), lead_ps);
      irq_trial(RAISE_BY_ENABLE, chosen, lead_ps);
      irq_trial(LOWER_BY_CLEAR, chosen, lead_ps);
      if (point % 25 == 24)
        note($sformatf("lead %0d of %0d done, %0d ps", point + 1, leads.size(), lead_ps));
    end

    // Check the registers against the model
    read_word(IRQ_STATUS_ADDRESS, data);
    check(data == {23'd0, irq_status_model},
          $sformatf("IRQ_STATUS 0x%03h at the end, expected 0x%03h", data, irq_status_model));
    read_word(IRQ_ENABLE_ADDRESS, data);
    check(data == {23'd0, irq_enable_model},
          $sformatf("IRQ_ENABLE 0x%03h at the end, expected 0x%03h", data, irq_enable_model));

    // Report the trials, and fail a kind that missed a phase
    for (int kind = 0; kind < 3; kind++) begin
      fewest = irq_trials[kind][0];
      total = 0;
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        total += irq_trials[kind][bin];
        if (irq_trials[kind][bin] < fewest)
          fewest = irq_trials[kind][bin];
      end
      note($sformatf("%s: %0d trials, at least %0d in each of %0d phase bins",
                     irq_kind_name(kind), total, fewest, PHASE_BINS));
      if (fewest == 0)
        fail($sformatf("%s met no trial in some phase bin", irq_kind_name(kind)));
    end
  endtask

  // Code phase after a CODE_PHASE write
  // Each trial writes a link's CODE_PHASE with its edge 1 aimed at a given
  // offset before a take and at a lead of a grid across the core period.
  // An epoch sampled at a core edge after the response ends must copy the
  // written phase, and so must the live phase after the next take. Both are
  // the written value advanced by every take after the load edge, which is
  // edge 15 of the write, or nine edges after a take at edges 7 to 14 that
  // restarts the fetch.
  localparam int PHASE_LENGTHS [LINKS] = '{1023, 2047, 511, 8192};
  localparam logic [31:0] PHASE_RATES [LINKS] = '{32'h0D4B_7E39, 32'h2C61_93A7, 32'h0B17_4D5B, 32'h9E37_79B9};
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 30;

  int restart_trials [7:14];
  int restart_phases [PHASE_BINS];
  int phase_writes = 0;
  int epoch_checks = 0;
  int live_checks = 0;
  int takes_before_end = 0;
  int takes_in_copy = 0;

  function automatic longint take_edge(longint number);
    return sample_edge(number) + TAKE_EDGE;
  endfunction

  function automatic longint takes_up_to(longint number);
    if (number < take_edge(0))
      return 0;
    return (number - take_edge(0)) / SAMPLE_PERIOD + 1;
  endfunction

  // Takes at edges after low and up to high
  function automatic longint takes_between(longint low, longint high);
    return takes_up_to(high) - takes_up_to(low);
  endfunction

  task automatic phase_trial(int link, int offset, int lead_ps, ref logic [31:0] state);
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] expected;
    longint length;
    longint number;
    longint margin;
    longint edge1;
    longint aimed;
    longint load;
    longint end_edge;
    longint next_take;
    longint takes;
    string what;

    // Pick a legal phase
    length = longint'(PHASE_LENGTHS[link]) << 19;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    written = 32'(longint'(state) % length);

    // Pick the first take that leaves room to aim the write at it
    margin = (4 * (fabric_half_ps + fabric_low_ps)) / core_period_ps() + 4;
    number = takes_up_to(core_edge + margin + offset - 2);
    edge1 = take_edge(number) - offset + 1;

    // Write, with an epoch aimed after the response
    epoch_armed = 1'b1;
    aim_request(edge1, lead_ps, aimed);
    what = $sformatf("link %0d CODE_PHASE <= 0x%08h, take at edge %0d, lead %0d ps",
                     link, written, offset, lead_ps);
    check(aimed == edge1, $sformatf("%s aimed at edge %0d, not %0d", what, aimed, edge1));
    write_word(link_address(link, CODE_PHASE), written);
    check_aim(aimed, lead_ps, what);
    check(!epoch_armed && longint'(epoch_aim_ps) == longint'(response_end_ps),
          $sformatf("%s: epoch aimed at %0.0f ps, response ended at %0.0f ps", what, epoch_aim_ps,
                    response_end_ps));

    // Find the load edge
    load = edge1 + 14;
    for (longint restart = edge1 + 6; restart <= edge1 + 13; restart++)
      if (takes_between(restart - 1, restart) != 0)
        load = restart + 9;
    end_edge = core_edge_after(response_end_ps) - 1;
    if (takes_between(load, end_edge) != 0)
      takes_before_end++;
    if (takes_between(end_edge, epoch_edge + 1) != 0)
      takes_in_copy++;

    // The epoch copy
    wait_core_edge(epoch_edge + 2);
    read_word(link_address(link, EPOCH_CODE_PHASE), data);
    takes = takes_between(load, epoch_edge + 1);
    expected = code_phase_after(written, PHASE_RATES[link], PHASE_LENGTHS[link], takes);
    check(data == expected,
          $sformatf("%s: EPOCH_CODE_PHASE 0x%08h for an epoch at edge %0d, %0d after the response, expected 0x%08h",
                    what, data, epoch_edge - edge1 + 1, epoch_edge - end_edge, expected));
    epoch_checks++;

    // The live phase after the next take
    next_take = take_edge(takes_up_to((end_edge > core_edge - 1) ? end_edge : core_edge - 1));
    wait_core_edge(next_take + 1);
    read_word(link_address(link, CODE_PHASE), data);
    takes = takes_between(load, next_take);
    expected = code_phase_after(written, PHASE_RATES[link], PHASE_LENGTHS[link], takes);
    check(data == expected,
          $sformatf("%s: CODE_PHASE 0x%08h after the take at edge %0d, expected 0x%08h",
                    what, data, next_take - edge1 + 1, expected));
    live_checks++;

    phase_writes++;
    if (load != edge1 + 14) begin
      restart_trials[load - 9 - edge1 + 1]++;
      restart_phases[phase_bin(write_lead_ps(request_ps))]++;
    end
  endtask

  task automatic test_phase_ack();
    logic [31:0] state;
    int points;
    int lead_ps;
    int trial;
    int fewest;
    string counts;

    power_on();
    state = 32'hC2B2_AE35;
    points = PHASE_BINS;
    void'($value$plusargs("phases=%d", points));

    for (int link = 0; link < LINKS; link++) begin
      write_word(link_address(link, CODE_LENGTH), 32'(PHASE_LENGTHS[link]));
      write_word(link_address(link, CODE_RATE), PHASE_RATES[link]);
    end

    // Keep a sample every 48 cycles
    first_sample_edge = core_edge + 2;
    stream_on = 1'b1;
    fork
      sample_stream();
    join_none

    build_leads(points);
    note($sformatf("%0d leads, %0d of them where a core edge meets a fabric edge", leads.size(), meeting_leads));
    trial = 0;
    foreach (leads[point]) begin
      lead_ps = leads[point];
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        phase_trial(trial % LINKS, offset, lead_ps, state);
        trial++;
      end
      if (point % 10 == 9)
        note($sformatf("lead %0d of %0d done, %0d ps, %0d trials", point + 1, leads.size(), lead_ps, trial));
    end
    stream_on = 1'b0;

    // Report the trials, and fail a kind that was never met
    note($sformatf("%0d writes, %0d epoch copies and %0d live phases checked", phase_writes, epoch_checks,
                   live_checks));
    note($sformatf("%0d with a take between the load and the response's end, %0d with a take inside the epoch copy",
                   takes_before_end, takes_in_copy));
    counts = "";
    for (int offset = 7; offset <= 14; offset++) begin
      counts = {counts, $sformatf(" %0d", restart_trials[offset])};
      if (restart_trials[offset] == 0)
        fail($sformatf("no trial with a take at edge %0d of the write", offset));
    end
    fewest = restart_phases[0];
    for (int bin = 0; bin < PHASE_BINS; bin++)
      if (restart_phases[bin] < fewest)
        fewest = restart_phases[bin];
    note($sformatf("restarted fetches by take edge 7 to 14:%s, at least %0d in each of %0d phase bins", counts,
                   fewest, PHASE_BINS));
    if (fewest == 0)
      fail("a phase bin met no restarted fetch");
    if (epoch_checks == 0 || live_checks == 0 || takes_before_end == 0 || takes_in_copy == 0)
      fail("a kind of phase check was never met");
  endtask

  // Start the watchdog and the run
  initial begin
    longint limit_us;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("slots=%d", slots));
    limit_us = 2000 + 9 * slots;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    fork
      begin
        #(limit_us * 1us);
        fail($sformatf("watchdog: still running after %0d us", limit_us));
        finish_run();
      end
    join_none

    note("start");
    case (test_name)
      "rates":        test_rates();
      "update_count": test_update_count();
      "irq_follow":   test_irq_follow();
      "phase_ack":    test_phase_ack();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
