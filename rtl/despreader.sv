// Carrier wipe-off and despreading

module despreader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         take,
  input  logic [31:0]  beam,
  input  logic [2:0]   replica_index,
  input  logic         early,
  input  logic         prompt,
  input  logic         late,
  input  logic         wrap,
  input  logic [12:0]  amplitude,
  output logic [191:0] dump,
  output logic [15:0]  dump_count,
  output logic         dump_pulse,
  output logic [31:0]  reference
);

  logic             cosine_double;
  logic             cosine_negative;
  logic             sine_negative;
  logic [15:0]      beam_i;
  logic [15:0]      beam_q;
  logic [17:0]      cosine_i;
  logic [17:0]      cosine_q;
  logic [17:0]      sine_i;
  logic [17:0]      sine_q;
  logic [2:0]       chips;
  logic [5:0][31:0] accumulator;
  logic [5:0][31:0] sum;
  logic [13:0]      cosine_amplitude;
  logic [13:0]      sine_amplitude;
  logic             reference_cosine_negative;
  logic             reference_sine_negative;
  logic [15:0]      reference_i;
  logic [15:0]      reference_q;
  logic             take_clk;
  logic             dump_enable;
  logic             dump_clk;

  // Decode the carrier replica
  // C and S are 1 or 2 in magnitude, and exactly one of them is 2.
  assign cosine_double = replica_index[1] == replica_index[0];
  assign cosine_negative = replica_index[2] ^ replica_index[1];
  assign sine_negative = replica_index[2];

  // Scale the beam by |C| and |S|
  assign beam_i = beam[15:0];
  assign beam_q = beam[31:16];
  assign cosine_i = cosine_double ? {beam_i[15], beam_i, 1'b0} : {{2{beam_i[15]}}, beam_i};
  assign cosine_q = cosine_double ? {beam_q[15], beam_q, 1'b0} : {{2{beam_q[15]}}, beam_q};
  assign sine_i = cosine_double ? {{2{beam_i[15]}}, beam_i} : {beam_i[15], beam_i, 1'b0};
  assign sine_q = cosine_double ? {{2{beam_q[15]}}, beam_q} : {beam_q[15], beam_q, 1'b0};

  // Add chip * conj(c) * y to each accumulator
  // Fields run EI, EQ, PI, PQ, LI, LQ from the low end.
  assign chips = {late, prompt, early};

  for (genvar chip = 0; chip < 3; chip++) begin : gen_chip
    despread_sum u_in_phase (
      .accumulator(accumulator[2 * chip]),
      .first(cosine_i),
      .first_negative(cosine_negative ^ chips[chip]),
      .second(sine_q),
      .second_negative(sine_negative ^ chips[chip]),
      .sum(sum[2 * chip])
    );

    despread_sum u_quadrature (
      .accumulator(accumulator[2 * chip + 1]),
      .first(cosine_q),
      .first_negative(cosine_negative ^ chips[chip]),
      .second(sine_i),
      .second_negative(!sine_negative ^ chips[chip]),
      .sum(sum[2 * chip + 1])
    );
  end

  // Form the reference A * chip * c
  assign cosine_amplitude = cosine_double ? {amplitude, 1'b0} : {1'b0, amplitude};
  assign sine_amplitude = cosine_double ? {1'b0, amplitude} : {amplitude, 1'b0};
  assign reference_cosine_negative = cosine_negative ^ prompt;
  assign reference_sine_negative = sine_negative ^ prompt;
  assign reference_i = reference_cosine_negative ? -{2'b00, cosine_amplitude} : {2'b00, cosine_amplitude};
  assign reference_q = reference_sine_negative ? -{2'b00, sine_amplitude} : {2'b00, sine_amplitude};

  // Gate the take bank
  clock_gate u_take_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(take_clk)
  );

  // Accumulate, or restart after a wrap
  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      reference <= '0;
    end else begin
      accumulator <= wrap ? '0 : sum;
      reference <= {reference_q, reference_i};
    end
  end

  // Gate the dump bank
  assign dump_enable = take & wrap;

  clock_gate u_dump_gate (
    .clk(clk),
    .enable(dump_enable),
    .scan_en(scan_en),
    .gated_clk(dump_clk)
  );

  // Dump at the wrap
  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump <= '0;
      dump_count <= '0;
    end else begin
      dump <= sum;
      dump_count <= dump_count + 16'd1;
    end
  end

  // Flag the new dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_pulse <= 1'b0;
    end else begin
      dump_pulse <= dump_enable;
    end
  end

endmodule
