// Beamformer lane

module bf_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        enable,
  input  logic        half,
  input  logic        capture,
  input  logic [63:0] weight_word,
  input  logic [15:0] tap,
  output logic [63:0] result,
  output logic        saturated
);

  // Pick the weight half
  logic [31:0]        weight;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [7:0]  tap_i;
  logic signed [7:0]  tap_q;

  assign weight = half ? weight_word[63:32] : weight_word[31:0];
  assign weight_i = weight[15:0];
  assign weight_q = weight[31:16];
  assign tap_i = tap[7:0];
  assign tap_q = tap[15:8];

  // Multiply stage
  logic               product_clk;
  logic signed [24:0] product_i;
  logic signed [24:0] product_q;
  logic               enable_q;
  logic               clear_q;

  clock_gate u_product_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= 25'(weight_i * tap_i) + 25'(weight_q * tap_q);
    product_q <= 25'(weight_i * tap_q) - 25'(weight_q * tap_i);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      enable_q <= enable;
      clear_q <= clear;
    end
  end

  // Accumulate stage
  logic               acc_clk;
  logic signed [29:0] acc_i;
  logic signed [29:0] acc_q;
  logic signed [29:0] base_i;
  logic signed [29:0] base_q;

  clock_gate u_acc_gate (
    .clk(clk),
    .enable(enable_q | clear_q),
    .scan_en(scan_en),
    .gated_clk(acc_clk)
  );

  assign base_i = clear_q ? 30'sd0 : acc_i;
  assign base_q = clear_q ? 30'sd0 : acc_q;

  // A clear without enable discards the lane's results
  always_ff @(posedge acc_clk) begin
    if (enable_q) begin
      acc_i <= base_i + 30'(product_i);
      acc_q <= base_q + 30'(product_q);
    end else begin
      acc_i <= 30'sd0;
      acc_q <= 30'sd0;
    end
  end

  // Shift and clamp the sums
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        clamp_i;
  logic        clamp_q;

  assign clamp_i = (acc_i[29:23] != {7{acc_i[29]}});
  assign clamp_q = (acc_q[29:23] != {7{acc_q[29]}});
  assign out_i = clamp_i ? {acc_i[29], {15{~acc_i[29]}}} : acc_i[23:8];
  assign out_q = clamp_q ? {acc_q[29], {15{~acc_q[29]}}} : acc_q[23:8];

  // Hold the first link while the second accumulates
  logic        first_clk;
  logic [31:0] first_out;
  logic        first_clamp;

  clock_gate u_first_gate (
    .clk(clk),
    .enable(clear_q),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (enable_q) begin
      first_out <= {out_q, out_i};
      first_clamp <= clamp_i | clamp_q;
    end else begin
      first_out <= 32'd0;
      first_clamp <= 1'b0;
    end
  end

  assign result = {out_q, out_i, first_out};

  // Report a clamp once per capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= capture & (clamp_i | clamp_q | first_clamp);
    end
  end

endmodule
