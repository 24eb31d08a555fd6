# Load the request and write strobes through the input gate, so that they hold their last value
/^  always_ff @(posedge clk) begin$/{
N
s/^  always_ff @(posedge clk) begin\n    request_q <= request;/  always_ff @(posedge input_clk) begin\n    request_q <= request;/
}
