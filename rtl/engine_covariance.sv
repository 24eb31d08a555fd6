// Engine covariance write path

module engine_covariance (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        valid,
  input  logic        diagonal,
  input  logic [47:0] entry,
  input  logic [27:0] product_real,
  input  logic [27:0] product_imag,
  input  logic [3:0]  m,
  input  logic        hold,
  output logic        write,
  output logic [47:0] write_data,
  output logic        saturated,
  output logic        diagonal_high
);

  // Stage valid bits
  logic valid_difference;
  logic valid_sum;
  logic diagonal_difference;
  logic diagonal_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_difference <= 1'b0;
      valid_sum <= 1'b0;
    end else if (flush) begin
      valid_difference <= 1'b0;
      valid_sum <= 1'b0;
    end else begin
      valid_difference <= valid;
      valid_sum <= valid_difference;
    end
  end

  always_ff @(posedge clk) begin
    diagonal_difference <= diagonal;
    diagonal_sum <= diagonal_difference;
  end

  // Subtract the rounded gain product
  logic signed [27:0] entry_real;
  logic signed [27:0] entry_imag;
  logic signed [27:0] difference_real;
  logic signed [27:0] difference_imag;

  assign entry_real = 28'($signed(entry[23:0]));
  assign entry_imag = 28'($signed(entry[47:24]));

  always_ff @(posedge clk) begin
    if (valid) begin
      difference_real <= entry_real - $signed(product_real);
      difference_imag <= entry_imag - $signed(product_imag);
    end
  end

  // Divide by lambda unless the hold flag is set
  logic [4:0]         shift_once;
  logic [4:0]         shift_twice;
  logic signed [29:0] sum_real;
  logic signed [29:0] sum_imag;

  assign shift_once = {1'b0, m};
  assign shift_twice = {m, 1'b0};

  always_ff @(posedge clk) begin
    if (valid_difference) begin
      if (hold) begin
        sum_real <= 30'(difference_real);
        sum_imag <= 30'(difference_imag);
      end else begin
        sum_real <= 30'(difference_real) + 30'(difference_real >>> shift_once) + 30'(difference_real >>> shift_twice);
        sum_imag <= 30'(difference_imag) + 30'(difference_imag >>> shift_once) + 30'(difference_imag >>> shift_twice);
      end
    end
  end

  // Saturate to 24 bits
  logic        over_real;
  logic        over_imag;
  logic [23:0] clamp_real;
  logic [23:0] clamp_imag;

  assign over_real = sum_real[29:23] != {7{sum_real[29]}};
  assign over_imag = sum_imag[29:23] != {7{sum_imag[29]}};
  assign clamp_real = over_real ? {sum_real[29], {23{~sum_real[29]}}} : sum_real[23:0];
  assign clamp_imag = over_imag ? {sum_imag[29], {23{~sum_imag[29]}}} : sum_imag[23:0];

  // Write a real diagonal
  assign write = valid_sum;
  assign write_data = {diagonal_sum ? 24'd0 : clamp_imag, clamp_real};
  assign saturated = valid_sum && (over_real || (over_imag && !diagonal_sum));
  assign diagonal_high = valid_sum && diagonal_sum && !clamp_real[23] && clamp_real[22];

endmodule
