// Engine vector register bank

module engine_bank #(
  parameter int WIDTH = 36,
  parameter int COUNT = 21,
  parameter int GROUP = 1
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   write,
  input  logic [4:0]             write_group,
  input  logic [GROUP*WIDTH-1:0] write_data,
  input  logic [4:0]             read_index,
  output logic [WIDTH-1:0]       read_data
);

  localparam int GROUPS = (COUNT + GROUP - 1) / GROUP;

  // Gate one clock per group of elements
  logic [GROUPS-1:0] group_clk;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    clock_gate u_clock_gate (
      .clk(clk),
      .enable(write && write_group == 5'(group)),
      .scan_en(scan_en),
      .gated_clk(group_clk[group])
    );
  end

  // Hold the elements
  logic [COUNT*WIDTH-1:0] elements;

  for (genvar element = 0; element < COUNT; element++) begin : gen_element
    logic [WIDTH-1:0] value;

    always_ff @(posedge group_clk[element / GROUP]) begin
      value <= write_data[(element % GROUP) * WIDTH +: WIDTH];
    end

    assign elements[element * WIDTH +: WIDTH] = value;
  end

  // Select one element
  always_comb begin
    read_data = elements[0 +: WIDTH];
    for (int element = 1; element < COUNT; element++) begin
      if (read_index == 5'(element)) begin
        read_data = elements[element * WIDTH +: WIDTH];
      end
    end
  end

endmodule
