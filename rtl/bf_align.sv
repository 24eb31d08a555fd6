// Beam output alignment

module bf_align #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [LANES-1:0]   lane_capture,
  input  logic [LANES*64-1:0] lane_result,
  input  logic               take,
  output logic [127:0]       beam
);

  logic beam_clk;

  clock_gate u_beam_gate (
    .clk(clk),
    .enable(|lane_capture),
    .scan_en(scan_en),
    .gated_clk(beam_clk)
  );

  // Load both lanes' link pairs at once
  if (LANES == 2) begin : gen_two_lanes
    always_ff @(posedge beam_clk or negedge rst_n) begin
      if (!rst_n) begin
        beam <= '0;
      end else begin
        beam <= lane_result;
      end
    end
  end else begin : gen_one_lane
    // Shift in the pairs of the one lane
    always_ff @(posedge beam_clk or negedge rst_n) begin
      if (!rst_n) begin
        beam <= '0;
      end else begin
        beam <= {lane_result, beam[127:64]};
      end
    end
  end

endmodule
