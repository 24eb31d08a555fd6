// Two-stage 18 x 18 multiplier

module engine_multiplier (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable_partial,
  input  logic               enable_product,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  // Split b into a low unsigned and a high signed half
  logic signed [9:0]  b_low;
  logic signed [8:0]  b_high;
  logic signed [27:0] partial_low;
  logic signed [26:0] partial_high;

  assign b_low = {1'b0, b[8:0]};
  assign b_high = b[17:9];

  // Form the partial products
  logic partial_clk;

  clock_gate u_partial_gate (
    .clk(clk),
    .enable(enable_partial),
    .scan_en(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low <= a * b_low;
    partial_high <= a * b_high;
  end

  // Add the halves
  logic product_clk;

  clock_gate u_product_gate (
    .clk(clk),
    .enable(enable_product),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= 36'(partial_low) + (36'(partial_high) <<< 9);
  end

endmodule
