// Carrier NCO

module carrier_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        take,
  input  logic [31:0] carrier_rate,
  input  logic        phase_write,
  input  logic [31:0] phase_wdata,
  input  logic        epoch_strobe,
  output logic [31:0] phase,
  output logic [31:0] epoch_phase,
  output logic [2:0]  replica_index
);

  logic [31:0] rate;

  // Register the rate next to the adder
  // The rate comes across the die from the register file. Registering it
  // here gives that wire a whole cycle, and a new rate takes effect one
  // cycle later. The copy loads only when the two differ.
  gated_register #(.WIDTH(32)) u_rate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(carrier_rate != rate),
    .d(carrier_rate),
    .q(rate)
  );

  // Advance at the take, a write wins
  gated_register #(.WIDTH(32)) u_phase (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(phase_write | take),
    .d(phase_write ? phase_wdata : phase + rate),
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

  assign replica_index = phase[31:29];

endmodule
