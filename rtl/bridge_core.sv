// Core side of the AHB bridge

module bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic        core_up,
  input  logic        fabric_ready,
  input  logic        request_toggle,
  output logic        ack_toggle,
  input  logic [15:0] fabric_address,
  input  logic        fabric_write,
  input  logic [31:0] fabric_wdata,
  output logic [31:0] read_data,

  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  logic request_seen;
  logic start;
  logic busy;
  logic dropped;

  // Raise own ready level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // Start on a new request toggle
  assign start = fabric_ready && (request_toggle != request_seen) && !busy;

  // Follow the toggle while the fabric is not ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else if (!fabric_ready || start) begin
      request_seen <= request_toggle;
    end
  end

  // Track the register access
  // An access stays busy until the register file answers, even when the
  // fabric was reset meanwhile. Its acknowledge is then dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_request <= 1'b0;
      busy <= 1'b0;
      dropped <= 1'b0;
    end else begin
      reg_request <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (reg_ack) begin
        busy <= 1'b0;
      end
      if (start) begin
        dropped <= 1'b0;
      end else if (!fabric_ready) begin
        dropped <= 1'b1;
      end
    end
  end

  // Send acknowledge toggle
  // reg_ack is high in the cycle before the register file loads its read
  // data, so the toggle changes at that same edge. The toggle is cleared
  // while the fabric is not ready, so that the fabric's synchronizer, which
  // restarts from 0 after a fabric reset, sees no change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (!fabric_ready) begin
      ack_toggle <= 1'b0;
    end else if (reg_ack && busy && !dropped) begin
      ack_toggle <= !ack_toggle;
    end
  end

  // Copy the transfer under the toggle
  logic transfer_clk;

  clock_gate u_transfer_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    reg_addr <= fabric_address;
    reg_write <= fabric_write;
    reg_wdata <= fabric_wdata;
  end

  // Pass read data to the fabric
  // The register file loads it at the edge of the acknowledge toggle and
  // holds it until the next request, which the fabric sends only after the
  // response. It has no reset, so data acknowledged just before a core reset
  // stays valid.
  assign read_data = reg_rdata;

endmodule
