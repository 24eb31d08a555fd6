// Sample input register

module sample_in #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mbist_mode,
  input  logic         sample_valid,
  input  logic [111:0] sample_data,
  output logic         sample_accept,
  output logic [111:0] sample_word,
  output logic         overrun_pulse
);

  localparam int PERIOD = 96 / LANES;

  logic [6:0] wait_count;
  logic       ready;
  logic       accept;
  logic       drop;

  assign ready = (wait_count == 7'd0);
  assign accept = sample_valid & ready & ~mbist_mode;
  assign drop = sample_valid & ~ready & ~mbist_mode;

  // Count down one sample period after each accept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 7'd0;
    end else if (accept) begin
      wait_count <= 7'(PERIOD - 1);
    end else if (!ready) begin
      wait_count <= wait_count - 7'd1;
    end
  end

  // Flag accepted and dropped samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_accept <= 1'b0;
      overrun_pulse <= 1'b0;
    end else begin
      sample_accept <= accept;
      overrun_pulse <= drop;
    end
  end

  // Input register
  // The gate's enable is the port decode itself, so the gate is placed at
  // the west edge beside the register and the path is timed under the
  // sample port's input budget. A registered enable would move the take a
  // cycle later.
  logic word_clk;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    sample_word <= sample_data;
  end

endmodule
