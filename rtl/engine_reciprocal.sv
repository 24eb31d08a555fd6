// Engine reciprocal

module engine_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [30:0] denominator,
  output logic        valid,
  output logic [16:0] reciprocal
);

  logic [30:0] remainder;
  logic [30:0] divisor;
  logic [17:0] quotient;
  logic [4:0]  count;
  logic        busy;
  logic [31:0] doubled;
  logic        fits;

  // Count 18 quotient bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      valid <= 1'b0;
      count <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      valid <= 1'b0;
      count <= 5'd17;
    end else if (busy) begin
      count <= count - 5'd1;
      if (count == 5'd0) begin
        busy <= 1'b0;
        valid <= 1'b1;
      end
    end
  end

  // Double the remainder and try the divisor
  assign doubled = {remainder, 1'b0};
  assign fits = doubled >= {1'b0, divisor};

  // Divide 2^39 by restoring division. The divisor is at least 2^22, so
  // the quotient bits above bit 17 are zero and the remainder starts from
  // the upper part of the dividend, 2^21.
  logic divide_clk;

  clock_gate u_divide_gate (
    .clk(clk),
    .enable(start | busy),
    .scan_en(scan_en),
    .gated_clk(divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (start) begin
      remainder <= 31'h0020_0000;
      divisor <= denominator;
      quotient <= 18'd0;
    end else begin
      remainder <= fits ? 31'(doubled - {1'b0, divisor}) : doubled[30:0];
      quotient <= {quotient[16:0], fits};
    end
  end

  // Limit to 2^17 - 1
  assign reciprocal = quotient[17] ? 17'h1FFFF : quotient[16:0];

endmodule
