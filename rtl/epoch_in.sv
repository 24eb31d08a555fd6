// Epoch input

module epoch_in (
  input  logic clk,
  input  logic rst_n,
  input  logic epoch,
  output logic epoch_strobe
);

  logic epoch_port;

  // Register at the port, then next to the correlators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_port <= 1'b0;
      epoch_strobe <= 1'b0;
    end else begin
      epoch_port <= epoch;
      epoch_strobe <= epoch_port;
    end
  end

endmodule
