// Single-port SRAM wrapper

module sram_1p #(
  parameter int WIDTH = 48,
  parameter int ADDR_BITS = 8,
  parameter bit USE_MASK = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 mbist_mode,

  input  logic                 request,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,
  input  logic [WIDTH-1:0]     wmask,
  output logic [WIDTH-1:0]     rdata,

  input  logic                 bist_request,
  input  logic                 bist_write,
  input  logic [7:0]           bist_addr,
  input  logic [1:0]           bist_background,
  input  logic                 bist_check,
  output logic                 bist_fail
);

  // Input registers next to the macro. They have no reset, so that an
  // asynchronous core reset never moves a RAM input inside its hold window.
  logic                 request_q;
  logic                 write_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [WIDTH-1:0]     wdata_q;
  logic [WIDTH-1:0]     wmask_q;

  always_ff @(posedge clk) begin
    request_q <= request;
    write_q <= write;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  if (USE_MASK) begin : gen_mask
    always_ff @(posedge clk) begin
      wmask_q <= wmask;
    end
  end else begin : gen_no_mask
    assign wmask_q = '1;
  end

  // BIST port registers
  logic                 bist_in_range;
  logic                 bist_request_q;
  logic                 bist_write_q;
  logic [ADDR_BITS-1:0] bist_addr_q;
  logic [1:0]           bist_background_q;

  if (ADDR_BITS < 8) begin : gen_short
    assign bist_in_range = (bist_addr[7:ADDR_BITS] == '0);
  end else begin : gen_full
    assign bist_in_range = 1'b1;
  end

  always_ff @(posedge clk) begin
    bist_request_q <= bist_request & bist_in_range;
    bist_write_q <= bist_write;
    bist_addr_q <= bist_addr[ADDR_BITS-1:0];
    bist_background_q <= bist_background;
  end

  // Drive macro pins
  logic             ram_enable;
  logic             ram_write;
  logic             ram_read;
  logic             bist_enable;
  logic             bist_ram_write;
  logic             bist_ram_read;
  logic [WIDTH-1:0] bist_data;
  logic [WIDTH-1:0] ram_dout;

  assign ram_enable = request_q & ~test_mode;
  assign ram_write = write_q;
  assign ram_read = ~write_q;
  assign bist_enable = bist_request_q & ~test_mode;
  assign bist_ram_write = bist_write_q;
  assign bist_ram_read = ~bist_write_q;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_pattern
    assign bist_data[bit_index] = bist_background_q[bit_index % 2];
  end

  if (WIDTH == 48 && ADDR_BITS == 8) begin : gen_256x48
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(ram_enable), .A_WEN(ram_write), .A_REN(ram_read),
      .A_ADDR(addr_q), .A_DIN(wdata_q), .A_DLY(1'b1), .A_DOUT(ram_dout), .A_BM(wmask_q),
      .A_BIST_CLK(clk), .A_BIST_EN(mbist_mode), .A_BIST_MEN(bist_enable),
      .A_BIST_WEN(bist_ram_write), .A_BIST_REN(bist_ram_read), .A_BIST_ADDR(bist_addr_q),
      .A_BIST_DIN(bist_data), .A_BIST_BM({WIDTH{1'b1}})
    );
  end else if (WIDTH == 32 && ADDR_BITS == 8) begin : gen_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(ram_enable), .A_WEN(ram_write), .A_REN(ram_read),
      .A_ADDR(addr_q), .A_DIN(wdata_q), .A_DLY(1'b1), .A_DOUT(ram_dout), .A_BM(wmask_q),
      .A_BIST_CLK(clk), .A_BIST_EN(mbist_mode), .A_BIST_MEN(bist_enable),
      .A_BIST_WEN(bist_ram_write), .A_BIST_REN(bist_ram_read), .A_BIST_ADDR(bist_addr_q),
      .A_BIST_DIN(bist_data), .A_BIST_BM({WIDTH{1'b1}})
    );
  end else if (WIDTH == 64 && ADDR_BITS == 8) begin : gen_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(ram_enable), .A_WEN(ram_write), .A_REN(ram_read),
      .A_ADDR(addr_q), .A_DIN(wdata_q), .A_DLY(1'b1), .A_DOUT(ram_dout), .A_BM(wmask_q),
      .A_BIST_CLK(clk), .A_BIST_EN(mbist_mode), .A_BIST_MEN(bist_enable),
      .A_BIST_WEN(bist_ram_write), .A_BIST_REN(bist_ram_read), .A_BIST_ADDR(bist_addr_q),
      .A_BIST_DIN(bist_data), .A_BIST_BM({WIDTH{1'b1}})
    );
  end else begin : gen_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(ram_enable), .A_WEN(ram_write), .A_REN(ram_read),
      .A_ADDR(addr_q), .A_DIN(wdata_q), .A_DLY(1'b1), .A_DOUT(ram_dout), .A_BM(wmask_q),
      .A_BIST_CLK(clk), .A_BIST_EN(mbist_mode), .A_BIST_MEN(bist_enable),
      .A_BIST_WEN(bist_ram_write), .A_BIST_REN(bist_ram_read), .A_BIST_ADDR(bist_addr_q),
      .A_BIST_DIN(bist_data), .A_BIST_BM({WIDTH{1'b1}})
    );
  end

  // Capture read data at the pins
  always_ff @(posedge clk) begin
    rdata <= ram_dout;
  end

  // Compare slice, aligned with the capture register
  logic       check_stage1;
  logic       check_stage2;
  logic       check_stage3;
  logic [1:0] expect_stage2;
  logic [1:0] expect_stage3;
  logic       mismatch;

  always_ff @(posedge clk) begin
    check_stage1 <= bist_check & bist_in_range;
    check_stage2 <= check_stage1;
    check_stage3 <= check_stage2;
    expect_stage2 <= bist_background_q;
    expect_stage3 <= expect_stage2;
  end

  always_comb begin
    mismatch = 1'b0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (rdata[bit_index] != expect_stage3[bit_index % 2]) begin
        mismatch = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (check_stage3 && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
