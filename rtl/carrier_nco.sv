// Carrier NCO

module carrier_nco (
  input  logic        clk,
  input  logic        rst_n,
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
  // cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else begin
      rate <= carrier_rate;
    end
  end

  // Advance at the take, a write wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase_write) begin
      phase <= phase_wdata;
    end else if (take) begin
      phase <= phase + rate;
    end
  end

  // Copy at the epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_phase <= '0;
    end else if (epoch_strobe) begin
      epoch_phase <= phase;
    end
  end

  assign replica_index = phase[31:29];

endmodule
