// AHB bridge between fabric and core clocks

module ahb_bridge (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        irq_level
);

  logic        fabric_up;
  logic        core_up;
  logic        fabric_ready;
  logic        core_ready;
  logic        request_toggle;
  logic        request_toggle_core;
  logic        ack_toggle;
  logic        ack_toggle_fabric;
  logic [15:0] fabric_address;
  logic        fabric_write;
  logic [31:0] fabric_wdata;
  logic [31:0] core_read_data;
  logic        irq_fabric;

  // Synchronize ready levels
  sync_bit #(
    .STAGES(2)
  ) u_core_ready (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(core_up),
    .q(core_ready)
  );

  sync_bit #(
    .STAGES(2)
  ) u_fabric_ready (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(fabric_up),
    .q(fabric_ready)
  );

  // Synchronize handshake toggles
  // One stage more than the ready levels, so that a toggle cleared by a
  // reset arrives after the ready level of the same side has fallen. The
  // acknowledgement's third stage sits in the AHB slave, because its second
  // stage also loads the read data there.
  sync_bit #(
    .STAGES(3)
  ) u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request_toggle),
    .q(request_toggle_core)
  );

  sync_bit #(
    .STAGES(2)
  ) u_ack_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(ack_toggle),
    .q(ack_toggle_fabric)
  );

  // Synchronize interrupt level
  sync_bit #(
    .STAGES(2)
  ) u_irq_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(irq_level),
    .q(irq_fabric)
  );

  // Connect fabric side
  ahb_slave u_ahb_slave (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .fabric_up(fabric_up),
    .core_ready(core_ready),
    .request_toggle(request_toggle),
    .ack_toggle(ack_toggle_fabric),
    .address(fabric_address),
    .write(fabric_write),
    .wdata(fabric_wdata),
    .core_rdata(core_read_data),
    .irq_level(irq_fabric),
    .irq(irq)
  );

  // Connect core side
  bridge_core u_bridge_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_up(core_up),
    .fabric_ready(fabric_ready),
    .request_toggle(request_toggle_core),
    .ack_toggle(ack_toggle),
    .fabric_address(fabric_address),
    .fabric_write(fabric_write),
    .fabric_wdata(fabric_wdata),
    .read_data(core_read_data),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

endmodule
