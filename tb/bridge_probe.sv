// AHB bridge transfer probe

module bridge_probe (
  input logic        fabric_clk,
  input logic        core_clk,
  input logic        hsel,
  input logic [15:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic        request_toggle,
  input logic        ack_toggle,
  input logic        reg_request,
  input logic        reg_ack
);

  int log_file = 0;
  string log_path;
  string test_name = "workload";
  real core_period_ns = 0.0;
  real fabric_period_ns = 20.833;

  longint fabric_edge = 0;
  longint core_edge = 0;
  longint transfers = 0;
  longint strays = 0;

  // Open transfer, numbers of -1 not yet seen
  bit          pending = 1'b0;
  logic [15:0] address;
  bit          write;
  logic [2:0]  size;
  longint      address_edge;
  real         address_ps;
  longint      request_fabric;
  longint      core_start;
  longint      request_high;
  longint      request_low;
  longint      ack_high;
  longint      ack_core;
  longint      ack_fabric_start;
  longint      ready_high;

  // Open the log named on the command line
  initial begin
    if (!$value$plusargs("bridge_log=%s", log_path))
      $fatal(1, "bridge probe: no +bridge_log=FILE given");
    log_file = $fopen(log_path, "w");
    if (log_file == 0)
      $fatal(1, "bridge probe: cannot open %0s", log_path);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    $fdisplay(log_file, "run test=%0s period_ns=%0.3f fabric_period_ns=%0.3f scope=%m", test_name,
              core_period_ns, fabric_period_ns);
  end

  function automatic string number(longint value);
    return (value < 0) ? "-" : $sformatf("%0d", value);
  endfunction

  function automatic void stray(string what);
    strays++;
    $fdisplay(log_file, "stray event=%0s fabric_edge=%0d core_edge=%0d ps=%0.0f", what, fabric_edge, core_edge,
              $realtime / 1ps);
  endfunction

  // Count core edges
  always @(posedge core_clk)
    core_edge++;

  // Close a data phase, then take a new address phase. Both read the values
  // from before the edge, because the design's registers change after it.
  always @(posedge fabric_clk) begin
    fabric_edge++;

    if (pending && hreadyout === 1'b1) begin
      transfers++;
      $fwrite(log_file, "transfer address=0x%04h write=%0d size=%0d response=%0s", address, write, size,
              (hresp === 1'b1) ? "error" : "okay");
      $fwrite(log_file, " address_edge=%0d end_edge=%0d address_ps=%0.0f end_ps=%0.0f", address_edge, fabric_edge,
              address_ps, $realtime / 1ps);
      $fwrite(log_file, " request_fabric=%0s core_start=%0s request_high=%0s request_low=%0s",
              number(request_fabric), number(core_start), number(request_high), number(request_low));
      $fdisplay(log_file, " ack_high=%0s ack_toggle=%0s ready_high=%0s end_fabric=%0s", number(ack_high),
                number(ack_core), number(ready_high),
                (ack_fabric_start < 0) ? "-" : number(fabric_edge - ack_fabric_start));
      pending = 1'b0;
    end

    if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1) begin
      if (pending)
        stray("address_during_data_phase");
      pending = 1'b1;
      address = haddr;
      write = hwrite;
      size = hsize;
      address_edge = fabric_edge;
      address_ps = $realtime / 1ps;
      request_fabric = -1;
      core_start = -1;
      request_high = -1;
      request_low = -1;
      ack_high = -1;
      ack_core = -1;
      ack_fabric_start = -1;
      ready_high = -1;
    end
  end

  // Take the bridge's events. A core edge at the time of the request toggle
  // is counted before it, so edge 1 is the first core edge after the toggle.
  always @(request_toggle) begin
    if (pending && request_fabric < 0 && request_toggle !== 1'bx) begin
      request_fabric = fabric_edge - address_edge;
      core_start = core_edge;
    end else if (fabric_edge > 0) begin
      stray("request_toggle");
    end
  end

  always @(reg_request) begin
    if (pending && core_start >= 0 && reg_request === 1'b1 && request_high < 0)
      request_high = core_edge - core_start;
    else if (pending && request_high >= 0 && reg_request === 1'b0 && request_low < 0)
      request_low = core_edge - core_start;
    else if (fabric_edge > 0 && reg_request !== 1'b0)
      stray("reg_request");
  end

  always @(posedge reg_ack) begin
    if (pending && core_start >= 0 && ack_high < 0)
      ack_high = core_edge - core_start;
    else if (fabric_edge > 0)
      stray("reg_ack");
  end

  always @(ack_toggle) begin
    if (pending && core_start >= 0 && ack_core < 0 && ack_toggle !== 1'bx) begin
      ack_core = core_edge - core_start;
      ack_fabric_start = fabric_edge;
    end else if (fabric_edge > 0) begin
      stray("ack_toggle");
    end
  end

  always @(posedge hreadyout) begin
    if (pending && ack_fabric_start >= 0 && ready_high < 0)
      ready_high = fabric_edge - ack_fabric_start;
  end

  final begin
    if (log_file != 0) begin
      if (pending)
        $fdisplay(log_file, "unfinished address=0x%04h address_edge=%0d", address, address_edge);
      $fdisplay(log_file, "summary transfers=%0d strays=%0d fabric_edges=%0d core_edges=%0d end_ps=%0.0f", transfers,
                strays, fabric_edge, core_edge, $realtime / 1ps);
      $fclose(log_file);
    end
  end

endmodule

// Probe every bridge. Implicit nets are turned off, so that a connection to a
// signal that the bridge no longer has fails to elaborate.
`default_nettype none
bind ahb_bridge bridge_probe u_bridge_probe (
  .fabric_clk(fabric_clk),
  .core_clk(core_clk),
  .hsel(hsel),
  .haddr(haddr),
  .htrans(htrans),
  .hwrite(hwrite),
  .hsize(hsize),
  .hready(hready),
  .hreadyout(hreadyout),
  .hresp(hresp),
  .request_toggle(request_toggle),
  .ack_toggle(ack_toggle),
  .reg_request(reg_request),
  .reg_ack(reg_ack)
);
`default_nettype wire
