// Netlist memory BIST
`timescale 1ns/1ps

module netlist_mbist_tb;

  localparam realtime CORE_PERIOD = 6.25;
  localparam realtime FABRIC_PERIOD = 20.833;
  localparam realtime FABRIC_START = 5.1;
  localparam realtime RESET_START = 50.0;
  localparam realtime CORE_RESET_LENGTH = 4 * FABRIC_PERIOD;
  localparam realtime FABRIC_RESET_LENGTH = 4 * CORE_PERIOD;

  // March C- makes ten accesses to each word, one a cycle. A group takes that
  // over the 256 words of its largest RAM for each of the two backgrounds, and
  // the four groups run in turn.
  localparam int GROUPS = 4;
  localparam int GROUP_CYCLES = 10 * 256 * 2;
  localparam int MARCH_CYCLES = GROUPS * GROUP_CYCLES;
  localparam int DONE_LIMIT = MARCH_CYCLES + MARCH_CYCLES / 8;

  // Bus inputs change 0.2 ns after a fabric_clk edge and outputs are read at
  // the falling edge, clear of the edges of the gated clocks
  localparam realtime SKEW = 0.2;
  localparam int BUS_LIMIT = 64;
  localparam logic [15:0] MBIST_STATUS_ADDRESS = 16'h0028;

  localparam string RAM_NAMES[16] = '{
    "u_cov_pair0.u_ram_a", "u_cov_pair0.u_ram_b", "u_cov_pair1.u_ram_a", "u_cov_pair1.u_ram_b",
    "u_cov_pair2.u_ram_a", "u_cov_pair2.u_ram_b", "u_cov_pair3.u_ram_a", "u_cov_pair3.u_ram_b",
    "gen_link[0].u_correlator.u_code_ram", "gen_link[1].u_correlator.u_code_ram",
    "gen_link[2].u_correlator.u_code_ram", "gen_link[3].u_correlator.u_code_ram",
    "u_snapshot.u_ram_a", "u_snapshot.u_ram_b", "u_weight_store.u_ram_a", "u_weight_store.u_ram_b"
  };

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

  // Mbist mode, no samples, a single slave on the bus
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
    .mbist_mode(1'b1),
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

  function automatic void fail(string message);
    errors++;
    $display("mbist: ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Count core cycles from the release and note the first one with mbist_done
  bit released = 1'b0;
  int core_cycles = 0;
  int done_cycle = -1;

  always @(posedge core_clk)
    if (released)
      core_cycles++;

  always @(negedge core_clk)
    if (released && done_cycle < 0 && mbist_done === 1'b1)
      done_cycle = core_cycles;

  // Both flags must be known after the release, and mbist_fail may rise only with mbist_done
  bit flags_reported = 1'b0;

  always @(negedge core_clk)
    if (released && !flags_reported) begin
      if ($isunknown({mbist_done, mbist_fail})) begin
        flags_reported = 1'b1;
        fail($sformatf("mbist_done %b, mbist_fail %b after the release", mbist_done, mbist_fail));
      end else if (mbist_fail && !mbist_done) begin
        flags_reported = 1'b1;
        fail("mbist_fail set before mbist_done");
      end
    end

  // Stick one output bit of one RAM for the bad case
  logic stuck_value = 1'b1;

  task automatic stick_bit(int ram);
    case (ram)
      0: force dut.\u_cov_pair0.u_ram_a.gen_256x48.u_macro .A_DOUT[0] = stuck_value;
      1: force dut.\u_cov_pair0.u_ram_b.gen_256x48.u_macro .A_DOUT[0] = stuck_value;
      2: force dut.\u_cov_pair1.u_ram_a.gen_256x48.u_macro .A_DOUT[0] = stuck_value;
      3: force dut.\u_cov_pair1.u_ram_b.gen_256x48.u_macro .A_DOUT[0] = stuck_value;
      4: force dut.\u_cov_pair2.u_ram_a.gen_256x48.u_macro .A_DOUT[0] = stuck_value;
      5: force dut.\u_cov_pair2.u_ram_b.gen_256x48.u_macro .A_DOUT[0] = stuck_value;
      6: force dut.\u_cov_pair3.u_ram_a.gen_256x48.u_macro .A_DOUT[0] = stuck_value;
      7: force dut.\u_cov_pair3.u_ram_b.gen_256x48.u_macro .A_DOUT[0] = stuck_value;
      8: force dut.\gen_link[0].u_correlator.u_code_ram.gen_256x32.u_macro .A_DOUT[0] = stuck_value;
      9: force dut.\gen_link[1].u_correlator.u_code_ram.gen_256x32.u_macro .A_DOUT[0] = stuck_value;
      10: force dut.\gen_link[2].u_correlator.u_code_ram.gen_256x32.u_macro .A_DOUT[0] = stuck_value;
      11: force dut.\gen_link[3].u_correlator.u_code_ram.gen_256x32.u_macro .A_DOUT[0] = stuck_value;
      12: force dut.\u_snapshot.u_ram_a.gen_256x64.u_macro .A_DOUT[0] = stuck_value;
      13: force dut.\u_snapshot.u_ram_b.gen_256x64.u_macro .A_DOUT[0] = stuck_value;
      14: force dut.\u_weight_store.u_ram_a.gen_64x64.u_macro .A_DOUT[0] = stuck_value;
      15: force dut.\u_weight_store.u_ram_b.gen_64x64.u_macro .A_DOUT[0] = stuck_value;
      default: $fatal(1, "mbist: no RAM %0d", ram);
    endcase
    $display("mbist: A_DOUT[0] of RAM %0d (%0s) stuck at %b", ram, RAM_NAMES[ram], stuck_value);
  endtask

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

  task automatic read_status(output logic [31:0] status);
    logic response;
    ahb_read(MBIST_STATUS_ADDRESS, status, response);
    if (response !== 1'b0)
      fail($sformatf("MBIST_STATUS read ended with hresp %b", response));
    if ($isunknown(status))
      fail($sformatf("MBIST_STATUS has unknown bits: %b", status));
  endtask

  string vcd_file;
  bit dumping = 1'b0;
  int stuck_ram;
  logic [31:0] status;

  initial begin
    if ($value$plusargs("stuck_ram=%d", stuck_ram)) begin
      void'($value$plusargs("stuck_at=%b", stuck_value));
      stick_bit(stuck_ram);
    end

    // Unknown start with both clocks running
    probe_clock_race("mbist");
    #(RESET_START - $realtime);

    // Reset in mbist mode at the minimum lengths
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    $display("mbist: resets asserted at %0.3f ns", $realtime);
    #FABRIC_RESET_LENGTH;
    fabric_rst_n = 1'b1;
    #(CORE_RESET_LENGTH - FABRIC_RESET_LENGTH);
    core_rst_n = 1'b1;
    released = 1'b1;
    $display("mbist: core_rst_n released at %0.3f ns, done expected after about %0d core cycles, limit %0d",
             $realtime, MARCH_CYCLES, DONE_LIMIT);

    // Dump the nets of the netlist for a power estimate
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
      dumping = 1'b1;
      $display("mbist: dumping to %0s", vcd_file);
    end

    // Poll the status at the nominal end of each group
    for (int group = 1; group <= GROUPS; group++) begin
      while (core_cycles < group * GROUP_CYCLES && done_cycle < 0)
        @(posedge core_clk);
      read_status(status);
      $display("mbist: group %0d of %0d by the March length, core cycle %0d, mbist_done %b, MBIST_STATUS 0x%08h",
               group, GROUPS, core_cycles, mbist_done, status);
    end

    // Wait for the end of the test
    while (done_cycle < 0 && core_cycles < DONE_LIMIT)
      @(posedge core_clk);
    if (dumping)
      $dumpoff;
    if (done_cycle < 0) begin
      fail($sformatf("mbist_done not set %0d core cycles after release", DONE_LIMIT));
    end else begin
      $display("mbist: mbist_done set at core cycle %0d", done_cycle);
      repeat (4) @(negedge core_clk);
      $display("mbist: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail);
      if (mbist_done !== 1'b1)
        fail($sformatf("mbist_done did not stay set: %b", mbist_done));
      if (mbist_fail !== 1'b0)
        fail($sformatf("mbist_fail is %b", mbist_fail));
    end

    // Every RAM's fail bit in MBIST_STATUS
    read_status(status);
    $display("mbist: MBIST_STATUS 0x%08h, done %b, fail %b, RAM fail bits 15 to 0 %b",
             status, status[0], status[1], status[31:16]);
    if (status[0] !== 1'b1)
      fail("MBIST_STATUS.done is not set");
    if (status[1] !== 1'b0)
      fail($sformatf("MBIST_STATUS.fail is %b", status[1]));
    for (int ram = 0; ram < 16; ram++)
      if (status[16 + ram] !== 1'b0)
        fail($sformatf("RAM %0d (%0s) fail bit is %b", ram, RAM_NAMES[ram], status[16 + ram]));

    $display("mbist: %0d errors", errors);
    if (errors > 0)
      $error("mbist: %0d errors", errors);
    $display("mbist check: %s", errors == 0 ? "pass" : "fail");
    $finish;
  end

endmodule
