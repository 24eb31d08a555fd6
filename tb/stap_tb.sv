// STAP top-level testbench

module stap_tb;

  import stap_tb_pkg::*;

  // Clocks and edge counts
  int core_half_ps = 3472;
  int fabric_half_ps = 10425;
  int fabric_start_ps = 5100;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  longint core_edge = 0;
  longint fabric_edge = 0;

  // Drive the ports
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
  logic hready_block = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic mbist_mode = 1'b0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire [7:0] scan_out;
  wire mbist_done;
  wire mbist_fail;
  wire hready = hreadyout & ~hready_block;

  // Drive the inputs 50 ps after each edge. Without this skew the simulator
  // can let a stimulus change reach the design in the cycle that its edge ends.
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
  wire test_mode_pin;
  wire scan_en_pin;
  wire [7:0] scan_in_pin;
  wire mbist_mode_pin;

  // Start both resets high at the pins and assert them after time zero, because a
  // two-state simulator sees no falling edge at time zero.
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
  assign #0.05 hready_pin = hready;
  assign #0.05 test_mode_pin = test_mode;
  assign #0.05 scan_en_pin = scan_en;
  assign #0.05 scan_in_pin = scan_in;
  assign #0.05 mbist_mode_pin = mbist_mode;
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
    .test_mode(test_mode_pin),
    .scan_en(scan_en_pin),
    .scan_in(scan_in_pin),
    .scan_out(scan_out),
    .mbist_mode(mbist_mode_pin),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // Start both clocks
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half_ps = int'(period_ns * 500.0);
    if ($value$plusargs("fabric_period_ns=%f", period_ns))
      fabric_half_ps = int'(period_ns * 500.0);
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
          fabric_edge = fabric_edge + 1;
          fabric_clk = 1'b1;
          #(fabric_half_ps * 1ps);
          fabric_clk = 1'b0;
          #(fabric_half_ps * 1ps);
        end
      end
    join
  end

  // Convert times, all in picoseconds
  function automatic real now_ps();
    return $realtime / 1ps;
  endfunction

  function automatic real core_period_ps();
    return 2.0 * core_half_ps;
  endfunction

  function automatic real fabric_period_ps();
    return 2.0 * fabric_half_ps;
  endfunction

  function automatic real core_edge_time(longint number);
    return core_half_ps * (2.0 * number - 1.0);
  endfunction

  function automatic real fabric_edge_time(longint number);
    return fabric_start_ps + fabric_period_ps() * (number - 1);
  endfunction

  task automatic wait_ps(real delay);
    if (delay > 0.0)
      #(delay * 1ps);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
    wait_ps(SKEW_PS);
  endtask

  task automatic wait_core_edge(longint number);
    while (core_edge < number)
      @(posedge core_clk);
  endtask

  // Move past the skew after the last core edge
  task automatic core_settle();
    wait_ps(core_edge_time(core_edge) + SKEW_PS - now_ps());
  endtask

  // Count checks and errors
  int errors = 0;
  int checks = 0;
  int printed_errors = 60;
  string test_name = "workload";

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

  int minimum_waits = 1000;
  int longer_transfers = 0;

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  // Inputs change 0.2 ns after a clock edge and outputs are read at the falling edge
  // before it. Some flip-flops in the design sit behind clock gates, and a change at
  // the edge itself would race their clock.
  localparam real SKEW_PS = 200.0;
  logic seen_hready = 1'b1;
  logic seen_hreadyout = 1'b1;
  logic seen_hresp = 1'b0;
  logic [31:0] seen_hrdata = '0;
  logic step_reset_n = 1'b0;
  real step_time = 0.0;
  longint step_core_edge = 0;
  event address_presented;

  always @(negedge fabric_clk) begin
    seen_hready = hready;
    seen_hreadyout = hreadyout;
    seen_hresp = hresp;
    seen_hrdata = hrdata;
  end

  task automatic fabric_step();
    @(posedge fabric_clk);
    step_reset_n = fabric_rst_n;
    step_time = now_ps();
    step_core_edge = core_edge;
    wait_ps(SKEW_PS);
  endtask

  // Run one transfer. A master in reset drops its transfer, unless the transfer is meant
  // to be presented during the fabric reset.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit during_reset, output transfer_t result);
    bit error_cycle;
    result.response = RESPONSE_TIMEOUT;
    result.data = '0;
    result.waits = 0;
    result.address_time = 0.0;
    result.taken_time = 0.0;
    result.end_time = 0.0;
    result.taken_edge = 0;
    result.end_edge = 0;

    fabric_step();
    while (!step_reset_n && !during_reset)
      fabric_step();
    result.address_time = step_time;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    -> address_presented;

    // Present the address
    forever begin
      fabric_step();
      if (!step_reset_n && !during_reset) begin
        bus_idle();
        result.response = RESPONSE_ABORTED;
        result.end_time = step_time;
        result.end_edge = step_core_edge;
        return;
      end
      if (seen_hready)
        break;
      result.waits++;
      if (result.waits > 200) begin
        bus_idle();
        result.end_time = step_time;
        return;
      end
    end
    result.taken_time = step_time;
    result.taken_edge = step_core_edge;
    bus_idle();
    if (write)
      hwdata = data;

    // Wait for the response
    error_cycle = 1'b0;
    result.waits = 0;
    forever begin
      fabric_step();
      if (!step_reset_n && !during_reset) begin
        result.response = RESPONSE_ABORTED;
        break;
      end
      if (seen_hreadyout) begin
        result.data = seen_hrdata;
        if (seen_hresp && error_cycle)
          result.response = RESPONSE_ERROR;
        else if (seen_hresp || error_cycle)
          result.response = RESPONSE_PROTOCOL;
        else
          result.response = RESPONSE_OKAY;
        break;
      end
      if (error_cycle) begin
        result.response = RESPONSE_PROTOCOL;
        break;
      end
      error_cycle = seen_hresp;
      result.waits++;
      if (result.waits > 200)
        break;
    end
    result.end_time = step_time;
    result.end_edge = step_core_edge;
    if (result.response == RESPONSE_OKAY && result.waits > 0 && result.waits < minimum_waits)
      minimum_waits = result.waits;
    if (result.response == RESPONSE_OKAY && result.waits > minimum_waits + 1)
      longer_transfers++;
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] data);
    transfer_t result;
    ahb_transfer(1'b1, address, data, 3'd2, 1'b0, result);
    if (result.response != RESPONSE_OKAY)
      fail($sformatf("write 0x%04h <= 0x%08h ended %s", address, data, response_name(result.response)));
  endtask

  task automatic read_word(logic [15:0] address, output logic [31:0] data);
    transfer_t result;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b0, result);
    if (result.response != RESPONSE_OKAY)
      fail($sformatf("read 0x%04h ended %s", address, response_name(result.response)));
    data = result.data;
  endtask

  task automatic expect_word(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    read_word(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("%0s at 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected & mask));
  endtask

  // Poll a register, ID unless told otherwise, until the core answers
  task automatic wait_ready(int limit, logic [15:0] address = ID_ADDRESS, logic [31:0] expected = ID_VALUE,
                            string name = "ID");
    transfer_t result;
    for (int attempt = 0; attempt < limit; attempt++) begin
      ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b0, result);

      // Skip a transfer that the slave did not see, still held by its reset synchronizer
      if (result.response == RESPONSE_OKAY && result.waits == 0
          && result.taken_time < fabric_release_time + 3.0 * fabric_period_ps())
        continue;
      if (result.response == RESPONSE_OKAY) begin
        check(result.data == expected, $sformatf("%0s reads 0x%08h", name, result.data));
        return;
      end
      if (result.response != RESPONSE_ERROR)
        fail($sformatf("%0s read while the core is not ready ended %s", name, response_name(result.response)));
    end
    fail($sformatf("no OKAY after %0d transfers following a reset", limit));
  endtask

  task automatic wait_init_done();
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_word(STATUS_ADDRESS, status);
      if (status[0]) begin
        checks++;
        return;
      end
    end
    fail("STATUS.init_done never set");
  endtask

  real core_release_time = 0.0;
  real fabric_release_time = 0.0;
  longint core_release_edge = 0;

  // Release both resets, the mode pins set while both are asserted. The first
  // assertion waits three fabric periods, until each reset synchronizer has
  // shifted in ones, so that its output falls too and every flip-flop behind it
  // sees the edge.
  task automatic power_on(bit bist);
    wait_ps(3.0 * fabric_period_ps());
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    wait_ps(1000.0);
    test_mode = 1'b0;
    scan_en = 1'b0;
    mbist_mode = bist;
    wait_ps(100300.0);
    core_rst_n = 1'b1;
    core_release_time = now_ps();
    core_release_edge = core_edge + 1;
    wait_ps(13700.0);
    fabric_rst_n = 1'b1;
    fabric_release_time = now_ps();
    wait_ready(40);
  endtask

  // Change the mode inside both resets
  task automatic mode_change(bit bist);
    wait_ps(3100.0);
    core_rst_n = 1'b0;
    wait_ps(1900.0);
    fabric_rst_n = 1'b0;
    wait_ps(20000.0);
    mbist_mode = bist;
    wait_ps(80000.0);
    core_rst_n = 1'b1;
    core_release_time = now_ps();
    core_release_edge = core_edge + 1;
    wait_ps(9000.0);
    fabric_rst_n = 1'b1;
    fabric_release_time = now_ps();
    wait_ready(40);
  endtask

  // Give each reset its minimum length, four periods of the other clock
  function automatic real core_reset_length();
    return 4.0 * fabric_period_ps();
  endfunction

  function automatic real fabric_reset_length();
    return 4.0 * core_period_ps();
  endfunction

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    wait_ps(core_reset_length());
    core_rst_n = 1'b1;
    core_release_time = now_ps();
    core_release_edge = core_edge + 1;
  endtask

  task automatic pulse_fabric_reset();
    fabric_rst_n = 1'b0;
    wait_ps(fabric_reset_length());
    fabric_rst_n = 1'b1;
    fabric_release_time = now_ps();
  endtask

  task automatic pulse_both_resets();
    fork
      pulse_core_reset();
      pulse_fabric_reset();
    join
  endtask

  // Watch the slave outputs during every fabric reset
  initial begin : fabric_reset_monitor
    forever begin
      @(negedge fabric_rst_n);
      #(60ps);
      while (!fabric_rst_n) begin
        check(hreadyout === 1'b1 && hresp === 1'b0 && irq === 1'b0,
              $sformatf("during the fabric reset hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
        @(posedge fabric_clk or posedge fabric_rst_n);
      end
    end
  end

  longint sample_edge [MAX_SAMPLES];
  int samples_driven = 0;
  bit stream_running = 1'b0;
  bit stream_stop = 1'b0;
  bit background_on = 1'b0;
  longint background_edge [256];
  int background_count = 0;
  bit background_drop = 1'b0;
  int background_drops = 0;

  // Drive one sample so that its edge 0 is the given edge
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

  // Pulse epoch so that it is sampled at the given edge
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

  logic [111:0] sample_words [MAX_SAMPLES];

  task automatic drive_stream(int count);
    stream_running = 1'b1;
    for (int n = 0; n < count; n++) begin
      wait_core_edge(sample_edge[n] - 1);
      if (stream_stop)
        break;
      drive_sample(sample_edge[n], sample_words[n]);
      samples_driven = n + 1;
    end
    stream_running = 1'b0;
  endtask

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

  // Stream pseudo-random samples until background_on falls
  task automatic background_stream();
    logic [31:0] state;
    longint next;
    state = 32'h2545_F491;
    next = core_edge + 7;
    while (background_on) begin
      drive_sample(next, random_sample(state));
      background_edge[background_count % 256] = next;
      background_count++;

      // Send a sample half a period early when asked, to be dropped
      if (background_drop) begin
        drive_sample(next + SAMPLE_PERIOD / 2, '0);
        background_drop = 1'b0;
        background_drops++;
      end
      next = next + SAMPLE_PERIOD;
    end
  endtask

  // Serve epoch requests at the edges of the stream
  bit epoch_armed = 1'b0;
  bit epoch_fired = 1'b0;
  int epoch_sample = 0;
  int epoch_offset = 0;
  int epoch_class = 0;
  longint epoch_edge = 0;

  initial begin : epoch_driver
    forever begin
      wait (epoch_armed && !epoch_fired);
      epoch_edge = sample_edge[epoch_sample] + epoch_offset;
      if (core_edge > epoch_edge - 1) begin
        epoch_edge = -1;
      end else begin
        drive_epoch(epoch_edge);
      end
      epoch_fired = 1'b1;
    end
  end

  localparam logic [31:0] EMPTY_WORD = 32'hDEAD_BEEF;
  localparam logic [63:0] EMPTY_CONFIG = 64'hDEAD_BEEF_DEAD_BEEF;
  localparam logic [111:0] EMPTY_SAMPLE = {112{1'b1}};

  logic [63:0] config_words [256];
  logic [31:0] code_words [1024];
  logic [31:0] weight_words [MAX_UPDATES * 24];
  logic [31:0] dump_words [MAX_DUMPS * 8];
  logic [31:0] info_words [16];
  bit case_loaded = 1'b0;
  int config_count = 0;
  int sample_count = 0;
  int update_total = 0;
  int dump_total = 0;
  logic [31:0] enable_word = '0;

  // Keep the link settings and start weights of the configuration
  logic [31:0] carrier_rate [LINKS];
  logic [31:0] code_rate [LINKS];
  int code_length [LINKS];
  logic [31:0] carrier_start [LINKS];
  logic [31:0] code_start [LINKS];
  logic [31:0] start_weight = W_START_RESET;
  int start_tap = 0;

  // Index the updates and dumps by link
  int update_link [MAX_UPDATES];
  int update_snapshot [MAX_UPDATES];
  int update_swap [MAX_UPDATES];
  logic [31:0] update_flags [MAX_UPDATES];
  int link_update [LINKS][MAX_UPDATES];
  int link_update_count [LINKS];
  int link_dump [LINKS][MAX_DUMPS];
  int link_dump_count [LINKS];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    string files [6];
    int link;
    int index;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] pending_weight;
    int pending_tap;

    folder = {"tests/cases/", name, "/"};
    files = '{"config.hex", "code.hex", "samples.hex", "weights.hex", "dumps.hex", "info.hex"};
    case_loaded = 1'b1;
    foreach (files[i]) begin
      if (!file_exists({folder, files[i]})) begin
        fail({"missing ", folder, files[i]});
        case_loaded = 1'b0;
      end
    end
    if (!case_loaded)
      return;

    // Fill with markers, then read
    foreach (config_words[i]) config_words[i] = EMPTY_CONFIG;
    foreach (code_words[i]) code_words[i] = EMPTY_WORD;
    foreach (sample_words[i]) sample_words[i] = EMPTY_SAMPLE;
    foreach (weight_words[i]) weight_words[i] = EMPTY_WORD;
    foreach (dump_words[i]) dump_words[i] = EMPTY_WORD;
    foreach (info_words[i]) info_words[i] = EMPTY_WORD;
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "code.hex"}, code_words);
    $readmemh({folder, "samples.hex"}, sample_words);
    $readmemh({folder, "weights.hex"}, weight_words);
    $readmemh({folder, "dumps.hex"}, dump_words);
    $readmemh({folder, "info.hex"}, info_words);

    // Check the counts against info.hex
    sample_count = int'(info_words[0]);
    update_total = int'(info_words[1]);
    dump_total = int'(info_words[2]);
    if (info_words[5] == EMPTY_WORD || sample_count <= 0 || sample_count > MAX_SAMPLES - 1
        || update_total <= 0 || update_total > MAX_UPDATES - 1 || dump_total <= 0 || dump_total > MAX_DUMPS - 1) begin
      fail($sformatf("%0s: info.hex gives %0d samples, %0d updates, %0d dumps", name,
                     sample_count, update_total, dump_total));
      case_loaded = 1'b0;
      return;
    end
    check(info_words[3] == SAMPLE_PERIOD && info_words[4] == 0,
          $sformatf("%0s: sample period %0d and offset %0d", name, info_words[3], info_words[4]));
    check(sample_words[sample_count - 1] != EMPTY_SAMPLE && sample_words[sample_count] == EMPTY_SAMPLE,
          $sformatf("%0s: samples.hex does not hold %0d samples", name, sample_count));
    check(weight_words[24 * update_total - 1] != EMPTY_WORD && weight_words[24 * update_total] == EMPTY_WORD,
          $sformatf("%0s: weights.hex does not hold %0d updates", name, update_total));
    check(dump_words[8 * dump_total - 1] != EMPTY_WORD && dump_words[8 * dump_total] == EMPTY_WORD,
          $sformatf("%0s: dumps.hex does not hold %0d dumps", name, dump_total));
    check(code_words[1023] != EMPTY_WORD, $sformatf("%0s: code.hex holds fewer than 1024 words", name));

    // Walk the configuration
    for (int link_index = 0; link_index < LINKS; link_index++) begin
      carrier_rate[link_index] = '0;
      code_rate[link_index] = '0;
      code_length[link_index] = 8192;
      carrier_start[link_index] = '0;
      code_start[link_index] = '0;
    end
    start_weight = W_START_RESET;
    start_tap = 0;
    pending_weight = W_START_RESET;
    pending_tap = 0;
    config_count = 0;
    while (config_count < 255 && config_words[config_count] != 64'hFFFF_FFFF_0000_0000
           && config_words[config_count] != EMPTY_CONFIG)
      config_count++;
    if (config_words[config_count] != 64'hFFFF_FFFF_0000_0000 || config_count == 0) begin
      fail($sformatf("%0s: config.hex has no end marker", name));
      case_loaded = 1'b0;
      return;
    end
    for (int entry = 0; entry < config_count; entry++) begin
      address = config_words[entry][63:32];
      data = config_words[entry][31:0];
      if (address == W_START_ADDRESS)
        pending_weight = data;
      if (address == W_START_TAP_ADDRESS)
        pending_tap = int'(data[4:0]);
      if (address == CTRL_ADDRESS && data[8]) begin
        start_weight = pending_weight;
        start_tap = pending_tap;
      end
      if (address >= LINK_BASE && address < LINK_BASE + 4 * LINK_SPAN) begin
        link = int'((address - LINK_BASE) / LINK_SPAN);
        case ((address - LINK_BASE) % LINK_SPAN)
          CARRIER_RATE:  carrier_rate[link] = data;
          CODE_RATE:     code_rate[link] = data;
          CODE_LENGTH:   code_length[link] = int'(data[13:0]);
          CARRIER_PHASE: carrier_start[link] = data;
          CODE_PHASE:    code_start[link] = data;
          default: ;
        endcase
      end
    end
    enable_word = config_words[config_count - 1][31:0];
    check(config_words[config_count - 1][63:32] == CTRL_ADDRESS && enable_word[0],
          $sformatf("%0s: the last configuration entry does not enable the block", name));

    // List the updates and dumps of each link
    for (int link_index = 0; link_index < LINKS; link_index++) begin
      link_update_count[link_index] = 0;
      link_dump_count[link_index] = 0;
    end
    for (int update = 0; update < update_total; update++) begin
      data = weight_words[24 * update];
      link = int'(data[31:24]);
      index = int'(data[23:16]);
      update_link[update] = link;
      update_snapshot[update] = int'(data[15:0]);
      update_swap[update] = int'(weight_words[24 * update + 1]);
      update_flags[update] = weight_words[24 * update + 2];
      if (link >= LINKS || index != link_update_count[link] || update_swap[update] >= sample_count) begin
        fail($sformatf("%0s: update record %0d is out of order", name, update));
        case_loaded = 1'b0;
        return;
      end
      link_update[link][index] = update;
      link_update_count[link]++;
    end
    for (int dump = 0; dump < dump_total; dump++) begin
      data = dump_words[8 * dump];
      link = int'(data[31:24]);
      index = int'(data[15:0]);
      if (link >= LINKS || index != link_dump_count[link]) begin
        fail($sformatf("%0s: dump record %0d is out of order", name, dump));
        case_loaded = 1'b0;
        return;
      end
      link_dump[link][index] = dump;
      link_dump_count[link]++;
    end
    note($sformatf("case %0s: %0d samples, %0d updates, %0d dumps, final STATUS 0x%08h",
                   name, sample_count, update_total, dump_total, info_words[5]));
  endtask

  logic [15:0] update_base [LINKS];
  bit set_seen [LINKS][MAX_UPDATES + 1];
  bit snap_seen [MAX_UPDATES];
  bit swap_seen [MAX_UPDATES];
  logic [31:0] snap_register [MAX_UPDATES];
  logic [31:0] swap_register [MAX_UPDATES];
  longint cycle_offset = 0;
  bit cycle_offset_known = 1'b0;
  int next_dump [LINKS];
  int update_interrupts [LINKS];
  int sweeps = 0;
  int overlapped_sweeps = 0;
  int write_straddles = 0;
  int copy_straddles = 0;
  int odd_counts = 0;
  bit sweep_mode = 1'b0;
  bit update_watched [MAX_UPDATES];
  int spurious_interrupts = 0;
  int sweep_rotation = 0;

  // Bound the latency, class 0 at ordinary samples and class 1 at swap samples
  int latency_low [2][LINKS];
  int latency_high [2][LINKS];
  int epoch_measurements = 0;
  int final_takes [LINKS];
  bit final_epoch_done = 1'b0;

  function automatic logic [31:0] expected_weight(int link, int set, int tap);
    if (set == 0)
      return (tap == start_tap) ? start_weight : 32'h0;
    return weight_words[24 * link_update[link][set - 1] + 3 + tap];
  endfunction

  function automatic longint edge_of(int sample);
    return sample_edge[sample];
  endfunction

  // Sweep one link's shadow weights between two reads of UPDATE_COUNT, the second
  // not before a given edge
  task automatic sweep_link(int link, longint close_edge = 0);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] snap;
    logic [31:0] swap;
    logic [31:0] status;
    logic [31:0] weights [TAPS];
    int set;
    int update;
    int next;
    bit agrees;
    bit sat_now;

    read_word(link_address(link, UPDATE_COUNT), count_before);
    read_word(link_address(link, SNAP_CYCLE), snap);
    read_word(link_address(link, SWAP_CYCLE), swap);
    read_word(STATUS_ADDRESS, status);
    for (int tap = 0; tap < TAPS; tap++)
      read_word(weight_address(link, tap), weights[tap]);
    wait_core_edge(close_edge);
    read_word(link_address(link, UPDATE_COUNT), count_after);
    sweeps++;
    if (count_before[0] || count_after[0])
      odd_counts++;

    // Skip a changing shadow, odd or counted on during the sweep
    if (count_before != count_after || count_before[0]) begin
      overlapped_sweeps++;
      check(count_before[31:16] == 0 && count_after[31:16] == 0
            && ((count_after[15:0] - count_before[15:0]) & 16'hFFFF) <= 2,
            $sformatf("link %0d UPDATE_COUNT went from %0d to %0d during one sweep", link,
                      count_before, count_after));
      note_straddle(link, count_before, count_after);
      return;
    end

    // Compare a consistent set with the expected one
    set = int'(((count_before[15:0] - update_base[link]) & 16'hFFFF) >> 1);
    if (set > link_update_count[link]) begin
      fail($sformatf("link %0d shows update %0d, but only %0d are expected", link, set,
                     link_update_count[link]));
      return;
    end
    agrees = 1'b1;
    for (int tap = 0; tap < TAPS; tap++)
      if (weights[tap] != expected_weight(link, set, tap))
        agrees = 1'b0;
    check(agrees, $sformatf("link %0d weight set %0d differs from the model", link, set));
    if (!agrees)
      for (int tap = 0; tap < TAPS; tap++)
        if (weights[tap] != expected_weight(link, set, tap))
          $display("  link %0d set %0d tap %0d: 0x%08h, expected 0x%08h", link, set, tap,
                   weights[tap], expected_weight(link, set, tap));
    set_seen[link][set] = 1'b1;
    if (set == 0)
      return;

    // Place SWAP_CYCLE at this update, SNAP_CYCLE at this or the next
    update = link_update[link][set - 1];
    next = (set < link_update_count[link]) ? link_update[link][set] : -1;
    if (!cycle_offset_known) begin
      cycle_offset = longint'(swap) - edge_of(update_swap[update]);
      cycle_offset_known = 1'b1;
      check(cycle_offset + core_release_edge >= -8 && cycle_offset + core_release_edge <= 2,
            $sformatf("CYCLE is %0d cycles off the core reset release", cycle_offset + core_release_edge));
    end
    check(longint'(swap) == edge_of(update_swap[update]) + cycle_offset,
          $sformatf("link %0d update %0d: SWAP_CYCLE %0d, expected at sample %0d (%0d)", link, set - 1,
                    swap, update_swap[update], edge_of(update_swap[update]) + cycle_offset));
    swap_register[update] = swap;
    swap_seen[update] = 1'b1;
    if (longint'(snap) == edge_of(update_snapshot[update]) + cycle_offset) begin
      snap_register[update] = snap;
      snap_seen[update] = 1'b1;
    end else if (next >= 0 && longint'(snap) == edge_of(update_snapshot[next]) + cycle_offset) begin
      snap_register[next] = snap;
      snap_seen[next] = 1'b1;
    end else begin
      fail($sformatf("link %0d: SNAP_CYCLE %0d agrees no snapshot sample", link, snap));
    end

    // Check the link's sat bit, as after this update or during the next
    sat_now = status[8 + link];
    check(sat_now == update_flags[update][link] || (next >= 0 && sat_now == update_flags[next][link]),
          $sformatf("link %0d: STATUS.sat %0b after update %0d, expected %0b", link, sat_now, set - 1,
                    update_flags[update][link]));
    check(status[1] == 1'b0, "STATUS.overrun set during the stream");
  endtask

  // Name the shadow change that a rejected sweep straddled
  function automatic void note_straddle(int link, logic [31:0] count_before, logic [31:0] count_after);
    string what;
    if (!count_before[0] && count_after[0]) begin
      write_straddles++;
      what = "straddles the first shadow write";
    end else if (count_before[0] && !count_after[0]) begin
      copy_straddles++;
      what = "straddles the copy after the swap";
    end else if (!count_before[0]) begin
      what = "straddles a whole update";
    end else begin
      what = "lies inside one shadow change";
    end
    note($sformatf("link %0d sweep %0s, UPDATE_COUNT %0d then %0d, rejected", link, what, count_before,
                   count_after));
  endfunction

  task automatic read_dump(int link);
    logic [31:0] count;
    logic [31:0] values [6];
    int index;
    int dump;
    bit agrees;

    read_word(link_address(link, DUMP_COUNT), count);
    for (int part = 0; part < 6; part++)
      read_word(link_address(link, DUMP_EI + 16'(4 * part)), values[part]);
    index = int'(count[15:0]) - 1;
    if (index < next_dump[link]) begin
      fail($sformatf("link %0d dump interrupt with DUMP_COUNT %0d already read", link, count));
      return;
    end
    if (index >= link_dump_count[link]) begin
      fail($sformatf("link %0d DUMP_COUNT %0d, only %0d dumps expected", link, count, link_dump_count[link]));
      return;
    end
    check(index == next_dump[link], $sformatf("link %0d dumps %0d to %0d were missed", link,
                                              next_dump[link], index - 1));
    dump = link_dump[link][index];
    agrees = 1'b1;
    for (int part = 0; part < 6; part++)
      if (values[part] != dump_words[8 * dump + 2 + part])
        agrees = 1'b0;
    check(agrees, $sformatf("link %0d dump %0d (sample %0d) differs from the model", link, index,
                             dump_words[8 * dump + 1]));
    if (!agrees)
      for (int part = 0; part < 6; part++)
        $display("  dump part %0d: 0x%08h, expected 0x%08h", part, values[part], dump_words[8 * dump + 2 + part]);
    next_dump[link] = index + 1;
  endtask

  task automatic service_interrupt();
    logic [31:0] pending;
    read_word(IRQ_STATUS_ADDRESS, pending);
    if (pending[7:0] == 0) begin
      spurious_interrupts++;
      return;
    end
    write_word(IRQ_STATUS_ADDRESS, pending & 32'hFF);
    for (int link = 0; link < LINKS; link++)
      if (pending[link])
        read_dump(link);
    for (int link = 0; link < LINKS; link++)
      if (pending[4 + link])
        update_interrupts[link]++;
  endtask

  // Find the number of takes a phase shows, near the expected count
  function automatic int takes_from_phase(int link, logic [31:0] phase, int around);
    for (int takes = (around > 6 ? around - 6 : 0); takes <= around + 6; takes++)
      if (code_phase_after(code_start[link], code_rate[link], code_length[link], takes) == phase)
        return takes;
    return -1;
  endfunction

  function automatic void bound_latency(int kind, int link, int takes, longint epoch_time);
    longint upper;
    longint lower;
    if (takes >= 1) begin
      upper = epoch_time + 1 - edge_of(takes - 1);
      if (upper < latency_high[kind][link])
        latency_high[kind][link] = int'(upper);
    end
    if (takes < sample_count) begin
      lower = epoch_time + 2 - edge_of(takes);
      if (lower > latency_low[kind][link])
        latency_low[kind][link] = int'(lower);
    end
  endfunction

  task automatic read_epoch();
    logic [31:0] phase;
    logic [31:0] carrier;
    int takes;
    int carrier_link;

    carrier_link = epoch_measurements % LINKS;
    epoch_measurements++;
    for (int link = 0; link < LINKS; link++) begin
      read_word(link_address(link, EPOCH_CODE_PHASE), phase);
      takes = takes_from_phase(link, phase, epoch_sample + 1);
      if (takes < 0) begin
        fail($sformatf("link %0d EPOCH_CODE_PHASE 0x%08h fits no take count near sample %0d", link, phase,
                       epoch_sample));
        continue;
      end
      if (link == carrier_link) begin
        read_word(link_address(link, EPOCH_CARRIER_PHASE), carrier);
        check(carrier == carrier_phase_after(carrier_start[link], carrier_rate[link], takes),
              $sformatf("link %0d EPOCH_CARRIER_PHASE 0x%08h after %0d takes", link, carrier, takes));
      end
      if (epoch_class == 2)
        final_takes[link] = takes;
      else
        bound_latency(epoch_class, link, takes, epoch_edge);
    end
    if (epoch_class == 2)
      final_epoch_done = 1'b1;
  endtask

  // Halve the widest latency interval, then probe both sides of the flip
  function automatic int ordinary_offset();
    int widest;
    int width;
    int low;
    int high;
    widest = 0;
    width = -1;
    for (int link = 0; link < LINKS; link++)
      if (latency_high[0][link] - latency_low[0][link] > width) begin
        width = latency_high[0][link] - latency_low[0][link];
        widest = link;
      end
    low = latency_low[0][widest];
    high = latency_high[0][widest];
    if (width > 0)
      return (low + high) / 2 - 1;
    return low - 2 + (epoch_measurements % 2);
  endfunction

  function automatic int swap_offset();
    int estimate;
    estimate = (latency_low[0][0] == latency_high[0][0]) ? latency_low[0][0] : 50;
    return estimate - 2 + (epoch_measurements % 2);
  endfunction

  task automatic epoch_step();
    int next;
    int swap_sample;

    if (epoch_armed && epoch_fired && core_edge > epoch_edge + 4) begin
      if (epoch_edge >= 0)
        read_epoch();
      epoch_armed = 1'b0;
      epoch_fired = 1'b0;
    end
    if (epoch_armed)
      return;

    // Arm the next epoch, at a swap sample when one is near
    next = samples_driven + 1;
    if (next >= sample_count)
      return;
    swap_sample = -1;
    for (int update = 0; update < update_total; update++)
      if (update_swap[update] >= next && (swap_sample < 0 || update_swap[update] < swap_sample))
        swap_sample = update_swap[update];
    if (swap_sample >= 0 && swap_sample <= next + 12) begin
      epoch_sample = swap_sample;
      epoch_offset = swap_offset();
      epoch_class = 1;
    end else begin
      epoch_sample = next;
      epoch_offset = ordinary_offset();
      epoch_class = 0;
    end
    if (epoch_offset < 1)
      epoch_offset = 1;
    epoch_armed = 1'b1;
  endtask

  // Choose the link to sweep next
  function automatic int next_sweep_link();
    int chosen;
    longint oldest;
    int set;
    int update;

    // Prefer a finished update not yet read
    chosen = -1;
    oldest = 0;
    for (int link = 0; link < LINKS; link++) begin
      set = 0;
      while (set <= link_update_count[link] && set_seen[link][set])
        set++;
      if (set == 0 || set > link_update_count[link])
        continue;
      update = link_update[link][set - 1];
      if (update_swap[update] < samples_driven - 2 && (chosen < 0 || edge_of(update_swap[update]) < oldest)) begin
        chosen = link;
        oldest = edge_of(update_swap[update]);
      end
    end
    if (chosen >= 0)
      return chosen;

    // Overlap an update in progress
    if (sweep_mode || overlapped_sweeps < 6)
      for (int link = 0; link < LINKS; link++) begin
        set = 0;
        while (set <= link_update_count[link] && set_seen[link][set])
          set++;
        if (set == 0 || set > link_update_count[link])
          continue;
        update = link_update[link][set - 1];
        if (update_snapshot[update] < samples_driven && core_edge > edge_of(update_snapshot[update]) + 300
            && update_swap[update] >= samples_driven)
          return link;
      end

    sweep_rotation++;
    return sweep_rotation % LINKS;
  endfunction

  function automatic bit case_complete(bit figures);
    for (int link = 0; link < LINKS; link++) begin
      for (int set = 0; set <= link_update_count[link]; set++)
        if (!set_seen[link][set])
          return 1'b0;
      if (next_dump[link] != link_dump_count[link])
        return 1'b0;
    end
    if (figures && !final_epoch_done)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic final_epoch();
    longint last;
    last = edge_of(sample_count - 1);
    wait_core_edge(last + 98);
    epoch_sample = sample_count - 1;
    epoch_offset = 100;
    epoch_class = 2;
    epoch_edge = core_edge + 2;
    drive_epoch(epoch_edge);
    wait_core(4);
    read_epoch();
  endtask

  // Sweep across one end of an update's shadow change. The shadow write takes about
  // 35 cycles and ends by edge 1,000 after the snapshot sample, and the copy follows
  // the swap at 1,008, so UPDATE_COUNT is odd from about edge 965 to past 1,008.
  task automatic straddle_sweep(int update, bit across_write);
    longint snapshot;
    snapshot = edge_of(update_snapshot[update]);
    update_watched[update] = 1'b1;
    if (across_write) begin
      wait_core_edge(snapshot + 250);
      sweep_link(update_link[update], snapshot + 985);
    end else begin
      wait_core_edge(snapshot + 985);
      sweep_link(update_link[update]);
    end
  endtask

  // Poll UPDATE_COUNT through one update's shadow write, swap and copy
  task automatic watch_update(int update);
    logic [31:0] count;
    logic [15:0] target;
    int link;
    int polls;
    int odd_polls;
    link = update_link[update];
    target = update_base[link] + 16'(2 * (weight_words[24 * update][23:16] + 1));
    polls = 0;
    odd_polls = 0;
    update_watched[update] = 1'b1;
    forever begin
      read_word(link_address(link, UPDATE_COUNT), count);
      polls++;
      if (count[0])
        odd_polls++;
      if (count[15:0] == target)
        break;
      if (((target - count[15:0]) & 16'hFFFF) > 2 || core_edge > edge_of(update_swap[update]) + 400) begin
        fail($sformatf("link %0d UPDATE_COUNT %0d while waiting for %0d", link, count, target));
        break;
      end
    end
    odd_counts += odd_polls;
    note($sformatf("link %0d update %0d: UPDATE_COUNT odd in %0d of %0d polls", link,
                   weight_words[24 * update][23:16], odd_polls, polls));
  endtask

  task automatic run_firmware(bit figures, longint stop_edge);
    longint last;
    last = edge_of(sample_count - 1);
    forever begin
      if (sweep_mode)
        for (int update = 2; update < 4 && update < update_total; update++)
          if (!update_watched[update] && core_edge + 1000 > edge_of(update_snapshot[update])
              && core_edge < edge_of(update_snapshot[update]) + 200)
            straddle_sweep(update, update == 2);
      if (sweep_mode)
        for (int update = 0; update < update_total; update++)
          if (!update_watched[update] && core_edge > edge_of(update_snapshot[update]) + 850
              && update_snapshot[update] < samples_driven)
            watch_update(update);
      if (stop_edge > 0 && core_edge + 600 >= stop_edge) begin
        wait_core_edge(stop_edge);
        return;
      end
      if (irq)
        service_interrupt();
      if (figures)
        epoch_step();
      sweep_link(next_sweep_link());
      if (figures && !final_epoch_done && samples_driven == sample_count && core_edge > last + 60) begin
        wait (!epoch_armed || epoch_fired);
        epoch_armed = 1'b0;
        epoch_fired = 1'b0;
        final_epoch();
      end
      if (samples_driven == sample_count && core_edge > last + 1200 && case_complete(figures))
        return;
      if (core_edge > last + 20000) begin
        for (int link = 0; link < LINKS; link++) begin
          for (int set = 0; set <= link_update_count[link]; set++)
            if (!set_seen[link][set])
              fail($sformatf("link %0d weight set %0d was never read consistently", link, set));
          if (next_dump[link] != link_dump_count[link])
            fail($sformatf("link %0d: %0d of %0d dumps read", link, next_dump[link], link_dump_count[link]));
        end
        return;
      end
    end
  endtask

  // Run one case. With a stop sample, return 500 cycles after that sample while the
  // stream goes on.
  task automatic run_case(string name, bit figures, int stop_sample);
    logic [31:0] data;
    longint first;
    int started;
    int stream_length;

    load_case(name);
    if (!case_loaded)
      return;

    // Apply the configuration and the codes
    note("configuring");
    for (int entry = 0; entry < config_count - 1; entry++)
      write_word(config_words[entry][47:32], config_words[entry][31:0]);
    note("loading the code RAMs");
    for (int word = 0; word < 1024; word++)
      write_word(code_address(word / CODE_WORDS, word % CODE_WORDS), code_words[word]);
    wait_init_done();

    // Clear the bookkeeping
    for (int link = 0; link < LINKS; link++) begin
      read_word(link_address(link, UPDATE_COUNT), data);
      check(!data[0], $sformatf("link %0d UPDATE_COUNT odd after initialization", link));
      update_base[link] = data[15:0];
      read_word(link_address(link, DUMP_COUNT), data);
      check(data == 0, $sformatf("link %0d DUMP_COUNT %0d before any sample", link, data));
      next_dump[link] = 0;
      update_interrupts[link] = 0;
      for (int set = 0; set <= MAX_UPDATES; set++)
        set_seen[link][set] = 1'b0;
      for (int kind = 0; kind < 2; kind++) begin
        latency_low[kind][link] = 1;
        latency_high[kind][link] = 400;
      end
      final_takes[link] = -1;
    end
    for (int update = 0; update < MAX_UPDATES; update++) begin
      snap_seen[update] = 1'b0;
      swap_seen[update] = 1'b0;
      update_watched[update] = 1'b0;
    end
    odd_counts = 0;
    cycle_offset_known = 1'b0;
    sweeps = 0;
    overlapped_sweeps = 0;
    write_straddles = 0;
    copy_straddles = 0;
    spurious_interrupts = 0;
    epoch_measurements = 0;
    final_epoch_done = 1'b0;
    epoch_armed = 1'b0;
    epoch_fired = 1'b0;
    samples_driven = 0;

    // Check the start weights of every link
    for (int link = 0; link < LINKS; link++)
      sweep_link(link);
    check(overlapped_sweeps == 0, "shadow weights change before the block is enabled");
    write_word(IRQ_STATUS_ADDRESS, 32'hFF);
    write_word(IRQ_ENABLE_ADDRESS, 32'hFF);

    // Enable last, and start the stream within the first sample period of slot 0
    write_word(CTRL_ADDRESS, enable_word);
    first = core_edge + 2;
    stream_length = sample_count;
    for (int n = 0; n < sample_count; n++)
      sample_edge[n] = first + longint'(SAMPLE_PERIOD) * n;
    note($sformatf("enabled, streaming %0d samples from edge %0d", stream_length, first));
    fork
      drive_stream(stream_length);
    join_none

    // Mark the stream's window, over which power is measured
    if (figures)
      fork
        begin
          wait_core_edge(first);
          $display("FIGURE stream_start_ns %0d", longint'($realtime));
          wait (!stream_running);
          $display("FIGURE stream_end_ns %0d", longint'($realtime));
        end
      join_none
    if (stop_sample > 0) begin
      run_firmware(1'b0, edge_of(stop_sample) + 500);
      return;
    end
    run_firmware(figures, 0);
    wait (!stream_running);

    // Check the final state once any update in flight has ended
    wait_core_edge(edge_of(sample_count - 1) + 1200);
    note($sformatf("%0d sweeps (%0d overlapped an update), %0d epoch reads, %0d spare interrupts",
                   sweeps, overlapped_sweeps, epoch_measurements, spurious_interrupts));
    expect_word(STATUS_ADDRESS, info_words[5], 32'hFFFF_FFFF, "final STATUS");
    expect_word(OVERRUN_COUNT_ADDRESS, 32'h0, 32'hFFFF_FFFF, "OVERRUN_COUNT after the stream");
    for (int link = 0; link < LINKS; link++) begin
      expect_word(link_address(link, DUMP_COUNT), link_dump_count[link], 32'hFFFF_FFFF, "DUMP_COUNT");
      started = 0;
      for (int slot = 0; 24 * slot < sample_count; slot++)
        if (slot % LINKS == link && enable_word[4 + link])
          started++;
      read_word(link_address(link, UPDATE_COUNT), data);
      check(((data[15:0] - update_base[link]) & 16'hFFFF) == 2 * link_update_count[link] + (started - link_update_count[link]),
            $sformatf("link %0d UPDATE_COUNT %0d after %0d updates and %0d slots", link, data,
                      link_update_count[link], started));
      check(update_interrupts[link] >= link_update_count[link],
            $sformatf("link %0d: %0d update interrupts for %0d updates", link, update_interrupts[link],
                      link_update_count[link]));
    end
    check(overlapped_sweeps > 0, "no weight sweep overlapped an update");
    note($sformatf("%0d sweeps straddled a first shadow write and %0d a copy after the swap", write_straddles,
                   copy_straddles));
    if (sweep_mode) begin
      check(odd_counts > 0, "UPDATE_COUNT never read odd during an update");
      check(write_straddles > 0, "no sweep straddled the first shadow write of an update");
      check(copy_straddles > 0, "no sweep straddled the copy after a swap");
    end

    if (figures)
      report_figures();
  endtask

  task automatic report_figures();
    int latency;
    int lowest;
    int adapt_latency;
    int adapt_interval;
    int previous;
    bit measured;
    logic [31:0] count;

    // Report the sample period, every sample taken and none dropped
    measured = final_epoch_done;
    for (int link = 0; link < LINKS; link++)
      if (final_takes[link] != sample_count)
        measured = 1'b0;
    read_word(OVERRUN_COUNT_ADDRESS, count);
    check(measured && count == 0,
          $sformatf("not every sample was taken at period %0d (takes %0d, overruns %0d)", SAMPLE_PERIOD,
                    final_takes[0], count));
    if (measured && count == 0)
      $display("FIGURE sample_period_cycles %0d", SAMPLE_PERIOD);

    // Report the latency from the port to the correlators
    latency = 0;
    lowest = 1000;
    measured = 1'b1;
    for (int kind = 0; kind < 2; kind++)
      for (int link = 0; link < LINKS; link++) begin
        if (latency_low[kind][link] != latency_high[kind][link]) begin
          fail($sformatf("latency of link %0d at %0s samples only known to lie in %0d to %0d", link,
                         kind ? "swap" : "ordinary", latency_low[kind][link], latency_high[kind][link]));
          measured = 1'b0;
        end
        if (latency_high[kind][link] > latency)
          latency = latency_high[kind][link];
        if (latency_low[kind][link] < lowest)
          lowest = latency_low[kind][link];
      end
    if (measured) begin
      check(latency == 50, $sformatf("latency %0d cycles, the take belongs at edge 50", latency));
      check(latency <= 56 && latency - lowest == 0,
            $sformatf("latency %0d to %0d cycles", lowest, latency));
      $display("FIGURE latency_cycles %0d", latency);
      $display("FIGURE latency_spread_cycles %0d", latency - lowest);
    end

    // Report adaptation latency and interval
    adapt_latency = 0;
    adapt_interval = 0;
    measured = 1'b1;
    for (int update = 0; update < update_total; update++) begin
      if (!snap_seen[update] || !swap_seen[update]) begin
        fail($sformatf("SNAP_CYCLE or SWAP_CYCLE of update record %0d never read", update));
        measured = 1'b0;
        continue;
      end
      if (int'(swap_register[update] - snap_register[update]) > adapt_latency)
        adapt_latency = int'(swap_register[update] - snap_register[update]);
    end
    for (int link = 0; link < LINKS; link++) begin
      previous = -1;
      for (int set = 0; set < link_update_count[link]; set++) begin
        if (previous >= 0 && snap_seen[link_update[link][set]] && snap_seen[previous])
          if (int'(snap_register[link_update[link][set]] - snap_register[previous]) > adapt_interval)
            adapt_interval = int'(snap_register[link_update[link][set]] - snap_register[previous]);
        previous = link_update[link][set];
      end
    end
    if (measured) begin
      check(adapt_latency <= SLOT_CYCLES, $sformatf("adaptation latency %0d cycles", adapt_latency));
      check(adapt_interval > 0 && adapt_interval <= 4 * SLOT_CYCLES,
            $sformatf("adaptation interval %0d cycles", adapt_interval));
      $display("FIGURE adapt_latency_cycles %0d", adapt_latency);
      $display("FIGURE adapt_interval_cycles %0d", adapt_interval);
    end
  endtask

  task automatic test_case_run(string name, bit figures);
    power_on(1'b0);
    run_case(name, figures, 0);
  endtask

  task automatic test_sweep();
    sweep_mode = 1'b1;
    power_on(1'b0);
    run_case("startup", 1'b0, 0);
  endtask

  // Follow CYCLE, each read narrowing its offset from the bench's edge count
  longint cycle_low = 0;
  longint cycle_high = 0;
  bit cycle_tracked = 1'b0;

  task automatic check_cycle();
    transfer_t result;
    longint low;
    longint high;
    ahb_transfer(1'b0, CYCLE_ADDRESS, 32'h0, 3'd2, 1'b0, result);
    if (result.response != RESPONSE_OKAY) begin
      fail($sformatf("CYCLE read ended %s", response_name(result.response)));
      return;
    end
    low = longint'(result.data) - result.end_edge;
    high = longint'(result.data) - result.taken_edge;
    if (!cycle_tracked) begin
      cycle_tracked = 1'b1;
      check(high + core_release_edge >= -8 && low + core_release_edge <= 2,
            $sformatf("CYCLE %0d at core cycle %0d, %0d cycles after the core reset", result.data,
                      result.end_edge, result.end_edge - core_release_edge));
    end else begin
      if (low < cycle_low)
        low = cycle_low;
      if (high > cycle_high)
        high = cycle_high;
      check(low <= high, $sformatf("CYCLE %0d does not follow the core clock", result.data));
    end
    cycle_low = low;
    cycle_high = high;
  endtask

  // Check the shadow weights after an initialization
  task automatic check_start_weights(logic [31:0] weight, int tap);
    logic [31:0] data;
    int wrong;
    wrong = 0;
    for (int link = 0; link < LINKS; link++)
      for (int index = 0; index < TAPS; index++) begin
        read_word(weight_address(link, index), data);
        if (data != ((index == tap) ? weight : 32'h0))
          wrong++;
      end
    check(wrong == 0, $sformatf("%0d shadow weights differ from 0x%08h on tap %0d after initialization",
                                wrong, weight, tap));
  endtask

  task automatic wait_irq(logic level, int limit, string what);
    for (int cycle = 0; cycle < limit; cycle++) begin
      if (irq === level) begin
        checks++;
        return;
      end
      @(posedge fabric_clk);
    end
    fail($sformatf("irq not %b within %0d fabric cycles %0s", level, limit, what));
  endtask

  task automatic check_read_write(logic [15:0] address, logic [31:0] mask, logic [31:0] keep_clear, string name);
    logic [31:0] patterns [4];
    logic [31:0] original;
    logic [31:0] data;
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    read_word(address, original);
    foreach (patterns[i]) begin
      write_word(address, patterns[i] & ~keep_clear);
      read_word(address, data);
      check(data == (patterns[i] & ~keep_clear & mask),
            $sformatf("%0s: wrote 0x%08h, read 0x%08h", name, patterns[i] & ~keep_clear, data));
    end
    write_word(address, original);
  endtask

  task automatic check_read_only(logic [15:0] address, string name);
    logic [31:0] old_data;
    logic [31:0] new_data;
    read_word(address, old_data);
    write_word(address, ~old_data);
    read_word(address, new_data);
    check(new_data == old_data, $sformatf("%0s changed from 0x%08h to 0x%08h by a write", name, old_data, new_data));
  endtask

  // Run two transfers back to back
  task automatic ahb_pair(bit first_write, logic [15:0] first_address, logic [31:0] first_data,
                          bit second_write, logic [15:0] second_address, logic [31:0] second_data,
                          output logic [31:0] first_read, output logic [31:0] second_read);
    int waits;
    fabric_step();
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = first_address;
    hwrite = first_write;
    hsize = 3'd2;
    fabric_step();
    check(seen_hready, "bus not ready for the first of two transfers");
    haddr = second_address;
    hwrite = second_write;
    hwdata = first_data;
    waits = 0;
    do begin
      fabric_step();
      waits++;
    end while (!seen_hreadyout && waits < 200);
    check(!seen_hresp && seen_hreadyout, "first of two transfers failed");
    first_read = seen_hrdata;
    bus_idle();
    hwdata = second_data;
    waits = 0;
    do begin
      fabric_step();
      waits++;
    end while (!seen_hreadyout && waits < 200);
    check(!seen_hresp && seen_hreadyout, "second of two transfers failed");
    second_read = seen_hrdata;
  endtask

  // Find the first core edge at or after a time
  function automatic longint core_edge_at(real time_ps);
    return longint'($ceil((time_ps / core_half_ps + 1.0) / 2.0));
  endfunction

  // Find edge 1 of a transfer, the first core edge after its request toggle leaves the
  // slave: at the end of the address phase for a read, one fabric cycle later for a
  // write. A core edge at the toggle's own edge may see it or not, so exact is 0 then
  // and the transfer can act one edge earlier than counted.
  function automatic longint request_edge(transfer_t result, bit write, output bit exact);
    real toggle_time;
    longint number;
    toggle_time = result.taken_time + (write ? fabric_period_ps() : 0.0);
    number = core_edge_at(toggle_time - 0.5);
    exact = core_edge_time(number) > toggle_time + 0.5;
    if (!exact)
      number++;
    return number;
  endfunction

  localparam int LONG_CODE = 100;
  localparam int SHORT_CODE = 50;

  // Shorten a code around a take whose chip wraps only at the new length. The write data
  // leaves the slave one fabric cycle after the address phase and crosses three core stages,
  // so the write lands three core edges after that at the earliest. A take up to nine
  // cycles after the landing must keep the old length.
  task automatic length_trial(int link, int offset, output int zone);
    transfer_t result;
    logic [31:0] phase;
    longint take;
    longint landing;
    bit kept;
    bit changed;

    write_word(link_address(link, CODE_LENGTH), LONG_CODE);
    write_word(link_address(link, CODE_PHASE), 32'(SHORT_CODE - 1) << 19);
    take = core_edge + 70;
    fork
      drive_sample(take - 50, '0);
      begin
        wait_core_edge(take - offset);
        ahb_transfer(1'b1, link_address(link, CODE_LENGTH), SHORT_CODE, 3'd2, 1'b0, result);
      end
    join
    wait_core_edge(take + 1);
    read_word(link_address(link, CODE_PHASE), phase);
    check(result.response == RESPONSE_OKAY,
          $sformatf("link %0d CODE_LENGTH write near a take ended %s", link, response_name(result.response)));

    landing = core_edge_at(result.taken_time + fabric_period_ps()) + 3;
    kept = (phase == 32'(SHORT_CODE) << 19);
    changed = (phase == 32'h0);
    if (take <= landing + 9) begin
      zone = 0;
      check(kept, $sformatf("link %0d CODE_PHASE 0x%08h, expected 0x%08h: take at edge %0d, CODE_LENGTH lands at %0d or later",
                            link, phase, 32'(SHORT_CODE) << 19, take, landing));
    end else if (take >= result.end_edge + 10) begin
      zone = 2;
      check(changed, $sformatf("link %0d CODE_PHASE 0x%08h, expected 0: take at edge %0d, CODE_LENGTH landed by %0d",
                               link, phase, take, result.end_edge));
    end else begin
      zone = 1;
      check(kept || changed, $sformatf("link %0d CODE_PHASE 0x%08h fits neither length: take at edge %0d",
                                       link, phase, take));
    end
  endtask

  // One take of a sample at carrier phase 0 and weight 1 on tap 0 adds this to a sum for
  // chip +1
  localparam logic [111:0] CHIP_SAMPLE = 112'h030A;
  localparam logic [31:0] CHIP_SUM_I = 32'd1472;
  localparam logic [31:0] CHIP_SUM_Q = -32'sd256;

  // Take one sample at a code phase and dump it alone. The code holds chip -1 at the
  // marked chip and +1 at every chip that a wrong wrap would name, so each sum shows
  // whether its chip was the marked one.
  task automatic chip_trial(int link, int length, logic [31:0] rate, logic [31:0] phase, int marked,
                            int early, int prompt, int late);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] values [6];
    logic [31:0] expected [6];
    int words [6];
    int chips [3];
    longint span;
    longint position;
    int takes;
    int wrong;

    // Write the words that the right and the wrong chip numbers fall in
    words = '{0, (length > 1) ? (length - 2) / 32 : 0, (length - 1) / 32, (length < 8192) ? length / 32 : 0,
              255, marked / 32};
    foreach (words[index])
      write_word(code_address(link, words[index]), (words[index] == marked / 32) ? 32'h1 << (marked % 32) : 32'h0);
    write_word(link_address(link, CODE_LENGTH), 32'(length));
    write_word(link_address(link, CODE_RATE), rate);

    // Empty the accumulators with a take that wraps
    span = longint'(length) << 19;
    write_word(link_address(link, CODE_PHASE), 32'(span - longint'(rate)));
    drive_sample(core_edge + 2, '0);
    wait_core(SAMPLE_PERIOD + 4);
    read_word(link_address(link, DUMP_COUNT), count_before);

    // Take the sample, then zero samples up to the wrap
    write_word(link_address(link, CODE_PHASE), phase);
    position = longint'(phase);
    takes = 0;
    do begin
      drive_sample(core_edge + ((takes == 0) ? 2 : SAMPLE_PERIOD), (takes == 0) ? CHIP_SAMPLE : '0);
      position += longint'(rate);
      takes++;
    end while (position < span && takes < 4);
    wait_core(SAMPLE_PERIOD + 4);
    read_word(link_address(link, DUMP_COUNT), count_after);
    for (int part = 0; part < 6; part++)
      read_word(link_address(link, DUMP_EI + 16'(4 * part)), values[part]);

    chips = '{early, prompt, late};
    wrong = 0;
    foreach (chips[index]) begin
      expected[2 * index] = (chips[index] == marked) ? -CHIP_SUM_I : CHIP_SUM_I;
      expected[2 * index + 1] = (chips[index] == marked) ? -CHIP_SUM_Q : CHIP_SUM_Q;
    end
    foreach (values[part])
      if (values[part] != expected[part])
        wrong++;
    check(count_after == count_before + 1 && wrong == 0,
          $sformatf("code chips at the ends of the code: N = %0d, CODE_PHASE 0x%08h, %0d dumps after %0d takes, sums %0d %0d %0d, expected chips %0d %0d %0d with chip %0d marked",
                    length, phase, count_after - count_before, takes, $signed(values[0]), $signed(values[2]),
                    $signed(values[4]), early, prompt, late, marked));
    note($sformatf("N = %0d, CODE_PHASE 0x%08h: early chip %0d, prompt %0d, late %0d", length, phase, early,
                   prompt, late));
  endtask

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint clamp(longint value, int bits, inout bit clamped);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) begin
      clamped = 1'b1;
      return high;
    end
    if (value < -high - 1) begin
      clamped = 1'b1;
      return -high - 1;
    end
    return value;
  endfunction

  // Work out tap 0 of a link's first update after an initialization, with every other tap
  // of the snapshot at 0
  function automatic logic [31:0] first_weight(logic [23:0] p_start, int m, int x_i, int x_q, int d_i, int d_q,
                                               logic [31:0] weight, inout bit clamped);
    longint p;
    longint u_i;
    longint u_q;
    longint den;
    longint r;
    longint e_i;
    longint e_q;
    longint k_i;
    longint k_q;
    longint w_i;
    longint w_q;

    p = clamp(round_shift(longint'($signed(p_start)), 6), 18, clamped);
    u_i = clamp(round_shift(p * x_i, 7), 18, clamped);
    u_q = clamp(round_shift(p * x_q, 7), 18, clamped);
    den = x_i * u_i + x_q * u_q + (longint'(1) <<< 23) - (longint'(1) <<< (23 - m));
    if (den < (longint'(1) <<< 22)) begin
      den = longint'(1) <<< 22;
      clamped = 1'b1;
    end
    r = (longint'(1) <<< 39) / den;
    if (r > 131071)
      r = 131071;

    w_i = longint'($signed(weight[15:0]));
    w_q = longint'($signed(weight[31:16]));
    e_i = clamp(round_shift(256 * longint'(d_i) - (w_i * x_i + w_q * x_q), 5), 18, clamped);
    e_q = clamp(round_shift(256 * longint'(d_q) - (w_i * x_q - w_q * x_i), 5), 18, clamped);
    k_i = clamp(round_shift(u_i * r, 16), 18, clamped);
    k_q = clamp(round_shift(u_q * r, 16), 18, clamped);
    w_i = clamp(w_i + round_shift(k_i * e_i + k_q * e_q, 18), 16, clamped);
    w_q = clamp(w_q + round_shift(k_q * e_i - k_i * e_q, 18), 16, clamped);
    return {16'(w_q), 16'(w_i)};
  endfunction

  // Run the first update of every link from a snapshot in tap 0 alone. The snapshots and
  // references give reciprocals with awkward remainders. P_INIT is low enough that the
  // division by lambda never clamps P.
  task automatic first_updates();
    logic [23:0] p_start;
    logic [31:0] w_start;
    logic [31:0] ctrl;
    logic [31:0] expected [LINKS];
    logic [31:0] base [LINKS];
    logic [31:0] data;
    logic [31:0] snap;
    logic [31:0] swap;
    int x_i [LINKS];
    int x_q [LINKS];
    int amplitude [LINKS];
    int carrier [LINKS];
    int chip [LINKS];
    int wrong;
    bit clamped [LINKS];
    logic [31:0] sat_bits;
    longint first;
    int link;

    note("first update of every link");
    p_start = 24'h60_0000;
    w_start = 32'h1196_33F1;
    ctrl = 32'h0004_0000;
    x_i = '{-16, 92, -1, -56};
    x_q = '{-69, 93, 72, 77};
    amplitude = '{5719, 7806, 6665, 3940};
    carrier = '{4, 2, 0, 6};
    chip = '{-1, 1, -1, 1};
    write_word(P_INIT_ADDRESS, 32'(p_start));
    write_word(W_START_ADDRESS, w_start);
    write_word(W_START_TAP_ADDRESS, 32'h0);
    write_word(CTRL_ADDRESS, ctrl | 32'h100);
    wait_init_done();

    // Hold each reference constant, d = A chip c
    sat_bits = '0;
    for (int index = 0; index < LINKS; index++) begin
      write_word(link_address(index, CARRIER_RATE), 32'h0);
      write_word(link_address(index, CARRIER_PHASE), 32'(carrier[index]) << 29);
      write_word(link_address(index, CODE_RATE), 32'h0);
      write_word(link_address(index, CODE_LENGTH), 32'd32);
      write_word(link_address(index, CODE_PHASE), 32'h0);
      write_word(link_address(index, AMPLITUDE), 32'(amplitude[index]));
      write_word(code_address(index, 0), (chip[index] < 0) ? 32'h1 : 32'h0);
      read_word(link_address(index, UPDATE_COUNT), base[index]);
      clamped[index] = 1'b0;
      expected[index] = first_weight(p_start, int'(ctrl[19:16]), x_i[index], x_q[index],
                                     amplitude[index] * chip[index] * CARRIER_COS[carrier[index]],
                                     amplitude[index] * chip[index] * CARRIER_SIN[carrier[index]],
                                     w_start, clamped[index]);
      if (clamped[index])
        sat_bits[8 + index] = 1'b1;
    end
    write_word(STATUS_ADDRESS, STATUS_STICKY);

    // Clear the tap line, then stream with the snapshot samples 24 apart
    drive_sample(core_edge + 2, '0);
    drive_sample(core_edge + SAMPLE_PERIOD, '0);
    wait_core(SAMPLE_PERIOD);
    write_word(CTRL_ADDRESS, ctrl | 32'hF1);
    first = core_edge + 2;
    for (int n = 0; n < 24 * (LINKS - 1) + 22; n++) begin
      link = n / 24;
      drive_sample(first + longint'(SAMPLE_PERIOD) * n,
                   (n % 24 == 0) ? 112'({8'(x_q[link]), 8'(x_i[link])}) : '0);
    end
    wait_core(200);

    // Check the counts, the swap latency and the new weights
    expect_word(STATUS_ADDRESS, 32'h1 | sat_bits, '1, "STATUS after the first updates");
    for (int index = 0; index < LINKS; index++) begin
      expect_word(link_address(index, UPDATE_COUNT), base[index] + 2, '1,
                  $sformatf("link %0d UPDATE_COUNT after its first update", index));
      read_word(link_address(index, SNAP_CYCLE), snap);
      read_word(link_address(index, SWAP_CYCLE), swap);
      check(swap - snap == 21 * SAMPLE_PERIOD,
            $sformatf("link %0d SWAP_CYCLE %0d and SNAP_CYCLE %0d are not 21 samples apart", index, swap, snap));
      read_word(weight_address(index, 0), data);
      check(data == expected[index], $sformatf("link %0d first update gives tap 0 weight 0x%08h, expected 0x%08h",
                                               index, data, expected[index]));
      wrong = 0;
      for (int tap = 1; tap < TAPS; tap++) begin
        read_word(weight_address(index, tap), data);
        if (data != 0)
          wrong++;
      end
      check(wrong == 0, $sformatf("link %0d first update changed %0d weights of zero taps", index, wrong));
    end
    write_word(CTRL_ADDRESS, CTRL_RESET);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] other;
    logic [31:0] base;
    logic [31:0] phase;
    transfer_t result;
    logic [15:0] unused [24];
    logic [15:0] read_only [12];
    longint epoch_at;
    longint landing;
    bit exact;
    int exact_writes;
    int low_takes;
    int high_takes;
    bit found;
    int zone;
    int zones [3];

    power_on(1'b0);

    // Check the reset values
    note("reset values");
    expect_word(ID_ADDRESS, ID_VALUE, '1, "ID");
    expect_word(CTRL_ADDRESS, CTRL_RESET, '1, "CTRL");
    expect_word(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFE, "STATUS");
    expect_word(OVERRUN_COUNT_ADDRESS, 32'h0, '1, "OVERRUN_COUNT");
    expect_word(P_INIT_ADDRESS, P_INIT_RESET, '1, "P_INIT");
    expect_word(W_START_ADDRESS, W_START_RESET, '1, "W_START");
    expect_word(W_START_TAP_ADDRESS, 32'h0, '1, "W_START_TAP");
    expect_word(IRQ_STATUS_ADDRESS, 32'h0, '1, "IRQ_STATUS");
    expect_word(IRQ_ENABLE_ADDRESS, 32'h0, '1, "IRQ_ENABLE");
    expect_word(MBIST_STATUS_ADDRESS, 32'h0, '1, "MBIST_STATUS");
    check_cycle();
    for (int link = 0; link < LINKS; link++)
      for (int offset = 0; offset <= 16'h44; offset += 4)
        expect_word(link_address(link, 16'(offset)), (offset == CODE_LENGTH) ? 32'd8192 : 32'h0, '1,
                    $sformatf("link %0d register 0x%02h", link, offset));
    check(irq === 1'b0, "irq high after reset");
    check(mbist_done === 1'b0 && mbist_fail === 1'b0, "BIST outputs high in func mode");
    wait_init_done();
    check_start_weights(W_START_RESET, 0);

    // Check the read-write registers
    note("read-write registers");
    check_read_write(CTRL_ADDRESS, CTRL_MASK, 32'h0000_0101, "CTRL");
    check_read_write(P_INIT_ADDRESS, 32'h00FF_FFFF, 32'h0, "P_INIT");
    check_read_write(W_START_ADDRESS, 32'hFFFF_FFFF, 32'h0, "W_START");
    check_read_write(W_START_TAP_ADDRESS, 32'h0000_001F, 32'h0, "W_START_TAP");
    check_read_write(IRQ_ENABLE_ADDRESS, 32'h0000_01FF, 32'h0, "IRQ_ENABLE");
    for (int link = 0; link < LINKS; link++) begin
      check_read_write(link_address(link, CARRIER_RATE), 32'hFFFF_FFFF, 32'h0, "CARRIER_RATE");
      check_read_write(link_address(link, CODE_RATE), 32'hFFFF_FFFF, 32'h0, "CODE_RATE");
      check_read_write(link_address(link, CODE_LENGTH), 32'h0000_3FFF, 32'h0, "CODE_LENGTH");
      check_read_write(link_address(link, AMPLITUDE), 32'h0000_1FFF, 32'h0, "AMPLITUDE");
      check_read_write(link_address(link, CARRIER_PHASE), 32'hFFFF_FFFF, 32'h0, "CARRIER_PHASE");
      check_read_write(link_address(link, CODE_PHASE), 32'hFFFF_FFFF, 32'h0, "CODE_PHASE");
    end

    // Check the read-only registers
    note("read-only registers");
    check_read_only(ID_ADDRESS, "ID");
    check_read_only(OVERRUN_COUNT_ADDRESS, "OVERRUN_COUNT");
    check_read_only(MBIST_STATUS_ADDRESS, "MBIST_STATUS");
    write_word(CYCLE_ADDRESS, 32'h0);
    check_cycle();
    write_word(STATUS_ADDRESS, 32'h0000_0001);
    expect_word(STATUS_ADDRESS, 32'h1, 32'h1, "STATUS.init_done after a write");
    read_only = '{EPOCH_CARRIER_PHASE, EPOCH_CODE_PHASE, DUMP_EI, DUMP_EI + 16'h4, DUMP_EI + 16'h8,
                  DUMP_EI + 16'hC, DUMP_EI + 16'h10, DUMP_EI + 16'h14, DUMP_COUNT, UPDATE_COUNT,
                  SNAP_CYCLE, SWAP_CYCLE};
    for (int link = 0; link < LINKS; link++)
      foreach (read_only[i])
        check_read_only(link_address(link, read_only[i]), $sformatf("link %0d register 0x%02h", link, read_only[i]));
    check_read_only(weight_address(0, 0), "shadow weight 0 of link 0");
    check_read_only(weight_address(3, 20), "shadow weight 20 of link 3");

    // Drop the second of two samples one cycle apart
    note("sticky bits and interrupts");
    drive_sample(core_edge + 3, '0);
    drive_sample(core_edge + 1, '0);
    wait_core(4);
    expect_word(OVERRUN_COUNT_ADDRESS, 32'h1, '1, "OVERRUN_COUNT after one early sample");
    expect_word(STATUS_ADDRESS, 32'h3, 32'hFFFF_FFFF, "STATUS after one early sample");
    write_word(STATUS_ADDRESS, 32'h0);
    expect_word(STATUS_ADDRESS, 32'h2, 32'h2, "STATUS.overrun after writing 0");
    write_word(STATUS_ADDRESS, 32'h2);
    expect_word(STATUS_ADDRESS, 32'h1, 32'hFFFF_FFFF, "STATUS after clearing overrun");
    expect_word(OVERRUN_COUNT_ADDRESS, 32'h1, '1, "OVERRUN_COUNT after clearing STATUS.overrun");

    // Clamp a beam, weight and sample both -1 - j
    write_word(W_START_ADDRESS, 32'h8000_8000);
    write_word(W_START_TAP_ADDRESS, 32'h0);
    write_word(CTRL_ADDRESS, CTRL_RESET | 32'h100);
    expect_word(CTRL_ADDRESS, CTRL_RESET, '1, "CTRL after a restart");
    wait_init_done();
    drive_sample(core_edge + 2, 112'h8080);
    wait_core(60);
    expect_word(STATUS_ADDRESS, 32'h5, 32'hFFFF_FFFF, "STATUS after a clamped beam");
    write_word(STATUS_ADDRESS, 32'h4);
    expect_word(STATUS_ADDRESS, 32'h1, 32'hFFFF_FFFF, "STATUS after clearing bf_sat");

    // Clamp den in one update of link 0. With m = 0 and zero input, den is 0. Link 0 also
    // dumps every second sample.
    for (int sample = 0; sample < 3; sample++)
      drive_sample(core_edge + SAMPLE_PERIOD, '0);
    wait_core(SAMPLE_PERIOD + 12);
    write_word(link_address(0, CODE_LENGTH), 32'd2);
    write_word(link_address(0, CODE_RATE), 32'h0008_0000);
    read_word(link_address(0, UPDATE_COUNT), base);
    write_word(CTRL_ADDRESS, 32'h0000_0011);
    for (int sample = 0; sample < 25; sample++)
      drive_sample(core_edge + SAMPLE_PERIOD, '0);
    wait_core(200);
    expect_word(link_address(0, DUMP_COUNT), 32'd12, '1, "link 0 DUMP_COUNT after 25 samples");
    expect_word(link_address(0, CODE_PHASE), 32'h0008_0000, '1, "link 0 CODE_PHASE after 25 samples");
    expect_word(link_address(0, UPDATE_COUNT), base + 2, '1, "link 0 UPDATE_COUNT after one update");
    expect_word(STATUS_ADDRESS, 32'h101, 32'hFFFF_FFFF, "STATUS after an update with den = 0");
    expect_word(IRQ_STATUS_ADDRESS, 32'h111, '1, "IRQ_STATUS after dumps and an update");
    write_word(CTRL_ADDRESS, CTRL_RESET);
    check(irq === 1'b0, "irq high with IRQ_ENABLE clear");
    write_word(IRQ_ENABLE_ADDRESS, 32'h01);
    wait_irq(1'b1, 6, "after enabling the dump interrupt");
    write_word(IRQ_STATUS_ADDRESS, 32'h01);
    wait_irq(1'b0, 6, "after clearing the dump interrupt");
    expect_word(IRQ_STATUS_ADDRESS, 32'h110, '1, "IRQ_STATUS after clearing the dump bit");
    write_word(IRQ_ENABLE_ADDRESS, 32'hF0);
    wait_irq(1'b1, 6, "after enabling the update interrupts");
    write_word(IRQ_STATUS_ADDRESS, 32'h0);
    expect_word(IRQ_STATUS_ADDRESS, 32'h110, '1, "IRQ_STATUS after writing 0");
    write_word(IRQ_STATUS_ADDRESS, 32'h10);
    wait_irq(1'b0, 6, "after clearing the update interrupt");
    write_word(STATUS_ADDRESS, 32'h0);
    expect_word(STATUS_ADDRESS, 32'h100, 32'h100, "STATUS.sat after writing 0");
    write_word(STATUS_ADDRESS, 32'h100);
    expect_word(STATUS_ADDRESS, 32'h1, 32'hFFFF_FFFF, "STATUS after clearing sat");
    write_word(IRQ_ENABLE_ADDRESS, 32'h0);

    // Refuse transfers other than words
    note("transfer sizes");
    write_word(W_START_ADDRESS, 32'h1111_1111);
    write_word(code_address(2, 7), 32'h7777_7777);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_transfer(1'b1, W_START_ADDRESS, 32'h2222_2222, 3'(size), 1'b0, result);
      check(result.response == RESPONSE_ERROR,
            $sformatf("register write with hsize %0d ended %s", size, response_name(result.response)));
      ahb_transfer(1'b1, code_address(2, 7), 32'h2222_2222, 3'(size), 1'b0, result);
      check(result.response == RESPONSE_ERROR,
            $sformatf("code write with hsize %0d ended %s", size, response_name(result.response)));
      ahb_transfer(1'b0, ID_ADDRESS, 32'h0, 3'(size), 1'b0, result);
      check(result.response == RESPONSE_ERROR,
            $sformatf("read with hsize %0d ended %s", size, response_name(result.response)));
    end
    expect_word(W_START_ADDRESS, 32'h1111_1111, '1, "W_START after writes of other sizes");
    expect_word(code_address(2, 7), 32'h7777_7777, '1, "code word after writes of other sizes");

    // Check the unused addresses
    note("unused addresses");
    unused = '{16'h002C, 16'h0030, 16'h0040, 16'h0080, 16'h00FC, 16'h0148, 16'h0150, 16'h017C,
               16'h01C8, 16'h01FC, 16'h0248, 16'h02C8, 16'h02FC, 16'h0300, 16'h0400, 16'h0800,
               16'h0FFC, 16'h2200, 16'h2204, 16'h3000, 16'h4000, 16'h8000, 16'hC000, 16'hFFFC};
    write_word(P_INIT_ADDRESS, 32'h0012_3456);
    write_word(link_address(1, AMPLITUDE), 32'h0000_0ABC);
    write_word(code_address(0, 0), 32'h0F0F_0F0F);
    write_word(code_address(3, 255), 32'hF0F0_F0F0);
    read_word(weight_address(0, 0), other);
    foreach (unused[i]) begin
      ahb_transfer(1'b0, unused[i], 32'h0, 3'd2, 1'b0, result);
      check(result.response == RESPONSE_OKAY && result.data == 0,
            $sformatf("read of unused 0x%04h ended %s with 0x%08h", unused[i], response_name(result.response),
                      result.data));
      ahb_transfer(1'b1, unused[i], 32'hFFFF_FFFF, 3'd2, 1'b0, result);
      check(result.response == RESPONSE_OKAY,
            $sformatf("write of unused 0x%04h ended %s", unused[i], response_name(result.response)));
    end
    expect_word(CTRL_ADDRESS, CTRL_RESET, '1, "CTRL after writes to unused addresses");
    expect_word(P_INIT_ADDRESS, 32'h0012_3456, '1, "P_INIT after writes to unused addresses");
    expect_word(W_START_ADDRESS, 32'h1111_1111, '1, "W_START after writes to unused addresses");
    expect_word(W_START_TAP_ADDRESS, 32'h0, '1, "W_START_TAP after writes to unused addresses");
    expect_word(IRQ_ENABLE_ADDRESS, 32'h0, '1, "IRQ_ENABLE after writes to unused addresses");
    expect_word(link_address(1, AMPLITUDE), 32'h0000_0ABC, '1, "AMPLITUDE after writes to unused addresses");
    expect_word(link_address(3, CODE_LENGTH), 32'd8192, '1, "CODE_LENGTH after writes to unused addresses");
    expect_word(code_address(0, 0), 32'h0F0F_0F0F, '1, "code word after writes to unused addresses");
    expect_word(code_address(3, 255), 32'hF0F0_F0F0, '1, "code word after writes to unused addresses");
    expect_word(weight_address(0, 0), other, '1, "shadow weight after writes to unused addresses");

    // Ignore the two low address bits
    for (int low = 1; low < 4; low++)
      expect_word(ID_ADDRESS | 16'(low), ID_VALUE, '1, $sformatf("ID at byte offset %0d", low));
    write_word(W_START_ADDRESS | 16'h3, 32'h3333_3333);
    expect_word(W_START_ADDRESS, 32'h3333_3333, '1, "W_START written at byte offset 3");

    // Pipeline two transfers, then present one while hready is low
    note("pipelined transfers");
    ahb_pair(1'b1, W_START_ADDRESS, 32'h4444_4444, 1'b0, W_START_ADDRESS, 32'h0, data, other);
    check(other == 32'h4444_4444, $sformatf("read after a pipelined write gave 0x%08h", other));
    ahb_pair(1'b0, P_INIT_ADDRESS, 32'h0, 1'b1, P_INIT_ADDRESS, 32'h0065_4321, data, other);
    check(data == 32'h0012_3456, $sformatf("pipelined read gave 0x%08h", data));
    expect_word(P_INIT_ADDRESS, 32'h0065_4321, '1, "P_INIT after a pipelined write");
    fabric_step();
    hready_block = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = W_START_ADDRESS;
    hwrite = 1'b1;
    repeat (3) begin
      fabric_step();
      check(seen_hreadyout === 1'b1, "slave took a transfer while hready was low");
    end
    bus_idle();
    hwdata = 32'h5555_5555;
    fabric_step();
    hready_block = 1'b0;
    wait_fabric(2);
    expect_word(W_START_ADDRESS, 32'h4444_4444, '1, "W_START after a transfer with hready low");

    // Write and read back the code RAMs while the correlators read them
    note("code RAMs while the correlators run");
    for (int link = 0; link < LINKS; link++) begin
      write_word(link_address(link, CODE_LENGTH), 32'd8192);
      write_word(link_address(link, CODE_RATE), 32'h000A_0000 + 32'(link) * 32'h1357);
      write_word(link_address(link, CARRIER_RATE), 32'h1234_5678 * 32'(link + 1));
    end
    background_on = 1'b1;
    fork
      background_stream();
    join_none
    longer_transfers = 0;
    for (int word = 0; word < 1024; word++)
      write_word(code_address(word / CODE_WORDS, word % CODE_WORDS), 32'h9E37_79B9 * 32'(word + 1));
    for (int word = 0; word < 1024; word++) begin
      read_word(code_address(word / CODE_WORDS, word % CODE_WORDS), data);
      if (data != 32'h9E37_79B9 * 32'(word + 1))
        fail($sformatf("code word %0d of link %0d reads 0x%08h, written 0x%08h", word % CODE_WORDS,
                       word / CODE_WORDS, data, 32'h9E37_79B9 * 32'(word + 1)));
    end
    checks++;
    note($sformatf("%0d of 2048 code RAM transfers waited longer than the shortest (%0d waits)",
                   longer_transfers, minimum_waits));
    background_on = 1'b0;
    wait_core(2 * SAMPLE_PERIOD);

    // Write phases with the correlators stopped, then while they take
    note("phase writes");
    for (int link = 0; link < LINKS; link++) begin
      write_word(link_address(link, CODE_PHASE), 32'h0123_4567 + 32'(link));
      write_word(link_address(link, CARRIER_PHASE), 32'h89AB_CDEF - 32'(link));
    end
    drive_epoch(core_edge + 2);
    wait_core(3);
    for (int link = 0; link < LINKS; link++) begin
      expect_word(link_address(link, CODE_PHASE), 32'h0123_4567 + 32'(link), '1, "CODE_PHASE");
      expect_word(link_address(link, EPOCH_CODE_PHASE), 32'h0123_4567 + 32'(link), '1, "EPOCH_CODE_PHASE");
      expect_word(link_address(link, EPOCH_CARRIER_PHASE), 32'h89AB_CDEF - 32'(link), '1, "EPOCH_CARRIER_PHASE");
    end
    write_word(link_address(1, CODE_RATE), 32'h0008_0000);
    background_on = 1'b1;
    fork
      background_stream();
    join_none
    exact_writes = 0;
    for (int trial = 0; trial < 16; trial++) begin
      wait_core(int'($urandom_range(0, SAMPLE_PERIOD - 1)));
      phase = 32'h0100_0000 * 32'(trial) + 32'h0004_0000;
      ahb_transfer(1'b1, link_address(1, CODE_PHASE), phase, 3'd2, 1'b0, result);
      check(result.response == RESPONSE_OKAY, "CODE_PHASE write failed");
      epoch_at = core_edge + 2 * SAMPLE_PERIOD + 5;
      drive_epoch(epoch_at);
      wait_core(3);
      read_word(link_address(1, EPOCH_CODE_PHASE), data);

      // Count the takes from edge 16 of the write up to the epoch, which advance the
      // written phase. A take up to edge 15 loses its advance to the write.
      landing = request_edge(result, 1'b1, exact) + 15;
      if (exact)
        exact_writes++;
      low_takes = 0;
      high_takes = 0;
      for (int index = (background_count > 256 ? background_count - 256 : 0); index < background_count; index++) begin
        if (background_edge[index % 256] + 50 > epoch_at + 1)
          continue;
        if (background_edge[index % 256] + 50 >= landing)
          low_takes++;
        if (background_edge[index % 256] + 50 >= landing - (exact ? 0 : 1))
          high_takes++;
      end
      found = 1'b0;
      for (int takes = low_takes; takes <= high_takes; takes++)
        if (data == code_phase_after(phase, 32'h0008_0000, 8192, takes))
          found = 1'b1;
      check(found, $sformatf("EPOCH_CODE_PHASE 0x%08h after writing 0x%08h, expected %0d to %0d takes from edge %0d",
                             data, phase, low_takes, high_takes, landing));
    end
    note($sformatf("CODE_PHASE writes: %0d of 16 epoch copies checked to the take, counting the takes from edge 16 of each write",
                   exact_writes));
    background_on = 1'b0;
    wait_core(2 * SAMPLE_PERIOD);

    // Write CODE_LENGTH in each cycle around a take
    note("length writes near a take");
    for (int link = 0; link < LINKS; link++)
      write_word(link_address(link, CODE_RATE), 32'h0008_0000);
    for (int link = 0; link < LINKS; link++) begin
      for (int index = 0; index < 3; index++)
        zones[index] = 0;
      for (int offset = 6; offset <= 50; offset++) begin
        length_trial(link, offset, zone);
        zones[zone]++;
      end
      note($sformatf("link %0d: %0d takes kept the old length, %0d took the new one, %0d could take either",
                     link, zones[0], zones[2], zones[1]));
      check(zones[0] > 0 && zones[2] > 0, $sformatf("link %0d: no take fell where the length is known", link));
    end

    // Take the chips at both ends of the code, with weight 1 on tap 0
    note("code chips at the ends of the code");
    write_word(W_START_ADDRESS, W_START_RESET);
    write_word(W_START_TAP_ADDRESS, 32'h0);
    write_word(CTRL_ADDRESS, CTRL_RESET | 32'h100);
    wait_init_done();
    write_word(link_address(1, CARRIER_RATE), 32'h0);
    write_word(link_address(1, CARRIER_PHASE), 32'h0);
    chip_trial(1, 8192, 32'hFFF8_0000, 32'h0000_0000, 8191, 0, 0, 8191);
    chip_trial(1, 8192, 32'h0008_0000, 32'hFFFC_0000, 0, 0, 8191, 8191);
    chip_trial(1, 37, 32'h0120_0000, 32'h0000_0000, 36, 0, 0, 36);
    chip_trial(1, 37, 32'h0120_0000, 32'h0004_0000, 0, 1, 0, 0);
    chip_trial(1, 37, 32'h0008_0000, 32'h0124_0000, 0, 0, 36, 36);
    chip_trial(1, 37, 32'h0008_0000, 32'h0120_0000, 35, 36, 36, 35);
    chip_trial(1, 1, 32'h0004_0000, 32'h0000_0000, 0, 0, 0, 0);
    chip_trial(1, 1, 32'h0004_0000, 32'h0004_0000, 0, 0, 0, 0);

    // Restart with a new start weight
    note("restart");
    write_word(W_START_ADDRESS, 32'h0123_4567);
    write_word(W_START_TAP_ADDRESS, 32'd20);
    write_word(CTRL_ADDRESS, CTRL_RESET | 32'h100);
    expect_word(STATUS_ADDRESS, 32'h0, 32'h1, "STATUS.init_done during a restart");
    expect_word(CTRL_ADDRESS, CTRL_RESET, '1, "CTRL after a restart");
    wait_init_done();
    check_start_weights(32'h0123_4567, 20);

    first_updates();
  endtask

  // Sum the wiped-off beams with weight 1 on tap 1 and carrier phase 0
  function automatic logic [63:0] wiped_sum(logic [111:0] samples [64], bit taken [64], int count);
    longint sum_i;
    longint sum_q;
    longint y_i;
    longint y_q;
    logic [111:0] previous;
    sum_i = 0;
    sum_q = 0;
    previous = '0;
    for (int index = 0; index < count; index++) begin
      if (!taken[index])
        continue;
      y_i = 64 * longint'($signed(previous[7:0]));
      y_q = 64 * longint'($signed(previous[15:8]));
      sum_i += 2 * y_i + y_q;
      sum_q += 2 * y_q - y_i;
      previous = samples[index];
    end
    return {32'(sum_q), 32'(sum_i)};
  endfunction

  task automatic test_overrun();
    int gaps [40];
    logic [111:0] samples [64];
    bit taken [64];
    longint edges [64];
    longint last_taken;
    int count;
    int accepted;
    int dropped;
    logic [63:0] sums;
    logic [31:0] data;
    logic [31:0] state;
    longint start;

    power_on(1'b0);

    // Put the start weight on tap 1, so a beam shows the previous accepted sample
    write_word(W_START_TAP_ADDRESS, 32'd1);
    write_word(CTRL_ADDRESS, CTRL_RESET | 32'h100);
    wait_init_done();

    // Plan the gaps and apply the acceptance rule
    gaps = '{0, 48, 47, 1, 48, 1, 47, 96, 20, 30, 48, 49, 46, 2, 48, 47, 47, 48, 1, 1,
             1, 45, 48, 60, 10, 38, 48, 48, 24, 24, 48, 47, 2, 48, 100, 47, 1, 48, 48, 48};
    count = 40;
    accepted = 0;
    dropped = 0;
    state = 32'h1357_9BDF;
    start = core_edge + 3000;
    last_taken = -1000;
    for (int index = 0; index < count; index++) begin
      edges[index] = (index == 0) ? start : edges[index - 1] + gaps[index];
      samples[index] = random_sample(state);
      taken[index] = (edges[index] - last_taken >= SAMPLE_PERIOD);
      if (taken[index]) begin
        accepted++;
        last_taken = edges[index];
      end else begin
        dropped++;
      end
    end
    note($sformatf("%0d samples planned, %0d to be accepted and %0d dropped", count, accepted, dropped));

    // Wrap the code on the last accepted sample, so one dump holds every product
    for (int link = 0; link < LINKS; link++) begin
      for (int word = 248; word < 256; word++)
        write_word(code_address(link, word), 32'h0);
      write_word(code_address(link, 0), 32'h0);
      write_word(link_address(link, CODE_RATE), 32'h0008_0000);
      write_word(link_address(link, CODE_PHASE), 32'(8192 - accepted) << 19);
    end
    for (int index = 0; index < count; index++)
      drive_sample(edges[index], samples[index]);
    wait_core(100);
    expect_word(OVERRUN_COUNT_ADDRESS, 32'(dropped), '1, "OVERRUN_COUNT");
    expect_word(STATUS_ADDRESS, 32'h3, 32'hFFFF_FFFF, "STATUS after early samples");
    drive_epoch(core_edge + 2);
    wait_core(3);
    sums = wiped_sum(samples, taken, count);
    for (int link = 0; link < LINKS; link++) begin
      expect_word(link_address(link, EPOCH_CODE_PHASE), 32'h0, '1,
                  $sformatf("link %0d code phase after %0d accepted samples", link, accepted));
      expect_word(link_address(link, DUMP_COUNT), 32'h1, '1, $sformatf("link %0d DUMP_COUNT", link));
      for (int part = 0; part < 6; part++)
        expect_word(link_address(link, DUMP_EI + 16'(4 * part)), part % 2 ? sums[63:32] : sums[31:0], '1,
                    $sformatf("link %0d dump part %0d over the accepted samples", link, part));
    end

    // Clear overrun while samples are dropped in every cycle, including the cycle of the clear
    note("overrun set while firmware clears it");
    write_word(STATUS_ADDRESS, 32'h2);
    expect_word(STATUS_ADDRESS, 32'h0, 32'h2, "STATUS.overrun after clearing");
    read_word(OVERRUN_COUNT_ADDRESS, data);
    wait_core(1);
    core_settle();
    sample_valid = 1'b1;
    start = core_edge + 1;
    write_word(STATUS_ADDRESS, 32'h2);
    expect_word(STATUS_ADDRESS, 32'h2, 32'h2, "STATUS.overrun cleared while samples are dropped");
    wait_core_edge(start + 399);
    core_settle();
    sample_valid = 1'b0;
    wait_core(2);
    expect_word(OVERRUN_COUNT_ADDRESS, data + 400 - 9, '1, "OVERRUN_COUNT after 400 cycles of sample_valid");

    // Saturate OVERRUN_COUNT
    note("saturating OVERRUN_COUNT");
    wait_core(SAMPLE_PERIOD);
    core_settle();
    sample_valid = 1'b1;
    wait_core(68000);
    core_settle();
    sample_valid = 1'b0;
    wait_core(2);
    expect_word(OVERRUN_COUNT_ADDRESS, 32'hFFFF, '1, "OVERRUN_COUNT after 68,000 cycles of sample_valid");

    // Ignore samples in a core reset, accept the first one after it
    note("samples during a core reset");
    wait_core(SAMPLE_PERIOD);
    fork
      pulse_core_reset();
      begin
        wait_core(1);
        core_settle();
        sample_valid = 1'b1;
        wait_core(8);
        core_settle();
        sample_valid = 1'b0;
      end
    join
    start = core_release_edge + 10;
    drive_sample(start, '0);
    drive_sample(start + SAMPLE_PERIOD - 1, '0);
    drive_sample(start + SAMPLE_PERIOD, '0);
    wait_ready(40);
    expect_word(OVERRUN_COUNT_ADDRESS, 32'h1, '1, "OVERRUN_COUNT after samples around a core reset");
    expect_word(STATUS_ADDRESS, 32'h2, 32'h2, "STATUS.overrun after samples around a core reset");
  endtask

  // Overrun interrupt, IRQ_STATUS and IRQ_ENABLE bit 8
  //
  // A dropped sample sets STATUS.overrun and IRQ_STATUS bit 8 at its edge 1, the edge
  // after sample_valid is sampled, and a write reaches a global register at edge 5 of
  // the transfer. The sweep that clears STATUS.overrun holds the bench to both edges.
  localparam int DROP_SET_EDGE = 1;
  localparam int REGISTER_EDGE = 5;
  logic [31:0] expected_status = '0;
  logic [31:0] expected_count = '0;
  logic [31:0] expected_pending = '0;
  logic [31:0] expected_enable = '0;
  longint last_accepted = -1000;
  int irq_rises = 0;
  real irq_rise_time = 0.0;
  int same_cycle_trials = 0;

  // Count the rises of irq
  always @(posedge irq) begin
    irq_rises++;
    irq_rise_time = now_ps();
  end

  // Read the four registers that a drop or a clear can change
  task automatic check_overrun_state(string step);
    expect_word(STATUS_ADDRESS, expected_status, '1, {"STATUS ", step});
    expect_word(OVERRUN_COUNT_ADDRESS, expected_count, '1, {"OVERRUN_COUNT ", step});
    expect_word(IRQ_STATUS_ADDRESS, expected_pending, '1, {"IRQ_STATUS ", step});
    expect_word(IRQ_ENABLE_ADDRESS, expected_enable, '1, {"IRQ_ENABLE ", step});
  endtask

  function automatic void count_drop();
    if (expected_count != 32'hFFFF)
      expected_count++;
    expected_status |= 32'h2;
    expected_pending |= IRQ_OVERRUN;
  endfunction

  // Accept a sample, then drop one a given number of cycles later
  task automatic drop_sample(int gap, output longint dropped);
    longint accepted;
    accepted = core_edge + 2;
    if (accepted < last_accepted + SAMPLE_PERIOD)
      accepted = last_accepted + SAMPLE_PERIOD;
    drive_sample(accepted, '0);
    last_accepted = accepted;
    dropped = accepted + gap;
    drive_sample(dropped, '0);
    count_drop();
  endtask

  function automatic bit irq_quiet(int rises);
    return irq_rises == rises && irq === 1'b0;
  endfunction

  // Count the fabric_clk edges after one time, up to and including another
  function automatic int fabric_edges_between(real from_ps, real to_ps);
    return int'($floor((to_ps + 0.5 - fabric_start_ps) / fabric_period_ps()))
         - int'($floor((from_ps + 0.5 - fabric_start_ps) / fabric_period_ps()));
  endfunction

  // Time irq from the core edge at which a drop sets bit 8, the bit enabled. The level
  // is registered at the next core edge, then passes two stages and a register on
  // fabric_clk, so irq rises 2 to 3 fabric cycles after that edge.
  task automatic irq_delay_trial(int shift, inout real shortest, inout real longest);
    longint dropped;
    real set_time;
    real delay;
    real after_level;
    int rises;
    int edges;

    rises = irq_rises;
    drop_sample(8 + shift, dropped);
    wait_fabric(5);
    set_time = core_edge_time(dropped + DROP_SET_EDGE);
    check(irq_rises == rises + 1 && irq === 1'b1,
          $sformatf("irq delay: irq rose %0d times after a drop with IRQ_ENABLE bit 8 set, and is %b", irq_rises - rises,
                    irq));
    if (irq_rises == rises + 1) begin
      delay = (irq_rise_time - set_time) / fabric_period_ps();
      after_level = (irq_rise_time - set_time - core_period_ps()) / fabric_period_ps();
      edges = fabric_edges_between(set_time, irq_rise_time);
      check(after_level > 1.999 && after_level < 3.001,
            $sformatf("irq delay: irq rose %0.2f fabric cycles after the level, %0.2f after IRQ_STATUS bit 8 set at core edge %0d",
                      after_level, delay, dropped + DROP_SET_EDGE));
      note($sformatf("irq delay: bit 8 set at core edge %0d, irq high at fabric edge %0d after it, %0.2f fabric cycles later (%0.2f after the level)",
                     dropped + DROP_SET_EDGE, edges, delay, after_level));
      if (delay < shortest)
        shortest = delay;
      if (delay > longest)
        longest = delay;
    end
    write_word(IRQ_STATUS_ADDRESS, IRQ_OVERRUN);
    expected_pending &= ~IRQ_OVERRUN;
    wait_irq(1'b0, 6, "after clearing IRQ_STATUS bit 8");
  endtask

  // Clear STATUS.overrun or IRQ_STATUS bit 8 near a dropped sample, which sets both
  task automatic drop_clear_meeting(bit interrupt, int offset);
    transfer_t result;
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] data;
    longint dropped;
    longint set_edge;
    longint landing;
    bit exact;
    bit still_set;
    string meeting;
    string name;

    address = interrupt ? IRQ_STATUS_ADDRESS : STATUS_ADDRESS;
    mask = interrupt ? IRQ_OVERRUN : 32'h2;
    name = interrupt ? "IRQ_STATUS" : "STATUS";
    meeting = {"drop meets ", interrupt ? "an " : "a ", name, " clear"};

    // Move the drop against the fabric clock too, so that every edge of the write is met
    dropped = core_edge + 70 + (offset + 3) % 3;
    set_edge = dropped + DROP_SET_EDGE;
    fork
      begin
        drive_sample(dropped - 20, '0);
        drive_sample(dropped, '0);
      end
      begin
        wait_core_edge(dropped - offset);
        ahb_transfer(1'b1, address, mask, 3'd2, 1'b0, result);
      end
    join
    last_accepted = dropped - 20;
    check(result.response == RESPONSE_OKAY, $sformatf("%0s: the clear ended %0s", meeting,
                                                      response_name(result.response)));
    read_word(address, data);
    still_set = ((data & mask) != 0);
    judge_order(meeting, set_edge, result, 1'b1, REGISTER_EDGE - 1, !still_set, still_set,
                $sformatf("bit set at core edge %0d, transfer %0d to %0d, %0s 0x%08h", set_edge, result.taken_edge,
                          result.end_edge, name, data));

    // Name the edges when the clear lands in the cycle that the drop sets the bit
    landing = request_edge(result, 1'b1, exact) + REGISTER_EDGE - 1;
    if (exact && set_edge == landing) begin
      same_cycle_trials++;
      note($sformatf("%0s in one cycle: sample_valid sampled at core edge %0d (edge %0d of the write), the bit set and the clear landing at core edge %0d (edge %0d), the bit reads %0d",
                     meeting, dropped, REGISTER_EDGE - DROP_SET_EDGE, landing, REGISTER_EDGE, still_set));
    end

    // Carry the outcome into the expected state, and check the other bits
    count_drop();
    if (!still_set && interrupt)
      expected_pending &= ~IRQ_OVERRUN;
    if (!still_set && !interrupt)
      expected_status &= ~32'h2;
    check_overrun_state({"in ", meeting});
  endtask

  // Tell release 1.2 from 1.1 as firmware does
  task automatic revision_probe(output bit overrun_irq, output logic [31:0] enables);
    logic [31:0] data;
    write_word(IRQ_STATUS_ADDRESS, IRQ_OVERRUN);
    read_word(IRQ_ENABLE_ADDRESS, enables);
    write_word(IRQ_ENABLE_ADDRESS, enables | IRQ_OVERRUN);
    read_word(IRQ_ENABLE_ADDRESS, data);
    write_word(IRQ_ENABLE_ADDRESS, enables);
    overrun_irq = data[8];
  endtask

  task automatic test_overrun_irq();
    longint dropped;
    int rises;
    bit overrun_irq;
    logic [31:0] enables;
    real shortest;
    real longest;

    power_on(1'b0);
    wait_init_done();

    // Check the reset values
    note("reset values");
    expected_status = 32'h1;
    expected_count = 32'h0;
    expected_pending = 32'h0;
    expected_enable = 32'h0;
    check_overrun_state("after reset");
    check(irq === 1'b0, "irq high after reset");

    // Leave a dump of link 0 pending with its interrupt disabled and the others enabled
    note("dump pending, the other interrupts enabled");
    write_word(link_address(0, CODE_LENGTH), 32'd1);
    write_word(link_address(0, CODE_RATE), 32'h0008_0000);
    last_accepted = core_edge + 2;
    drive_sample(last_accepted, '0);
    wait_core(SAMPLE_PERIOD + 12);
    write_word(link_address(0, CODE_RATE), 32'h0);
    write_word(IRQ_ENABLE_ADDRESS, 32'hFE);
    expected_pending = 32'h01;
    expected_enable = 32'hFE;
    check_overrun_state("with a dump pending");
    rises = irq_rises;

    // Set bit 8 by a dropped sample, its interrupt disabled
    note("set by a dropped sample");
    drop_sample(10, dropped);
    check_overrun_state("after a dropped sample");

    // Enable bit 8, then disable it again
    note("enable mask");
    check(irq_quiet(rises), "enable mask: irq rose with IRQ_STATUS bit 8 set and IRQ_ENABLE bit 8 clear");
    write_word(IRQ_ENABLE_ADDRESS, 32'h1FE);
    expected_enable = 32'h1FE;
    wait_irq(1'b1, 6, "after enabling the overrun interrupt");
    expect_word(IRQ_ENABLE_ADDRESS, expected_enable, '1, "IRQ_ENABLE with bit 8 set");
    write_word(IRQ_ENABLE_ADDRESS, 32'hFE);
    expected_enable = 32'hFE;
    wait_irq(1'b0, 6, "after disabling the overrun interrupt");
    rises = irq_rises;

    // Clear STATUS.overrun, write 0 and the low bits to IRQ_STATUS, then clear bit 8
    note("clear by writing 1");
    write_word(STATUS_ADDRESS, 32'h2);
    expected_status = 32'h1;
    check_overrun_state("after clearing STATUS.overrun");
    write_word(IRQ_STATUS_ADDRESS, 32'h0);
    expect_word(IRQ_STATUS_ADDRESS, expected_pending, '1, "IRQ_STATUS after writing 0");
    write_word(IRQ_STATUS_ADDRESS, 32'hFE);
    expect_word(IRQ_STATUS_ADDRESS, expected_pending, '1, "IRQ_STATUS after writing 1 to bits 7 to 1");
    write_word(IRQ_STATUS_ADDRESS, IRQ_OVERRUN);
    expected_pending = 32'h01;
    check_overrun_state("after writing 1 to IRQ_STATUS bit 8");

    // Enable bit 8 alone, then with the others, while it is clear
    note("enable alone");
    write_word(IRQ_ENABLE_ADDRESS, IRQ_OVERRUN);
    expect_word(IRQ_ENABLE_ADDRESS, IRQ_OVERRUN, '1, "IRQ_ENABLE with bit 8 alone");
    wait_fabric(6);
    check(irq_quiet(rises), "enable alone: irq rose with IRQ_ENABLE 0x100 and IRQ_STATUS bit 8 clear");
    write_word(IRQ_ENABLE_ADDRESS, 32'h1FE);
    expected_enable = 32'h1FE;
    wait_fabric(6);
    check(irq_quiet(rises), "enable alone: irq rose with IRQ_ENABLE 0x1FE and IRQ_STATUS 0x001");
    check_overrun_state("with bit 8 enabled and clear");

    // Time irq after drops at several phases of the two clocks
    note("irq delay");
    shortest = 10.0;
    longest = 0.0;
    for (int shift = 0; shift < 6; shift++)
      irq_delay_trial(shift, shortest, longest);
    note($sformatf("irq delay: %0.2f to %0.2f fabric cycles after IRQ_STATUS bit 8 sets", shortest, longest));
    check_overrun_state("after the delay trials");

    // Move a drop across a clear of STATUS.overrun, then of IRQ_STATUS bit 8
    note("drop meets a clear");
    write_word(IRQ_ENABLE_ADDRESS, 32'hFE);
    expected_enable = 32'hFE;
    rises = irq_rises;
    same_cycle_trials = 0;
    for (int offset = -2; offset <= 32; offset++)
      drop_clear_meeting(1'b0, offset);
    check(same_cycle_trials > 0, "drop meets a STATUS clear: no clear landed in the cycle of a drop");
    close_meeting("drop meets a STATUS clear");
    same_cycle_trials = 0;
    for (int offset = -2; offset <= 32; offset++)
      drop_clear_meeting(1'b1, offset);
    check(same_cycle_trials > 0, "drop meets an IRQ_STATUS clear: no clear landed in the cycle of a drop");
    close_meeting("drop meets an IRQ_STATUS clear");
    check(irq_quiet(rises), "drop meets a clear: irq rose with IRQ_ENABLE bit 8 clear");

    // Probe the revision with bit 8 set and disabled, then clear and enabled
    note("revision probe");
    drop_sample(10, dropped);
    rises = irq_rises;
    revision_probe(overrun_irq, enables);
    expected_pending &= ~IRQ_OVERRUN;
    note($sformatf("revision probe: IRQ_ENABLE bit 8 reads %0d, enables 0x%03h written back", overrun_irq, enables));
    check(overrun_irq, "revision probe: IRQ_ENABLE bit 8 reads 0, as on release 1.1");
    check_overrun_state("after the revision probe");
    check(irq_quiet(rises), "revision probe: irq rose with the other enabled bits clear");
    write_word(IRQ_ENABLE_ADDRESS, 32'h1FE);
    expected_enable = 32'h1FE;
    revision_probe(overrun_irq, enables);
    note($sformatf("revision probe with bit 8 enabled: IRQ_ENABLE bit 8 reads %0d, enables 0x%03h written back",
                   overrun_irq, enables));
    check(overrun_irq, "revision probe with bit 8 enabled: IRQ_ENABLE bit 8 reads 0");
    check_overrun_state("after the revision probe with bit 8 enabled");
    check(irq_quiet(rises), "revision probe with bit 8 enabled: irq rose with the other enabled bits clear");

    // Drop samples until OVERRUN_COUNT saturates, then once more after clearing bit 8
    note("saturated OVERRUN_COUNT");
    wait_core(SAMPLE_PERIOD);
    core_settle();
    sample_valid = 1'b1;
    wait_core(68000);
    core_settle();
    sample_valid = 1'b0;
    last_accepted = core_edge;
    expected_count = 32'hFFFF;
    expected_status |= 32'h2;
    expected_pending |= IRQ_OVERRUN;
    check_overrun_state("after 68,000 cycles of sample_valid");
    write_word(IRQ_STATUS_ADDRESS, IRQ_OVERRUN);
    expected_pending &= ~IRQ_OVERRUN;
    expect_word(IRQ_STATUS_ADDRESS, expected_pending, '1, "IRQ_STATUS after clearing bit 8 at a saturated count");
    drop_sample(10, dropped);
    check_overrun_state("after a drop at a saturated count");

    // Reset the core with bit 8 set and enabled
    note("core reset");
    wait_irq(1'b1, 6, "before the core reset");
    pulse_core_reset();
    wait_ready(40, IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS in the first access after a core reset");
    last_accepted = -1000;
    check(irq === 1'b0, "irq high after a core reset");
    wait_init_done();
    expected_status = 32'h1;
    expected_count = 32'h0;
    expected_pending = 32'h0;
    expected_enable = 32'h0;
    check_overrun_state("after a core reset");
  endtask

  task automatic test_mbist();
    transfer_t result;
    longint start;

    power_on(1'b1);
    start = core_release_edge;
    $display("FIGURE bist_start_ns %0d", longint'($realtime));
    check(mbist_done === 1'b0, "mbist_done high as the BIST starts");
    note("memory BIST running");

    // Acknowledge the RAM windows without touching the RAMs
    ahb_transfer(1'b1, code_address(1, 17), 32'h1234_5678, 3'd2, 1'b0, result);
    check(result.response == RESPONSE_OKAY, {"code RAM write in mbist mode ended ", response_name(result.response)});
    ahb_transfer(1'b0, weight_address(2, 5), 32'h0, 3'd2, 1'b0, result);
    check(result.response == RESPONSE_OKAY, {"weight read in mbist mode ended ", response_name(result.response)});
    while (mbist_done !== 1'b1 && core_edge < start + 400000)
      @(posedge core_clk);
    check(mbist_done === 1'b1, "mbist_done never rose");
    $display("FIGURE bist_end_ns %0d", longint'($realtime));
    check(mbist_fail === 1'b0, "mbist_fail high");
    note($sformatf("BIST done after %0d cycles", core_edge - start));

    // A shorter run skips accesses of the march
    check(core_edge - start >= BIST_MIN_CYCLES && core_edge - start <= BIST_MAX_CYCLES,
          $sformatf("BIST done after %0d cycles, March C- on every group takes %0d to %0d", core_edge - start,
                    BIST_MIN_CYCLES, BIST_MAX_CYCLES));
    expect_word(MBIST_STATUS_ADDRESS, 32'h1, '1, "MBIST_STATUS");
    wait_core(200);
    check(mbist_done === 1'b1 && mbist_fail === 1'b0, "BIST outputs changed after the end");

    // Return to func through both resets
    note("back to func mode");
    mode_change(1'b0);
    check(mbist_done === 1'b0 && mbist_fail === 1'b0, "BIST outputs high in func mode");
    expect_word(MBIST_STATUS_ADDRESS, 32'h0, '1, "MBIST_STATUS in func mode");
    wait_init_done();
    check_start_weights(W_START_RESET, 0);
    run_case("startup", 1'b0, 0);
  endtask

  task automatic test_update_reset();
    logic [31:0] data;
    int wrong;

    power_on(1'b0);
    run_case("workload", 1'b0, 24);

    // Stop the stream, so that the restarted one begins on a cleared tap line
    stream_stop = 1'b1;
    wait (!stream_running);
    stream_stop = 1'b0;
    read_word(link_address(1, UPDATE_COUNT), data);
    note($sformatf("core reset %0d cycles after the snapshot of link 1, UPDATE_COUNT %0d",
                   core_edge - edge_of(24), data));
    wait_ps(1234.0);
    pulse_core_reset();
    wait_ready(40);
    expect_word(CTRL_ADDRESS, CTRL_RESET, '1, "CTRL after the core reset");
    expect_word(P_INIT_ADDRESS, P_INIT_RESET, '1, "P_INIT after the core reset");
    wait_init_done();
    check_start_weights(W_START_RESET, 0);

    // Read back the codes kept through the core reset
    note("code RAMs after the core reset");
    wrong = 0;
    for (int word = 0; word < 1024; word++) begin
      read_word(code_address(word / CODE_WORDS, word % CODE_WORDS), data);
      if (data != code_words[word])
        wrong++;
    end
    check(wrong == 0, $sformatf("%0d code words changed through the core reset", wrong));
    run_case("startup", 1'b0, 0);
  endtask
  // Track code words and registers through the resets
  localparam int POOL = 8;
  logic [15:0] pool_address [POOL];
  logic [31:0] pool_value [POOL];
  logic [31:0] pool_other [POOL];
  bit pool_either [POOL];
  logic [15:0] register_address [2] = '{W_START_ADDRESS, P_INIT_ADDRESS};
  logic [31:0] register_reset [2] = '{W_START_RESET, P_INIT_RESET};
  logic [31:0] register_mask [2] = '{32'hFFFF_FFFF, 32'h00FF_FFFF};
  logic [31:0] register_value [2];
  logic [31:0] register_other [2];
  bit register_either [2];
  logic [31:0] background_ctrl = 32'h0006_00F1;
  logic [31:0] background_enable = 32'h0000_0101;
  int trials = 0;
  int okay_after_reset = 0;
  int error_after_reset = 0;
  int probe_okay [7] = '{default: 0};
  int probe_error [7] = '{default: 0};
  real transfer_span = 0.0;

  task automatic verify_pool(int index, string when);
    logic [31:0] data;
    read_word(pool_address[index], data);
    check(data == pool_value[index] || (pool_either[index] && data == pool_other[index]),
          $sformatf("code word 0x%04h reads 0x%08h %0s, expected 0x%08h%0s", pool_address[index], data, when,
                    pool_value[index], pool_either[index] ? $sformatf(" or 0x%08h", pool_other[index]) : ""));
    pool_value[index] = data;
    pool_either[index] = 1'b0;
  endtask

  task automatic verify_register(int index, string when);
    logic [31:0] data;
    read_word(register_address[index], data);
    check(data == register_value[index] || (register_either[index] && data == register_other[index]),
          $sformatf("register 0x%04h reads 0x%08h %0s, expected 0x%08h%0s", register_address[index], data, when,
                    register_value[index],
                    register_either[index] ? $sformatf(" or 0x%08h", register_other[index]) : ""));
    register_value[index] = data;
    register_either[index] = 1'b0;
  endtask

  // Check that the stream dropped its early sample, and that IRQ_STATUS bit 8 is set and
  // enabled for the next reset
  task automatic check_overrun_mark(int served, string when);
    for (int cycle = 0; cycle < 2 * SAMPLE_PERIOD && background_drops == served; cycle++)
      wait_core(1);
    check(background_drops > served, {"the stream sent no early sample ", when});
    expect_word(IRQ_STATUS_ADDRESS, IRQ_OVERRUN, IRQ_OVERRUN, {"IRQ_STATUS bit 8 after a dropped sample ", when});
    expect_word(IRQ_ENABLE_ADDRESS, background_enable, '1, {"IRQ_ENABLE ", when});
  endtask

  // Set up registers and correlator activity that a core reset clears
  task automatic background_setup();
    int served;
    served = background_drops;
    background_drop = background_on;
    write_word(CTRL_ADDRESS, background_ctrl);
    write_word(link_address(0, CODE_LENGTH), 32'd4);
    write_word(link_address(0, CODE_RATE), 32'h0008_0000);
    write_word(link_address(2, CODE_RATE), 32'h0009_1234);
    write_word(IRQ_ENABLE_ADDRESS, background_enable);
    for (int index = 0; index < 2; index++) begin
      register_value[index] = $urandom() & register_mask[index];
      register_either[index] = 1'b0;
      write_word(register_address[index], register_value[index]);
    end
    cycle_tracked = 1'b0;
    check_cycle();
    if (background_on)
      check_overrun_mark(served, "in the setup after a core reset");
  endtask

  task automatic reset_pulse(int kind);
    case (kind)
      0: pulse_core_reset();
      1: pulse_fabric_reset();
      default: pulse_both_resets();
    endcase
  endtask

  function automatic string kind_name(int kind);
    case (kind)
      0: return "core reset";
      1: return "fabric reset";
      default: return "both resets";
    endcase
  endfunction

  // Recover from a reset and check the core state it leaves
  // Time the recovery from the release, or from the end of a transfer that was taken
  // after the release and still held the bus
  task automatic recover(int kind, string what, real busy_until = 0.0);
    real released;
    logic [31:0] data;
    logic [15:0] first;
    logic [15:0] second;
    released = (kind == 1) ? fabric_release_time : core_release_time;
    if (kind == 2 && fabric_release_time > released)
      released = fabric_release_time;
    if (busy_until > released)
      released = busy_until;

    // Read IRQ_STATUS or IRQ_ENABLE, in turn, in the first access after a core reset
    first = (trials % 2) ? IRQ_ENABLE_ADDRESS : IRQ_STATUS_ADDRESS;
    second = (trials % 2) ? IRQ_STATUS_ADDRESS : IRQ_ENABLE_ADDRESS;
    if (kind == 1)
      wait_ready(30);
    else
      wait_ready(30, first, 32'h0, $sformatf("%0s in the first access after a %0s, %0s",
                                             (trials % 2) ? "IRQ_ENABLE" : "IRQ_STATUS", kind_name(kind), what));
    check(now_ps() - released < 24.0 * fabric_period_ps(),
          $sformatf("no OKAY until %0.1f ns after the %0s ended (%0s)", (now_ps() - released) / 1000.0,
                    kind_name(kind), what));
    if (kind == 1) begin
      expect_word(CTRL_ADDRESS, background_ctrl, '1, {"CTRL after a fabric reset, ", what});
      check_cycle();
      wait_irq(1'b1, 8, {"again after a fabric reset, ", what});
      expect_word(IRQ_STATUS_ADDRESS, IRQ_OVERRUN, IRQ_OVERRUN, {"IRQ_STATUS bit 8 after a fabric reset, ", what});
      expect_word(IRQ_ENABLE_ADDRESS, background_enable, '1, {"IRQ_ENABLE after a fabric reset, ", what});
      return;
    end
    expect_word(second, 32'h0, '1, $sformatf("%0s after a %0s, %0s", (trials % 2) ? "IRQ_STATUS" : "IRQ_ENABLE",
                                             kind_name(kind), what));
    for (int index = 0; index < 2; index++) begin
      register_value[index] = register_reset[index];
      register_either[index] = 1'b0;
      verify_register(index, {"after a ", kind_name(kind), ", ", what});
    end
    read_word(CTRL_ADDRESS, data);
    check(data == CTRL_RESET, $sformatf("CTRL 0x%08h after a %0s, %0s", data, kind_name(kind), what));
    check(irq === 1'b0, {"irq high after a core reset, ", what});
    background_setup();
  endtask

  // Assert a reset a given time after a transfer's address edge, or, for a step of 0 or
  // more, 0.2 ns before or after the core edge that many cycles after it
  task automatic reset_during_transfer(int kind, int operation, int index, int step, bit late, real delay);
    transfer_t result;
    real asserted;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    bit write;
    bit register;
    bit done;
    bit strict;
    string what;

    register = (operation >= 2);
    write = (operation % 2 == 0);
    address = register ? register_address[index % 2] : pool_address[index];
    data = $urandom();
    if (register)
      data &= register_mask[index % 2];
    expected = register ? register_value[index % 2] : pool_value[index];
    trials++;

    fork
      ahb_transfer(write, address, data, 3'd2, 1'b0, result);
      begin
        @(address_presented);
        if (step >= 0)
          delay = core_edge_time(core_edge + 1 + step) + (late ? 200.0 : -200.0) - now_ps();
        else
          delay = step_time + delay - now_ps();
        wait_ps(delay);
        asserted = now_ps();
        reset_pulse(kind);
      end
    join
    what = $sformatf("%0s of 0x%04h, reset %0.2f ns after the address edge", write ? "write" : "read", address,
                     (asserted - result.address_time) / 1000.0);

    check(result.response != RESPONSE_TIMEOUT && result.response != RESPONSE_PROTOCOL,
          $sformatf("%0s: %0s", kind_name(kind), {what, " ended ", response_name(result.response)}));
    done = 1'b0;
    strict = 1'b0;
    if (asserted >= result.end_time) begin

      // Expect an undisturbed transfer
      check(result.response == RESPONSE_OKAY, {kind_name(kind), " after the transfer: ", what, " ended ",
                                                response_name(result.response)});
      done = (result.response == RESPONSE_OKAY);
    end else if (kind == 0) begin

      // Expect ERROR, or OKAY for an acknowledgement already on its way
      check(result.end_time - asserted <= 8.0 * fabric_period_ps(),
            {"transfer not ended soon after a core reset: ", what});
      if (asserted < result.taken_time + 2.0 * core_period_ps())
        check(result.response == RESPONSE_ERROR, {"core reset before the core saw the request: ", what,
                                                  " ended ", response_name(result.response)});
      // A write that the core did before its reset stays done, though it ends with ERROR
      strict = (result.response == RESPONSE_ERROR) && (asserted < result.taken_time + 2.0 * core_period_ps());
      done = (result.response == RESPONSE_OKAY);
      if (result.response == RESPONSE_OKAY) begin
        okay_after_reset++;
        check(result.end_time - asserted <= 4.0 * fabric_period_ps(),
              {"OKAY long after a core reset: ", what});
        if (!write)
          check(result.data == expected, $sformatf("OKAY read after a core reset gave 0x%08h: %0s", result.data, what));
      end else begin
        error_after_reset++;
      end
    end else begin

      // Expect the master in reset to drop the transfer
      check(result.response == RESPONSE_ABORTED, {kind_name(kind), " during the transfer: ", what, " ended ",
                                                  response_name(result.response)});
      strict = (result.taken_time == 0.0);
    end

    // Record what the write may have done
    if (write && !register) begin
      if (done) begin
        pool_value[index] = data;
        pool_either[index] = 1'b0;
      end else if (!strict && data != pool_value[index]) begin
        pool_other[index] = data;
        pool_either[index] = 1'b1;
      end
    end
    if (write && register && kind == 1) begin
      if (done) begin
        register_value[index % 2] = data;
      end else if (!strict && data != register_value[index % 2]) begin
        register_other[index % 2] = data;
        register_either[index % 2] = 1'b1;
      end
    end

    recover(kind, what);
    if (!register)
      verify_pool(index, {"after ", kind_name(kind), ": ", what});
    else if (kind == 1)
      verify_register(index % 2, {"after ", kind_name(kind), ": ", what});
    verify_pool((index + 3) % POOL, {"beside ", what});
  endtask

  // Count the fabric edges after a release up to the edge that ended an address phase
  function automatic int edges_after(real released, real taken);
    return int'($floor((taken - fabric_start_ps) / fabric_period_ps() + 0.5))
         - int'($floor((released - fabric_start_ps) / fabric_period_ps()));
  endfunction

  // Reset an idle bus and write during the reset, or with the address phase ending near
  // a given fabric edge after the fabric (probe 1) or core (probe 2) reset ends. The
  // outcome is judged by the edges that actually passed after each release.
  task automatic reset_with_probe(int kind, int probe, int edge_after, real phase);
    transfer_t result;
    int index;
    int fabric_edges;
    int core_edges;
    logic [31:0] data;
    real released;
    longint last_edge;
    string what;
    bit seen;
    bit refused;
    bit either;

    index = trials % POOL;
    data = ~pool_value[index];
    trials++;
    @(posedge fabric_clk);
    wait_ps(phase);
    fork
      reset_pulse(kind);
      begin
        if (probe == 0) begin
          wait_ps(100.0);
        end else begin

          // Drive the address at the edge before the one that ends its phase
          released = now_ps() + ((probe == 1) ? fabric_reset_length() : core_reset_length());
          last_edge = longint'($floor((released - fabric_start_ps) / fabric_period_ps())) + 1;
          while (fabric_edge < last_edge + edge_after - 2)
            @(posedge fabric_clk);
        end
        ahb_transfer(1'b1, pool_address[index], data, 3'd2, 1'b1, result);
      end
    join

    // Find the expected outcome from the edges after each release
    fabric_edges = (kind == 0) ? 1000 : edges_after(fabric_release_time, result.taken_time);
    core_edges = (kind == 1) ? 1000 : edges_after(core_release_time, result.taken_time);
    what = $sformatf("%0s, write taken at edge %0d after the fabric reset and %0d after the core reset",
                     kind_name(kind), fabric_edges, core_edges);
    seen = (fabric_edges >= 3);
    refused = 1'b0;
    either = 1'b0;
    if (fabric_edges <= 4 || core_edges <= 2)
      refused = 1'b1;
    else if (core_edges <= 4)
      either = 1'b1;

    if (!seen)
      check(result.response == RESPONSE_OKAY && result.waits == 0,
            $sformatf("%0s: ended %0s after %0d wait states, the slave should not see it", what,
                      response_name(result.response), result.waits));
    else if (either)
      check(result.response == RESPONSE_ERROR || (result.response == RESPONSE_OKAY && result.waits > 0),
            {what, ": ended ", response_name(result.response)});
    else if (refused)
      check(result.response == RESPONSE_ERROR, {what, ": ended ", response_name(result.response)});
    else
      check(result.response == RESPONSE_OKAY && result.waits > 0, {what, ": ended ", response_name(result.response)});
    if (seen && result.response == RESPONSE_OKAY && result.waits > 0) begin
      pool_value[index] = data;
      pool_either[index] = 1'b0;
    end
    if (kind != 1 && fabric_edges >= 5 && core_edges >= 0 && core_edges <= 6) begin
      if (result.response == RESPONSE_OKAY)
        probe_okay[core_edges]++;
      else
        probe_error[core_edges]++;
    end
    recover(kind, what, result.end_time);
    verify_pool(index, {"after ", what});
  endtask

  // Measure an undisturbed transfer, to size the sweeps
  task automatic measure_transfer();
    transfer_t result;
    real longest;
    longest = 0.0;
    for (int index = 0; index < 4; index++) begin
      ahb_transfer(1'b1, pool_address[index], pool_value[index], 3'd2, 1'b0, result);
      if (result.end_time - result.address_time > longest)
        longest = result.end_time - result.address_time;
      ahb_transfer(1'b0, register_address[index % 2], 32'h0, 3'd2, 1'b0, result);
      if (result.end_time - result.address_time > longest)
        longest = result.end_time - result.address_time;
    end
    transfer_span = longest;
    note($sformatf("an undisturbed transfer takes up to %0.1f ns", longest / 1000.0));
  endtask

  task automatic reset_setup();
    int served;
    power_on(1'b0);
    for (int index = 0; index < POOL; index++) begin
      pool_address[index] = code_address(index % LINKS, 16 * index + 5);
      pool_value[index] = $urandom();
      pool_either[index] = 1'b0;
      write_word(pool_address[index], pool_value[index]);
    end
    background_setup();
    background_on = 1'b1;
    fork
      background_stream();
    join_none
    served = background_drops;
    background_drop = 1'b1;
    wait_core(6 * SAMPLE_PERIOD);
    wait_irq(1'b1, 4, "after the first dump");
    measure_transfer();
    check_overrun_mark(served, "before the first reset");
  endtask

  task automatic test_resets();
    int steps;

    void'($urandom(11));
    reset_setup();

    // Reset in every core cycle of a transfer, just before or after a core edge
    steps = int'((transfer_span + 2.0 * fabric_period_ps()) / core_period_ps()) + 1;
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%0s in each cycle of a transfer, %0d steps", kind_name(kind), steps));
      for (int operation = 0; operation < 4; operation++)
        for (int step = -1; step < steps; step++)
          reset_during_transfer(kind, operation, (step + 1) % POOL, step, (step + operation) % 2 == 1, 0.0);
    end

    // Write during each reset, and at the first edges after it, at several phases of the fabric clock
    note("writes during and right after the resets");
    for (int kind = 0; kind < 3; kind++)
      for (int phase = 0; phase < 4; phase++) begin
        reset_with_probe(kind, 0, 0, phase * fabric_period_ps() / 4.0 + 137.0);
        for (int edge_after = 1; edge_after <= 6; edge_after++) begin
          if (kind != 0)
            reset_with_probe(kind, 1, edge_after, phase * fabric_period_ps() / 4.0 + 61.0 * edge_after);
          if (kind != 1)
            reset_with_probe(kind, 2, edge_after, phase * fabric_period_ps() / 4.0 + 61.0 * edge_after);
        end
      end

    background_on = 1'b0;
    for (int index = 0; index < POOL; index++)
      verify_pool(index, "at the end");
    note($sformatf("%0d trials, %0d transfers ended OKAY and %0d ERROR after a core reset", trials,
                   okay_after_reset, error_after_reset));
    for (int edge_index = 0; edge_index < 7; edge_index++)
      note($sformatf("writes taken at edge %0d after the core reset: %0d OKAY, %0d ERROR", edge_index,
                     probe_okay[edge_index], probe_error[edge_index]));
  endtask

  task automatic random_transfer();
    int choice;
    int index;
    logic [31:0] data;
    choice = $urandom_range(0, 4);
    index = $urandom_range(0, POOL - 1);
    case (choice)
      0: begin
        pool_value[index] = $urandom();
        pool_either[index] = 1'b0;
        write_word(pool_address[index], pool_value[index]);
      end
      1: verify_pool(index, "in random traffic");
      2: begin
        register_value[index % 2] = $urandom() & register_mask[index % 2];
        register_either[index % 2] = 1'b0;
        write_word(register_address[index % 2], register_value[index % 2]);
      end
      3: verify_register(index % 2, "in random traffic");
      default: expect_word(ID_ADDRESS, ID_VALUE, '1, "ID in random traffic");
    endcase
    wait_fabric($urandom_range(0, 5));
  endtask

  task automatic test_random_resets();
    int seed;
    int kind;
    int probe;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    note($sformatf("seed %0d", seed));
    reset_setup();
    for (int round = 0; round < 80; round++) begin
      repeat ($urandom_range(0, 4))
        random_transfer();
      kind = $urandom_range(0, 2);
      if ($urandom_range(0, 2) != 0) begin
        reset_during_transfer(kind, $urandom_range(0, 3), $urandom_range(0, POOL - 1), -1, 1'b0,
                              real'($urandom_range(0, int'(transfer_span + 2.0 * fabric_period_ps()))));
      end else begin
        probe = (kind == 0) ? 2 * $urandom_range(0, 1) : (kind == 1) ? $urandom_range(0, 1) : $urandom_range(0, 2);
        reset_with_probe(kind, probe, $urandom_range(1, 6), real'($urandom_range(0, int'(fabric_period_ps()))));
      end
      if (round % 20 == 19)
        note($sformatf("%0d rounds", round + 1));
    end
    background_on = 1'b0;
    for (int index = 0; index < POOL; index++)
      verify_pool(index, "at the end");
    note($sformatf("%0d trials, %0d transfers ended OKAY and %0d ERROR after a core reset", trials,
                   okay_after_reset, error_after_reset));
  endtask

  // Meetings of two requests on one register, RAM or state
  localparam logic [111:0] MEETING_SAMPLE = 112'h030A;
  localparam logic [111:0] MEETING_FULL = {7{16'h4040}};
  localparam logic [31:0] MEETING_CARRIER_RATE = 32'h0100_0000;
  localparam logic [31:0] MEETING_OLD_RATE = 32'h0100_0000;
  localparam logic [31:0] MEETING_NEW_RATE = 32'h0001_0000;
  localparam logic [31:0] MEETING_BEAM_SUM = 32'd1472;

  // Last edge of a transfer, counted from its edge 1, at which an event still acts
  // first. A write reaches a phase register at edge 6, and a code phase waits 9 more
  // cycles for its chips. A read takes the register's value at edge 6.
  localparam int CARRIER_PHASE_LAST = 6;
  localparam int CODE_PHASE_LAST = 15;
  localparam int READ_LAST = 5;
  localparam int READ_SLOTS = 20;
  logic [111:0] meeting_word = '0;
  bit meeting_stream_on = 1'b0;
  bit meeting_streaming = 1'b0;
  int meeting_zones [3] = '{default: 0};
  int order_trials = 0;
  int cycle_reads_new = 0;
  int order_last_event = -1000;
  int order_first_transfer = 1000;
  longint meeting_first_edge = 0;

  task automatic meeting_stream();
    longint next;
    next = meeting_first_edge;
    while (meeting_stream_on) begin
      drive_sample(next, meeting_word);
      next = next + SAMPLE_PERIOD;
    end
    meeting_streaming = 1'b0;
  endtask

  task automatic start_meeting_stream(logic [111:0] word);
    meeting_word = word;
    meeting_first_edge = core_edge + 3;
    meeting_stream_on = 1'b1;
    meeting_streaming = 1'b1;
    fork
      meeting_stream();
    join_none
  endtask

  // Stop the stream and let its last take pass
  task automatic stop_meeting_stream();
    meeting_stream_on = 1'b0;
    wait (!meeting_streaming);
    wait_core(SAMPLE_PERIOD + 4);
  endtask

  // Place an edge against a transfer: 0 up to the end of its address phase, 2 after its
  // response, 1 in between
  function automatic int transfer_zone(longint number, transfer_t result);
    if (number <= result.taken_edge)
      return 0;
    if (number > result.end_edge)
      return 2;
    return 1;
  endfunction

  function automatic void judge_meeting(string meeting, int zone, bit event_first, bit transfer_first,
                                        string detail);
    meeting_zones[zone]++;
    if (zone == 0)
      check(event_first, $sformatf("%0s: %0s, expected the outcome of the earlier event", meeting, detail));
    else if (zone == 2)
      check(transfer_first, $sformatf("%0s: %0s, expected the outcome of the earlier transfer", meeting, detail));
    else
      check(event_first || transfer_first, $sformatf("%0s: %0s fits neither order", meeting, detail));
  endfunction

  // Judge a trial whose order the RTL fixes to the core cycle. The event acts first
  // when it falls at or before edge last, counted from edge 1 of the transfer.
  function automatic void judge_order(string meeting, longint event_edge, transfer_t result, bit write, int last,
                                      bit event_first, bit transfer_first, string detail);
    bit exact;
    int number;

    number = int'(event_edge - request_edge(result, write, exact)) + 1;
    judge_meeting(meeting, transfer_zone(event_edge, result), event_first, transfer_first,
                  $sformatf("%0s, edge %0d of the transfer", detail, number));
    order_trials++;
    if (!exact && number == last)
      check(event_first || transfer_first, $sformatf("%0s: %0s, edge %0d of the transfer, fits neither order",
                                                     meeting, detail, number));
    else if (number <= last)
      check(event_first, $sformatf("%0s: %0s, edge %0d of the transfer, expected the event first", meeting,
                                   detail, number));
    else
      check(transfer_first, $sformatf("%0s: %0s, edge %0d of the transfer, expected the transfer first", meeting,
                                      detail, number));
    if (event_first && !transfer_first && number > order_last_event)
      order_last_event = number;
    if (transfer_first && !event_first && number < order_first_transfer)
      order_first_transfer = number;
  endfunction

  // Report how the trials fell and require both orders to have been seen
  function automatic void close_meeting(string meeting);
    note($sformatf("%0s: %0d trials before the transfer, %0d during it, %0d after it", meeting,
                   meeting_zones[0], meeting_zones[1], meeting_zones[2]));
    check(meeting_zones[0] > 0 && meeting_zones[2] > 0, $sformatf("%0s: no trial fell on each side of the transfer",
                                                                  meeting));
    if (order_trials > 0)
      note($sformatf("%0s: the event acted first up to edge %0d of the transfer, the transfer from edge %0d",
                     meeting, order_last_event, order_first_transfer));
    meeting_zones = '{default: 0};
    order_trials = 0;
    order_last_event = -1000;
    order_first_transfer = 1000;
  endfunction

  task automatic wait_update_count(int link, logic [15:0] target, int limit, string meeting);
    logic [31:0] count;
    for (int poll = 0; poll < limit; poll++) begin
      read_word(link_address(link, UPDATE_COUNT), count);
      if (count[15:0] == target) begin
        checks++;
        return;
      end
    end
    fail($sformatf("%0s: link %0d UPDATE_COUNT %0d never reached %0d", meeting, link, count, target));
  endtask

  // Write a phase near the take of one sample. Link 0 runs four chips, one a take, from
  // chip 3, so a take before the write wraps and dumps. Link 1 steps its carrier.
  task automatic phase_write_meeting(bit carrier, int offset);
    transfer_t result;
    logic [15:0] address;
    logic [31:0] written;
    logic [31:0] phase;
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint take;
    int link;
    bit event_first;
    bit transfer_first;

    link = carrier ? 1 : 0;
    address = link_address(link, carrier ? CARRIER_PHASE : CODE_PHASE);
    written = carrier ? 32'h4000_0000 : 32'h0;
    write_word(address, carrier ? 32'h1000_0000 : 32'h0018_0000);
    read_word(link_address(link, DUMP_COUNT), count_before);

    // Move the take against the fabric clock too, so that every edge of the write is met
    take = core_edge + 70 + (offset + 3) % 3;
    fork
      drive_sample(take - 50, '0);
      begin
        wait_core_edge(take - offset);
        ahb_transfer(1'b1, address, written, 3'd2, 1'b0, result);
      end
    join
    wait_core_edge(take + 1);
    read_word(address, phase);
    read_word(link_address(link, DUMP_COUNT), count_after);
    check(result.response == RESPONSE_OKAY, $sformatf("phase write near a take ended %0s",
                                                      response_name(result.response)));
    if (carrier) begin
      event_first = (phase == written);
      transfer_first = (phase == written + MEETING_CARRIER_RATE);
    end else begin
      event_first = (phase == written) && (count_after == count_before + 1);
      transfer_first = (phase == written + 32'h0008_0000) && (count_after == count_before);
    end
    judge_order(carrier ? "carrier phase write meets a take" : "code phase write meets a take", take, result, 1'b1,
                carrier ? CARRIER_PHASE_LAST : CODE_PHASE_LAST, event_first, transfer_first,
                $sformatf("take at edge %0d, transfer %0d to %0d, phase 0x%08h, %0d dumps", take,
                          result.taken_edge, result.end_edge, phase, count_after - count_before));
  endtask

  // Flip chip 0 of link 2 near a take. Its code is one chip long, so every take dumps
  // and DUMP_PI shows the chip that the take used.
  task automatic code_write_meeting(int offset);
    transfer_t result;
    logic [31:0] word;
    logic [31:0] sum;
    logic [31:0] old_sum;
    longint take;

    read_word(code_address(2, 0), word);
    old_sum = word[0] ? -MEETING_BEAM_SUM : MEETING_BEAM_SUM;
    take = core_edge + 70;
    fork
      drive_sample(take - 50, MEETING_SAMPLE);
      begin
        wait_core_edge(take - offset);
        ahb_transfer(1'b1, code_address(2, 0), ~word, 3'd2, 1'b0, result);
      end
    join
    wait_core_edge(take + 1);
    read_word(link_address(2, DUMP_EI + 16'h8), sum);
    check(result.response == RESPONSE_OKAY, $sformatf("code write near a take ended %0s",
                                                      response_name(result.response)));
    judge_meeting("code word write meets a take", transfer_zone(take, result), sum == old_sum, sum == -old_sum,
                  $sformatf("take at edge %0d, transfer %0d to %0d, DUMP_PI 0x%08h", take, result.taken_edge,
                            result.end_edge, sum));
  endtask

  // Change a rate of link 3 while six samples stream. Its code spans the whole 32-bit
  // phase, so both phases advance modulo 2^32.
  task automatic rate_write_meeting(bit carrier, int offset);
    transfer_t result;
    logic [15:0] rate_address;
    logic [15:0] phase_address;
    logic [31:0] phase;
    longint first;
    int low;
    int high;
    bit found;

    rate_address = link_address(3, carrier ? CARRIER_RATE : CODE_RATE);
    phase_address = link_address(3, carrier ? CARRIER_PHASE : CODE_PHASE);
    write_word(rate_address, MEETING_OLD_RATE);
    write_word(phase_address, 32'h0);
    first = core_edge + 60;
    fork
      for (int n = 0; n < 6; n++)
        drive_sample(first + SAMPLE_PERIOD * n, '0);
      begin
        wait_core_edge(first + 50 + 2 * SAMPLE_PERIOD - offset);
        ahb_transfer(1'b1, rate_address, MEETING_NEW_RATE, 3'd2, 1'b0, result);
      end
    join
    wait_core_edge(first + 5 * SAMPLE_PERIOD + 51);
    read_word(phase_address, phase);

    // Takes up to the address phase keep the old rate, takes after the response use the new one
    low = 0;
    high = 0;
    for (int n = 0; n < 6; n++) begin
      if (first + SAMPLE_PERIOD * n + 50 <= result.taken_edge)
        low++;
      if (first + SAMPLE_PERIOD * n + 50 <= result.end_edge)
        high++;
    end
    found = 1'b0;
    for (int takes = low; takes <= high; takes++)
      if (phase == MEETING_OLD_RATE * takes + MEETING_NEW_RATE * (6 - takes))
        found = 1'b1;
    checks++;
    if (!found)
      fail($sformatf("%0s rate write meets a take: phase 0x%08h after 6 takes, expected %0d to %0d at the old rate",
                     carrier ? "carrier" : "code", phase, low, high));
    if (low == high)
      meeting_zones[0]++;
    else
      meeting_zones[1]++;
  endtask

  // Meet an epoch with a read of EPOCH_CODE_PHASE, or a write of CODE_PHASE or
  // CARRIER_PHASE, on link 3 with no takes running
  task automatic epoch_meeting(bit write, bit carrier, int offset, int trial);
    transfer_t result;
    logic [15:0] phase_address;
    logic [15:0] copy_address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    longint start;
    longint copy;
    string name;

    phase_address = link_address(3, carrier ? CARRIER_PHASE : CODE_PHASE);
    copy_address = link_address(3, carrier ? EPOCH_CARRIER_PHASE : EPOCH_CODE_PHASE);
    new_value = 32'h0100_0000 * 32'(trial + 1) + 32'h0004_2000;
    if (write) begin
      drive_epoch(core_edge + 2);
      wait_core(3);
    end else begin
      write_word(phase_address, new_value);
    end
    read_word(copy_address, old_value);
    start = core_edge + 20;
    fork
      drive_epoch(start + offset);
      begin
        wait_core_edge(start);
        ahb_transfer(write, write ? phase_address : copy_address, new_value, 3'd2, 1'b0, result);
      end
    join
    wait_core(4);
    if (write)
      read_word(copy_address, data);
    else
      data = result.data;
    check(result.response == RESPONSE_OKAY, $sformatf("transfer at an epoch ended %0s",
                                                      response_name(result.response)));

    // The copy is made two edges after the epoch is sampled
    copy = start + offset + 2;
    name = carrier ? "CARRIER_PHASE" : "CODE_PHASE";
    if (write)
      judge_order($sformatf("epoch meets a %0s write", name), copy, result, 1'b1,
                  carrier ? CARRIER_PHASE_LAST : CODE_PHASE_LAST, data == old_value, data == new_value,
                  $sformatf("copy at edge %0d, transfer %0d to %0d, EPOCH_%0s 0x%08h", copy, result.taken_edge,
                            result.end_edge, name, data));
    else
      judge_order($sformatf("epoch meets an EPOCH_%0s read", name), copy, result, 1'b0, READ_LAST,
                  data == new_value, data == old_value, $sformatf("copy at edge %0d, transfer %0d to %0d, read 0x%08h",
                                                                  copy, result.taken_edge, result.end_edge, data));
  endtask

  // Clear the dump bit of link 2 near a take that dumps
  task automatic irq_clear_meeting(int offset);
    transfer_t result;
    logic [31:0] pending;
    longint take;

    take = core_edge + 70;
    fork
      drive_sample(take - 50, MEETING_SAMPLE);
      begin
        wait_core_edge(take - offset);
        ahb_transfer(1'b1, IRQ_STATUS_ADDRESS, 32'h4, 3'd2, 1'b0, result);
      end
    join
    wait_core_edge(take + 1);
    read_word(IRQ_STATUS_ADDRESS, pending);
    judge_meeting("dump meets an IRQ_STATUS clear", transfer_zone(take, result), !pending[2], pending[2],
                  $sformatf("take at edge %0d, transfer %0d to %0d, IRQ_STATUS 0x%02h", take, result.taken_edge,
                            result.end_edge, pending));
  endtask

  // Read the six dump words of link 2 between two reads of DUMP_COUNT. Every chip of its
  // eight-chip code is +1, so one dump has equal early, prompt and late sums.
  task automatic dump_read_meeting(output bit consistent);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] values [6];

    read_word(link_address(2, DUMP_COUNT), count_before);
    for (int part = 0; part < 6; part++)
      read_word(link_address(2, DUMP_EI + 16'(4 * part)), values[part]);
    read_word(link_address(2, DUMP_COUNT), count_after);
    consistent = (count_before == count_after);
    if (consistent)
      check(values[0] == values[2] && values[2] == values[4] && values[1] == values[3] && values[3] == values[5],
            $sformatf("dump meets a read of the dump words: DUMP_COUNT %0d before and after, words %h %h %h %h %h %h",
                      count_before, values[0], values[1], values[2], values[3], values[4], values[5]));
    else
      check(count_after - count_before <= 1,
            $sformatf("dump meets a read of the dump words: DUMP_COUNT went from %0d to %0d", count_before,
                      count_after));
  endtask

  // Restart the engine with a given CTRL, then wait for the initialization
  task automatic meeting_restart(logic [31:0] ctrl);
    write_word(CTRL_ADDRESS, ctrl | 32'h100);
    wait_init_done();
  endtask

  // Run an update of link 0 with AMPLITUDE written before or after its reference take.
  // The start weights are 0, so the new weights are 0 exactly when A was 0 at the take.
  task automatic amplitude_meeting(bit early);
    transfer_t result;
    logic [31:0] weight;
    longint snapshot;
    int zone;

    write_word(link_address(0, AMPLITUDE), 32'h0);
    meeting_restart(32'h0008_0010);
    for (int n = 0; n < 3; n++)
      drive_sample(core_edge + SAMPLE_PERIOD, MEETING_FULL);
    wait_core(SAMPLE_PERIOD);
    write_word(CTRL_ADDRESS, 32'h0008_0011);
    snapshot = core_edge + 4;
    fork
      drive_sample(snapshot, MEETING_FULL);
      begin
        wait_core_edge(early ? snapshot + 5 : snapshot + 51);
        ahb_transfer(1'b1, link_address(0, AMPLITUDE), 32'd4000, 3'd2, 1'b0, result);
      end
    join
    zone = transfer_zone(snapshot + 50, result);
    check(zone == (early ? 2 : 0), $sformatf("AMPLITUDE write meets the reference take: transfer %0d to %0d, take at %0d",
                                             result.taken_edge, result.end_edge, snapshot + 50));
    wait_core_edge(snapshot + 1000);
    read_word(weight_address(0, 0), weight);
    judge_meeting("AMPLITUDE write meets the reference take", zone, weight == 0, weight != 0,
                  $sformatf("take at edge %0d, transfer %0d to %0d, new weight 0x%08h", snapshot + 50,
                            result.taken_edge, result.end_edge, weight));
    write_word(CTRL_ADDRESS, 32'h0008_0010);
  endtask

  function automatic longint stream_edge(int sample);
    return meeting_first_edge + longint'(SAMPLE_PERIOD) * sample;
  endfunction

  // Read SNAP_CYCLE or SWAP_CYCLE of a link near the sample that loads it, which it does
  // at edge 1 of that sample, and return the new value
  task automatic cycle_read_meeting(bit swap, int link, int sample, int offset, input logic [31:0] old_value,
                                    output logic [31:0] new_value);
    transfer_t result;
    logic [15:0] address;
    longint change;
    string name;

    name = swap ? "SWAP_CYCLE" : "SNAP_CYCLE";
    address = link_address(link, swap ? SWAP_CYCLE : SNAP_CYCLE);
    change = stream_edge(sample) + 1;
    wait_core_edge(change - offset);
    ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b0, result);
    wait_core_edge(change + 1);
    read_word(address, new_value);
    check(result.response == RESPONSE_OKAY, $sformatf("%0s read during an update ended %0s", name,
                                                      response_name(result.response)));
    check(new_value != old_value, $sformatf("SNAP_CYCLE or SWAP_CYCLE read meets an update: link %0d %0s still %0d after sample %0d",
                                            link, name, new_value, sample));
    if (result.data == new_value)
      cycle_reads_new++;
    judge_order("SNAP_CYCLE or SWAP_CYCLE read meets an update", change, result, 1'b0, READ_LAST,
                result.data == new_value, result.data == old_value,
                $sformatf("link %0d %0s loads at edge %0d, transfer %0d to %0d, read %0d, %0d before and %0d after",
                          link, name, change, result.taken_edge, result.end_edge, result.data, old_value, new_value));
  endtask

  // Check a link's registers after its cleared update and its idle slot
  task automatic check_cleared_link(int link, logic [31:0] base, logic [31:0] snap, int updates);
    logic [31:0] count;
    logic [31:0] snap_now;
    logic [31:0] swap_now;
    read_word(link_address(link, UPDATE_COUNT), count);
    read_word(link_address(link, SNAP_CYCLE), snap_now);
    read_word(link_address(link, SWAP_CYCLE), swap_now);
    check(count == base + 2 * updates && snap_now == snap && swap_now - snap_now == 21 * SAMPLE_PERIOD,
          $sformatf("adapt bit cleared during an update: link %0d UPDATE_COUNT %0d from %0d, SNAP_CYCLE %0d (expected %0d), SWAP_CYCLE %0d",
                    link, count, base, snap_now, snap, swap_now));
  endtask

  task automatic test_meetings();
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] other;
    logic [31:0] snaps [READ_SLOTS];
    logic [31:0] swaps [READ_SLOTS];
    logic [31:0] bases [LINKS];
    logic [31:0] last_snaps [LINKS];
    logic [31:0] last_swaps [LINKS];
    transfer_t result;
    longint slot_start;
    longint landing;
    bit exact;
    int consistent;
    int overlapped;
    bit whole;

    power_on(1'b0);

    // Set every register that the trials use, without relying on reset values
    note("setting up the links");
    write_word(P_INIT_ADDRESS, P_INIT_RESET);
    write_word(W_START_ADDRESS, W_START_RESET);
    write_word(W_START_TAP_ADDRESS, 32'h0);
    meeting_restart(CTRL_RESET);
    for (int link = 0; link < LINKS; link++) begin
      write_word(link_address(link, CARRIER_RATE), (link == 1) ? MEETING_CARRIER_RATE : 32'h0);
      write_word(link_address(link, CODE_RATE), (link == 0 || link == 2) ? 32'h0008_0000 : 32'h0);
      write_word(link_address(link, CODE_LENGTH), (link == 0) ? 32'd4 : (link == 2) ? 32'd1 : 32'd8192);
      write_word(link_address(link, AMPLITUDE), 32'h0);
      write_word(link_address(link, CARRIER_PHASE), 32'h0);
      write_word(link_address(link, CODE_PHASE), 32'h0);
      write_word(code_address(link, 0), 32'h0);
    end
    write_word(IRQ_ENABLE_ADDRESS, 32'h0);

    // Move each write across a take, one core cycle at a time
    note("phase, code and rate writes near a take");
    for (int offset = -2; offset <= 40; offset++)
      phase_write_meeting(1'b0, offset);
    close_meeting("code phase write meets a take");
    for (int offset = -2; offset <= 40; offset++)
      phase_write_meeting(1'b1, offset);
    close_meeting("carrier phase write meets a take");
    for (int offset = -2; offset <= 40; offset++)
      code_write_meeting(offset);
    close_meeting("code word write meets a take");
    for (int offset = -2; offset <= 40; offset++)
      irq_clear_meeting(offset);
    close_meeting("dump meets an IRQ_STATUS clear");
    for (int offset = -2; offset <= 40; offset += 6) begin
      rate_write_meeting(1'b1, offset);
      rate_write_meeting(1'b0, offset);
    end
    note($sformatf("rate write meets a take: %0d trials with one split of old and new rates, %0d with a choice",
                   meeting_zones[0], meeting_zones[1]));
    meeting_zones = '{default: 0};

    // Move an epoch across a read of its copy and across a write of the live phase
    note("epochs near a transfer");
    for (int offset = -8; offset <= 32; offset++)
      epoch_meeting(1'b0, 1'b0, offset, offset + 8);
    close_meeting("epoch meets an EPOCH_CODE_PHASE read");
    for (int offset = -8; offset <= 32; offset++)
      epoch_meeting(1'b1, 1'b0, offset, offset + 8);
    close_meeting("epoch meets a CODE_PHASE write");
    for (int offset = -8; offset <= 32; offset++)
      epoch_meeting(1'b1, 1'b1, offset, offset + 8);
    close_meeting("epoch meets a CARRIER_PHASE write");

    // Read the dump words while dumps come every eight samples
    note("dump words read while dumps land");
    write_word(link_address(2, CODE_LENGTH), 32'd8);
    background_on = 1'b1;
    fork
      background_stream();
    join_none
    consistent = 0;
    overlapped = 0;
    for (int sweep = 0; sweep < 16; sweep++) begin
      dump_read_meeting(whole);
      if (whole)
        consistent++;
      else
        overlapped++;
    end
    background_on = 1'b0;
    wait_core(2 * SAMPLE_PERIOD);
    note($sformatf("dump meets a read of the dump words: %0d sweeps between equal counts, %0d overtaken by a dump",
                   consistent, overlapped));
    check(consistent > 0 && overlapped > 0, "dump meets a read of the dump words: the sweeps did not fall both ways");
    write_word(link_address(2, CODE_LENGTH), 32'd1);

    // Empty the accumulators with one take at chip +1
    write_word(code_address(2, 0), 32'h0);
    drive_sample(core_edge + 2, '0);
    wait_core(SAMPLE_PERIOD + 4);

    // Take a sample whose weight reads overlap the initialization
    note("sample during the initialization");
    write_word(CTRL_ADDRESS, CTRL_RESET | 32'h100);
    drive_sample(core_edge + 2, MEETING_SAMPLE);
    wait_core(SAMPLE_PERIOD + 4);
    read_word(STATUS_ADDRESS, data);
    read_word(link_address(2, DUMP_EI + 16'h8), count);
    check(!data[0], $sformatf("sample meets the initialization: STATUS 0x%08h, the initialization ended first", data));
    check(count == 0, $sformatf("sample meets the initialization: DUMP_PI 0x%08h, expected 0", count));
    wait_init_done();
    drive_sample(core_edge + 2, MEETING_SAMPLE);
    wait_core(SAMPLE_PERIOD + 4);
    expect_word(link_address(2, DUMP_EI + 16'h8), MEETING_BEAM_SUM, '1, "sample after the initialization, DUMP_PI");

    // Restart while link 0 writes its shadow weights
    note("restart meets an update");
    write_word(STATUS_ADDRESS, STATUS_STICKY);
    start_meeting_stream(MEETING_FULL);
    write_word(CTRL_ADDRESS, 32'h0008_00F1);
    count = 0;
    for (int poll = 0; poll < 200 && !count[0]; poll++)
      read_word(link_address(0, UPDATE_COUNT), count);
    check(count[0], $sformatf("restart meets an update: link 0 UPDATE_COUNT %0d never odd", count));
    write_word(CTRL_ADDRESS, 32'h0008_00F1 | 32'h100);

    // Read a shadow weight while the initialization writes it
    read_word(weight_address(0, 0), data);
    check(data == W_START_RESET, $sformatf("shadow weight read meets the initialization: 0x%08h", data));
    write_word(W_START_ADDRESS, 32'h1234_5678);
    write_word(W_START_TAP_ADDRESS, 32'd5);
    write_word(P_INIT_ADDRESS, 32'h00C0_0000);
    wait_init_done();
    for (int link = 0; link < LINKS; link++)
      expect_word(link_address(link, UPDATE_COUNT), 32'h0, '1, "restart meets an update: UPDATE_COUNT after it");
    expect_word(weight_address(0, 0), W_START_RESET, '1, "restart meets an update: start weight of link 0, tap 0");
    expect_word(weight_address(0, 5), 32'h0, '1, "start values written during the initialization: link 0, tap 5");
    expect_word(weight_address(3, 0), W_START_RESET, '1, "restart meets an update: start weight of link 3, tap 0");

    // See link 0 update first after the restart, from the P_INIT of the initialization
    wait_update_count(0, 16'd2, 120, "restart meets an update");
    for (int link = 1; link < LINKS; link++)
      expect_word(link_address(link, UPDATE_COUNT), 32'h0, '1, "restart meets an update: link after link 0");
    read_word(STATUS_ADDRESS, data);
    check(data[8] == 1'b0, $sformatf("start values written during the initialization: STATUS 0x%08h, P_INIT taken too early",
                                     data));

    // Take the new start values at the next initialization
    write_word(CTRL_ADDRESS, 32'h0008_00F1 | 32'h100);
    read_word(weight_address(0, 5), data);
    check(data == 32'h1234_5678, $sformatf("shadow weight read meets the initialization: 0x%08h", data));
    write_word(STATUS_ADDRESS, STATUS_STICKY);
    wait_init_done();
    expect_word(weight_address(0, 0), 32'h0, '1, "start values at the next initialization: link 0, tap 0");
    wait_update_count(0, 16'd2, 120, "start values at the next initialization");
    read_word(STATUS_ADDRESS, data);
    check(data[8] == 1'b1, $sformatf("start values at the next initialization: STATUS 0x%08h, negative P_INIT not taken",
                                     data));
    stop_meeting_stream();

    // Change m and clear enable during an update, with zero samples
    note("CTRL write meets an update");
    write_word(P_INIT_ADDRESS, P_INIT_RESET);
    write_word(W_START_ADDRESS, W_START_RESET);
    write_word(W_START_TAP_ADDRESS, 32'h0);
    meeting_restart(32'h0001_0010);
    write_word(STATUS_ADDRESS, STATUS_STICKY);
    start_meeting_stream('0);
    wait_core(3 * SAMPLE_PERIOD);
    write_word(CTRL_ADDRESS, 32'h0001_0011);
    wait_core(2 * SAMPLE_PERIOD);
    write_word(CTRL_ADDRESS, 32'h0000_0010);
    wait_update_count(0, 16'd2, 120, "CTRL write meets an update");
    expect_word(STATUS_ADDRESS, 32'h1, '1, "CTRL write meets an update: STATUS after the update with m = 1");
    write_word(CTRL_ADDRESS, 32'h0000_0011);
    wait_update_count(0, 16'd4, 120, "CTRL write meets an update");
    expect_word(STATUS_ADDRESS, 32'h101, '1, "CTRL write meets an update: STATUS after the next update with m = 0");
    stop_meeting_stream();

    // Read SNAP_CYCLE and SWAP_CYCLE across the samples that load them, every link
    // adapting. With the stream started right after the enable, the snapshot of slot j
    // is sample 24 j and its swap sample 24 j + 21.
    note("SNAP_CYCLE and SWAP_CYCLE reads during updates");
    meeting_restart(CTRL_RESET);
    for (int link = 0; link < LINKS; link++) begin
      read_word(link_address(link, SNAP_CYCLE), last_snaps[link]);
      read_word(link_address(link, SWAP_CYCLE), last_swaps[link]);
    end
    ahb_transfer(1'b1, CTRL_ADDRESS, 32'h0008_00F1, 3'd2, 1'b0, result);
    check(result.response == RESPONSE_OKAY, "CTRL write that starts the slots failed");
    slot_start = request_edge(result, 1'b1, exact) + 5;
    start_meeting_stream(MEETING_FULL);
    cycle_reads_new = 0;

    // Shift each read against the fabric clock as well, so that the reads meet the
    // change at every edge of the transfer
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      cycle_read_meeting(1'b0, slot % LINKS, 24 * slot, 2 * slot - 4 + slot % 3, last_snaps[slot % LINKS],
                         snaps[slot]);
      cycle_read_meeting(1'b1, slot % LINKS, 24 * slot + 21, 2 * slot - 3 + (slot + 2) % 3, last_swaps[slot % LINKS],
                         swaps[slot]);
      last_snaps[slot % LINKS] = snaps[slot];
      last_swaps[slot % LINKS] = swaps[slot];
      check(swaps[slot] - snaps[slot] == 21 * SAMPLE_PERIOD && (slot == 0 || snaps[slot] - snaps[slot - 1] == SLOT_CYCLES),
            $sformatf("SNAP_CYCLE or SWAP_CYCLE read meets an update: slot %0d SNAP_CYCLE %0d and SWAP_CYCLE %0d",
                      slot, snaps[slot], swaps[slot]));
    end
    note($sformatf("SNAP_CYCLE or SWAP_CYCLE read meets an update: %0d of %0d reads returned the new value",
                   cycle_reads_new, 2 * READ_SLOTS));
    close_meeting("SNAP_CYCLE or SWAP_CYCLE read meets an update");

    // Clear the adapt bits of links 0, 1 and 2 during their updates in slots 20 to 22,
    // and leave link 3 adapting
    note("adapt bit cleared during an update");
    wait_core_edge(stream_edge(24 * READ_SLOTS - 3) + 60);
    for (int link = 0; link < LINKS; link++)
      read_word(link_address(link, UPDATE_COUNT), bases[link]);

    // Link 0 in u = P x, before its shadow write
    wait_core_edge(stream_edge(480) + 200);
    read_word(link_address(0, SNAP_CYCLE), data);
    read_word(link_address(0, UPDATE_COUNT), count);
    ahb_transfer(1'b1, CTRL_ADDRESS, 32'h0008_00E1, 3'd2, 1'b0, result);
    read_word(link_address(0, UPDATE_COUNT), other);
    landing = request_edge(result, 1'b1, exact) + 4;
    check(data == snaps[16] + 4 * SLOT_CYCLES && count == bases[0] && other == bases[0],
          $sformatf("adapt bit cleared during an update: link 0 SNAP_CYCLE %0d, UPDATE_COUNT %0d then %0d", data,
                    count, other));
    note($sformatf("adapt bit cleared during an update: link 0 at core edge %0d, %0d after its snapshot sample, UPDATE_COUNT %0d before and after",
                   landing, landing - stream_edge(480), count));

    // Link 1 while its shadow changes
    wait_core_edge(stream_edge(504) + 850);
    count = 0;
    for (int poll = 0; poll < 20 && !count[0]; poll++)
      read_word(link_address(1, UPDATE_COUNT), count);
    ahb_transfer(1'b1, CTRL_ADDRESS, 32'h0008_00C1, 3'd2, 1'b0, result);
    read_word(link_address(1, UPDATE_COUNT), other);
    landing = request_edge(result, 1'b1, exact) + 4;
    check(count == bases[1] + 1 && other == bases[1] + 1,
          $sformatf("adapt bit cleared during an update: link 1 UPDATE_COUNT %0d then %0d, expected odd", count, other));
    note($sformatf("adapt bit cleared during an update: link 1 at core edge %0d, %0d after its snapshot sample, UPDATE_COUNT %0d before and after",
                   landing, landing - stream_edge(504), count));

    // Link 2 after its slot starts, while it waits for the snapshot sample
    wait_core_edge(slot_start + 22 * SLOT_CYCLES - 3);
    ahb_transfer(1'b1, CTRL_ADDRESS, 32'h0008_0081, 3'd2, 1'b0, result);
    landing = request_edge(result, 1'b1, exact) + 4;
    check(landing > slot_start + 22 * SLOT_CYCLES && landing < stream_edge(528),
          $sformatf("adapt bit cleared during an update: link 2 at core edge %0d, its slot starts at %0d and its snapshot sample at %0d",
                    landing, slot_start + 22 * SLOT_CYCLES, stream_edge(528)));
    note($sformatf("adapt bit cleared during an update: link 2 at core edge %0d, %0d after its slot starts and %0d before its snapshot sample",
                   landing, landing - slot_start - 22 * SLOT_CYCLES, stream_edge(528) - landing));

    // See every cleared update end, the next slots of links 0 to 2 idle and link 3 adapt twice
    wait_core_edge(stream_edge(24 * 27 + 21) + 60);
    for (int link = 0; link < LINKS - 1; link++)
      check_cleared_link(link, bases[link], snaps[16 + link] + 4 * SLOT_CYCLES, 1);
    check_cleared_link(3, bases[3], snaps[19] + 8 * SLOT_CYCLES, 2);
    stop_meeting_stream();

    // Write AMPLITUDE on either side of the reference take of an update
    note("AMPLITUDE write meets the reference take");
    write_word(W_START_ADDRESS, 32'h0);
    write_word(CTRL_ADDRESS, 32'h0);
    write_word(link_address(0, CODE_LENGTH), 32'd32);
    write_word(link_address(0, CODE_RATE), 32'h0);
    write_word(link_address(0, CODE_PHASE), 32'h0);
    amplitude_meeting(1'b1);
    amplitude_meeting(1'b0);
    close_meeting("AMPLITUDE write meets the reference take");
  endtask

  // Start the watchdog and the run
  initial begin
    longint limit_us;
    string seed_text;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    limit_us = 3000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    void'($value$plusargs("max_errors=%d", printed_errors));
    fork
      begin
        #(limit_us * 1us);
        fail($sformatf("watchdog: still running after %0d us", limit_us));
        finish_run();
      end
    join_none

    note("start");
    case (test_name)
      "workload":     test_case_run("workload", 1'b1);
      "overload":     test_case_run("overload", 1'b0);
      "sweep":        test_sweep();
      "mbist":        test_mbist();
      "update_reset": test_update_reset();
      "overrun":      test_overrun();
      "registers":    test_registers();
      "resets":       test_resets();
      "random_resets": test_random_resets();
      "meetings":     test_meetings();
      "overrun_irq":  test_overrun_irq();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
