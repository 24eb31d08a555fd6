// Code NCO

module code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        take,
  input  logic [31:0] code_rate,
  input  logic [13:0] code_length,
  input  logic        phase_write,
  input  logic [31:0] phase_wdata,
  input  logic        epoch_strobe,
  input  logic        fetch_done,
  output logic        fetch_start,
  output logic [12:0] early_chip,
  output logic [12:0] prompt_chip,
  output logic [12:0] late_chip,
  output logic        wrap,
  output logic [31:0] live_phase,
  output logic [31:0] epoch_phase
);

  logic [31:0] rate;
  logic [31:0] phase;
  logic        pending;
  logic [31:0] pending_phase;
  logic [13:0] fetch_length;
  logic [13:0] length;
  logic        length_changed;
  logic [31:0] advance;
  logic signed [33:0] advance_wrapped;
  logic [31:0] fetch_phase;
  logic [13:0] next_chip;
  logic signed [14:0] next_reduced;
  logic [12:0] early_next;
  logic [12:0] late_previous;

  // Register the rate next to the adder, loading only a new rate
  gated_register #(.WIDTH(32)) u_rate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(code_rate != rate),
    .d(code_rate),
    .q(rate)
  );

  // Follow the code length for the fetch
  assign length_changed = code_length != fetch_length;

  gated_register #(.WIDTH(14), .RESET_VALUE(14'd8192)) u_fetch_length (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(length_changed),
    .d(code_length),
    .q(fetch_length)
  );

  // Hold a written phase until its chips are in
  // A take in between still sees the old phase and chips, and the written
  // value then replaces its advance, as if the write came after the take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (phase_write) begin
      pending <= 1'b1;
    end else if (fetch_done) begin
      pending <= 1'b0;
    end
  end

  gated_register #(.WIDTH(32)) u_pending_phase (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(phase_write),
    .d(phase_wdata),
    .q(pending_phase)
  );

  // Take the length of the fetched chips
  gated_register #(.WIDTH(14), .RESET_VALUE(14'd8192)) u_length (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(fetch_done),
    .d(fetch_length),
    .q(length)
  );

  // Advance by the rate and wrap at the length
  assign advance = phase + rate;
  assign advance_wrapped = {2'b00, phase} + {2'b00, rate} - {1'b0, length, 19'd0};
  assign wrap = advance_wrapped >= 34'sd0;

  gated_register #(.WIDTH(32)) u_phase (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load((fetch_done & pending) | take),
    .d((fetch_done && pending) ? pending_phase : (wrap ? advance_wrapped[31:0] : advance)),
    .q(phase)
  );

  // Copy at the epoch
  gated_register #(.WIDTH(32)) u_epoch_phase (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(epoch_strobe),
    .d(phase),
    .q(epoch_phase)
  );

  // Fetch again after every change
  assign fetch_start = take | phase_write | length_changed;
  assign fetch_phase = pending ? pending_phase : phase;

  // Show a written phase at once
  assign live_phase = fetch_phase;

  // Find the early, prompt and late chips
  assign next_chip = {1'b0, fetch_phase[31:19]} + 14'd1;
  assign next_reduced = {1'b0, next_chip} - {1'b0, fetch_length};
  assign early_next = (next_reduced < 15'sd0) ? next_chip[12:0] : next_reduced[12:0];
  assign late_previous = (fetch_phase[31:19] == 13'd0) ? 13'(fetch_length - 14'd1) : fetch_phase[31:19] - 13'd1;

  assign prompt_chip = fetch_phase[31:19];
  assign early_chip = fetch_phase[18] ? early_next : prompt_chip;
  assign late_chip = fetch_phase[18] ? prompt_chip : late_previous;

endmodule
