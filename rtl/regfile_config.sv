// Configuration register on a gated clock

module regfile_config #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic enable;
  logic gated_clk;

  // The register takes its reset value asynchronously, so the gate opens
  // only to load
  assign enable = load;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= RESET_VALUE;
    end else begin
      q <= d;
    end
  end

endmodule
