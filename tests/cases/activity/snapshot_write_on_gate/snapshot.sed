# Load the write strobe through the write gate, so that it stays set after the first write slot
/^  always_ff @(posedge clk or negedge rst_n) begin$/{
N
N
s/^  always_ff @(posedge clk or negedge rst_n) begin\(\n    if (!rst_n) begin\n      write <= 1'b0;\)/  logic write_clk;\n\n  always_ff @(posedge write_clk or negedge rst_n) begin\1/
}
/^  logic write_clk;$/d
