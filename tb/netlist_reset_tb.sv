// Netlist reset from unknown state
`timescale 1ns/1ps

module netlist_reset_tb;

  localparam realtime CORE_PERIOD = 6.25;
  localparam realtime FABRIC_PERIOD = 20.833;
  localparam realtime FABRIC_START = 5.1;
  localparam realtime RESET_START = 50.0;

  // Shortest legal resets, four periods of the other domain's clock
  localparam realtime CORE_RESET_LENGTH = 4 * FABRIC_PERIOD;
  localparam realtime FABRIC_RESET_LENGTH = 4 * CORE_PERIOD;

  // Both domains release through two flip-flops, and the fabric side sees the
  // core ready level after three to four of its own edges. The outputs are
  // reset asynchronously, so they must already be known two fabric_clk edges
  // after the later release.
  localparam int KNOWN_AFTER = 2;
  localparam int WATCH_CYCLES = 300;

  // Bus inputs change 0.2 ns after a fabric_clk edge and outputs are read at
  // the falling edge, clear of the edges of the gated clocks
  localparam realtime SKEW = 0.2;
  localparam int BUS_LIMIT = 64;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] MBIST_STATUS_ADDRESS = 16'h0028;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire [7:0] scan_out;
  wire mbist_done;
  wire mbist_fail;

  // Func mode, no samples, a single slave on the bus
  stap dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .sample_valid(1'b0),
    .sample_data(112'd0),
    .epoch(1'b0),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(32'd0),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .mbist_mode(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #FABRIC_START;
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2);
    end
  end

  int errors = 0;
  int core_cycles = 0;
  int fabric_cycles = 0;

  always @(posedge core_clk) core_cycles++;
  always @(posedge fabric_clk) fabric_cycles++;

  function automatic void fail(string message);
    errors++;
    $display("reset-x: ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string outputs();
    return $sformatf("hreadyout %b hresp %b irq %b mbist_done %b mbist_fail %b",
                     hreadyout, hresp, irq, mbist_done, mbist_fail);
  endfunction

  function automatic bit outputs_known();
    return !$isunknown({hreadyout, hresp, irq, mbist_done, mbist_fail});
  endfunction

  // Sample the outputs at the falling edges, away from any clock edge race
  bit watching = 1'b0;
  int unknown_samples = 0;

  always @(negedge core_clk or negedge fabric_clk)
    if (watching && !outputs_known()) begin
      unknown_samples++;
      if (unknown_samples <= 5)
        $display("reset-x: unknown output at %0.3f ns: %s", $realtime, outputs());
    end

  // Record since when all outputs have been known
  realtime known_since = -1.0;

  always @(hreadyout or hresp or irq or mbist_done or mbist_fail)
    if (!outputs_known())
      known_since = -1.0;
    else if (known_since < 0.0)
      known_since = $realtime;

  // Clock race probe. A kit flip-flop sits eleven clock cells behind its
  // launch flop, as deep as the deepest clock path of the final netlist, and
  // must keep its old value at the edge. A simulator that lets the new value
  // through at zero delay would break every path across the clock tree, so
  // the run fails instead.
  localparam int PROBE_LEVELS = 11;

  logic probe_data = 1'b0;
  wire probe_launch;
  wire probe_capture;
  wire [PROBE_LEVELS - 1:0] probe_clock;

  sg13g2_buf_1 probe_root (.X(probe_clock[0]), .A(core_clk));
  for (genvar level = 1; level < PROBE_LEVELS - 1; level++) begin : probe_tree
    sg13g2_buf_1 buffer (.X(probe_clock[level]), .A(probe_clock[level - 1]));
  end
  sg13g2_slgcp_1 probe_gate (.GCLK(probe_clock[PROBE_LEVELS - 1]), .CLK(probe_clock[PROBE_LEVELS - 2]),
                             .GATE(1'b1), .SCE(1'b0));
  sg13g2_sdfrbpq_1 probe_first (.Q(probe_launch), .CLK(core_clk), .D(probe_data),
                                .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));
  sg13g2_sdfrbpq_1 probe_second (.Q(probe_capture), .CLK(probe_clock[PROBE_LEVELS - 1]), .D(probe_launch),
                                 .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));

  task automatic probe_clock_race(string name);
    repeat (2) @(posedge core_clk);
    #SKEW;
    probe_data = 1'b1;
    @(posedge core_clk);
    #SKEW;
    if (probe_launch === 1'b1 && probe_capture === 1'b0)
      $display("%0s: clock race probe: a flip-flop %0d clock cells deep kept its value", name, PROBE_LEVELS);
    else
      fail($sformatf("clock race probe: launch %b, capture %b, so data races through a zero-delay clock tree",
                     probe_launch, probe_capture));
  endtask

`ifdef BIST_ONES
  // BIST compare flops of the 16 RAM wrappers, from a file that the make rule writes
  // for the netlist under test
  `include "bist_ones.svh"
`endif

  // Read one word; the response is 1 for ERROR and x when it never came
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic response);
    logic ready;
    int waits;

    data = 'x;
    response = 1'bx;
    @(posedge fabric_clk);
    #SKEW;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;

    // Address phase
    waits = 0;
    do begin
      @(negedge fabric_clk) ready = hreadyout;
      @(posedge fabric_clk);
      waits++;
    end while (ready !== 1'b1 && waits < BUS_LIMIT);
    #SKEW;
    hsel = 1'b0;
    htrans = 2'b00;
    if (ready !== 1'b1) begin
      fail($sformatf("address phase of 0x%04h not taken, hreadyout %b", address, ready));
      return;
    end

    // Data phase
    waits = 0;
    do begin
      @(negedge fabric_clk);
      ready = hreadyout;
      response = hresp;
      data = hrdata;
      @(posedge fabric_clk);
      waits++;
      if ($isunknown(ready)) begin
        fail($sformatf("hreadyout unknown in the data phase of 0x%04h", address));
        response = 1'bx;
        return;
      end
    end while (ready !== 1'b1 && waits < BUS_LIMIT);
    if (ready !== 1'b1) begin
      fail($sformatf("read of 0x%04h never completed", address));
      response = 1'bx;
    end
  endtask

  logic [31:0] status;
  logic [31:0] mbist_status;
  logic response;
  bit core_reset = 1'b1;

`ifdef BIST_ONES
  // Load 1 into the BIST compare flops through each cell model's own clock input,
  // because a deposit on the output leaves the model's state unchanged. Their reset
  // input stays held off until the core reset is asserted, since the reset
  // synchronizer is unknown before then.
  task automatic load_bist_ones();
    int low;
    @(negedge core_clk);
    low = bist_clocks_low();
    if (low != BIST_FLOPS) begin
      fail($sformatf("%0d of %0d BIST compare flops have a clock that is not low, so none is loaded",
                     BIST_FLOPS - low, BIST_FLOPS));
      return;
    end
    bist_ones_load();
    $display("reset-x: %0d of %0d BIST compare flops read 1 before reset, at %0.3f ns",
             bist_ones(), BIST_FLOPS, $realtime);
    if (bist_ones() != BIST_FLOPS)
      fail("the BIST compare flops did not all load 1");
  endtask
`endif

  initial begin
    if ($test$plusargs("no_core_reset")) begin
      core_reset = 1'b0;
      $display("reset-x: core_rst_n is never asserted in this run");
    end

    // Unknown start with both clocks running
    probe_clock_race("reset-x");
`ifdef BIST_ONES
    load_bist_ones();
`endif
    #(RESET_START - $realtime);
    $display("reset-x: before reset: %s", outputs());

    // Both resets at their minimum lengths
    fabric_rst_n = 1'b0;
    if (core_reset)
      core_rst_n = 1'b0;
    $display("reset-x: resets asserted at %0.3f ns", $realtime);
`ifdef BIST_ONES
    #CORE_PERIOD;
    bist_ones_release_reset();
    #SKEW;
    $display("reset-x: in reset, %0d BIST compare flops read 0 and %0d read 1", bist_zeros(), bist_ones());
    #(FABRIC_RESET_LENGTH - CORE_PERIOD - SKEW);
`else
    #FABRIC_RESET_LENGTH;
`endif
    fabric_rst_n = 1'b1;
    $display("reset-x: fabric_rst_n released at %0.3f ns", $realtime);
    #(CORE_RESET_LENGTH - FABRIC_RESET_LENGTH);
    core_rst_n = 1'b1;
    if (core_reset)
      $display("reset-x: core_rst_n released at %0.3f ns", $realtime);
    core_cycles = 0;
    fabric_cycles = 0;

    // Watch the outputs from the stated edge on
    repeat (KNOWN_AFTER) @(posedge fabric_clk);
    watching = 1'b1;
    $display("reset-x: watching from %0.3f ns: %s", $realtime, outputs());
    if (known_since >= 0.0)
      $display("reset-x: outputs known since %0.3f ns", known_since);
    for (int block = 1; block <= 3; block++) begin
      repeat (WATCH_CYCLES / 3) @(posedge fabric_clk);
      $display("reset-x: %0d of %0d fabric cycles watched, %0d unknown samples, %s",
               block * WATCH_CYCLES / 3, WATCH_CYCLES, unknown_samples, outputs());
    end

    // One status read while still watching
    ahb_read(STATUS_ADDRESS, status, response);
    $display("reset-x: STATUS read at %0.3f ns, response %s, data 0x%08h",
             $realtime, response === 1'b0 ? "OKAY" : response === 1'b1 ? "ERROR" : "none", status);
    if (response !== 1'b0)
      fail("STATUS read did not end OKAY");
    if ($isunknown(status))
      fail($sformatf("STATUS read data has unknown bits: %b", status));
    else if (status[0] !== 1'b1)
      fail("STATUS.init_done is still 0");

    // BIST status after the core reset, with mbist_mode and test_mode at 0
    ahb_read(MBIST_STATUS_ADDRESS, mbist_status, response);
    $display("reset-x: MBIST_STATUS read at %0.3f ns, response %s, data 0x%08h, mbist_done %b, mbist_fail %b",
             $realtime, response === 1'b0 ? "OKAY" : response === 1'b1 ? "ERROR" : "none", mbist_status,
             mbist_done, mbist_fail);
    if (response !== 1'b0)
      fail("MBIST_STATUS read did not end OKAY");
    if (mbist_status !== 32'd0)
      fail($sformatf("MBIST_STATUS reads 0x%08h after the core reset, not 0", mbist_status));
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("mbist_done %b and mbist_fail %b after the core reset, not 0", mbist_done, mbist_fail));
    watching = 1'b0;
    if (unknown_samples > 0)
      fail($sformatf("%0d samples with an unknown output", unknown_samples));

    $display("reset-x: %0d core and %0d fabric cycles after release, %0d errors",
             core_cycles, fabric_cycles, errors);
    if (errors > 0)
      $error("reset-x: %0d errors", errors);
    $display("reset-x check: %s", errors == 0 ? "pass" : "fail");
    $finish;
  end

endmodule
