// Engine complex multiply-accumulate

module engine_mac (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               operand_valid,
  input  logic               partial_valid,
  input  logic               product_valid,
  input  logic signed [17:0] a_real,
  input  logic signed [17:0] a_imag,
  input  logic signed [17:0] b_real,
  input  logic signed [17:0] b_imag,
  input  logic               load,
  input  logic [47:0]        bias_real,
  input  logic [47:0]        bias_imag,
  input  logic [3:0]         negate,
  output logic [47:0]        acc_real,
  output logic [47:0]        acc_imag
);

  // Four real products
  logic signed [35:0] product_rr;
  logic signed [35:0] product_ii;
  logic signed [35:0] product_ri;
  logic signed [35:0] product_ir;

  engine_multiplier u_multiplier_rr (
    .clk(clk),
    .scan_en(scan_en),
    .enable_partial(operand_valid),
    .enable_product(partial_valid),
    .a(a_real),
    .b(b_real),
    .product(product_rr)
  );

  engine_multiplier u_multiplier_ii (
    .clk(clk),
    .scan_en(scan_en),
    .enable_partial(operand_valid),
    .enable_product(partial_valid),
    .a(a_imag),
    .b(b_imag),
    .product(product_ii)
  );

  engine_multiplier u_multiplier_ri (
    .clk(clk),
    .scan_en(scan_en),
    .enable_partial(operand_valid),
    .enable_product(partial_valid),
    .a(a_real),
    .b(b_imag),
    .product(product_ri)
  );

  engine_multiplier u_multiplier_ir (
    .clk(clk),
    .scan_en(scan_en),
    .enable_partial(operand_valid),
    .enable_product(partial_valid),
    .a(a_imag),
    .b(b_real),
    .product(product_ir)
  );

  // Sign-extend and invert the products to be subtracted
  logic [47:0] term_rr;
  logic [47:0] term_ii;
  logic [47:0] term_ri;
  logic [47:0] term_ir;

  assign term_rr = 48'(product_rr) ^ {48{negate[0]}};
  assign term_ii = 48'(product_ii) ^ {48{negate[1]}};
  assign term_ri = 48'(product_ri) ^ {48{negate[2]}};
  assign term_ir = 48'(product_ir) ^ {48{negate[3]}};

  // Start from the bias on the first product of a sum
  logic [47:0] base_real;
  logic [47:0] base_imag;

  assign base_real = load ? bias_real : acc_real;
  assign base_imag = load ? bias_imag : acc_imag;

  // Accumulate, completing the negations with carries
  logic acc_clk;

  clock_gate u_acc_gate (
    .clk(clk),
    .enable(product_valid),
    .scan_en(scan_en),
    .gated_clk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_real <= base_real + term_rr + term_ii + 48'(negate[0]) + 48'(negate[1]);
    acc_imag <= base_imag + term_ri + term_ir + 48'(negate[2]) + 48'(negate[3]);
  end

endmodule
