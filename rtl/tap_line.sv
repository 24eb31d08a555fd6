// Tap line and tap select

module tap_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         shift,
  input  logic [111:0] sample_word,
  input  logic [4:0]   tap_select,
  output logic [335:0] taps,
  output logic [15:0]  tap_selected
);

  localparam int ELEMENTS = 7;

  logic shift_clk;

  clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift),
    .scan_en(scan_en),
    .gated_clk(shift_clk)
  );

  // Shift each element by one sample
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
    end else begin
      for (int element = 0; element < ELEMENTS; element++) begin
        taps[48*element +: 16] <= sample_word[16*element +: 16];
        taps[48*element+16 +: 32] <= taps[48*element +: 32];
      end
    end
  end

  // Select one tap for both lanes
  logic [511:0] tap_table;

  assign tap_table = {176'd0, taps};

  always_ff @(posedge clk) begin
    tap_selected <= tap_table[16*tap_select +: 16];
  end

endmodule
