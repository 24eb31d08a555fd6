// Single-port SRAM wrapper

module sram_1p #(
  parameter int WIDTH = 48,
  parameter int ADDR_BITS = 8,
  parameter bit USE_MASK = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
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
  // The request and write strobes stay on the free clock, so that they clear
  // in the cycle after a request. Address, data and mask load only with a
  // request.
  logic                 request_q;
  logic                 write_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [WIDTH-1:0]     wdata_q;
  logic [WIDTH-1:0]     wmask_q;
  logic                 input_clk;

  always_ff @(posedge clk) begin
    request_q <= request;
    write_q <= write;
  end

  clock_gate u_input_gate (
    .clk(clk),
    .enable(request),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

  if (USE_MASK) begin : gen_mask
    always_ff @(posedge input_clk) begin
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

  // Gate the BIST bank open in BIST and in test mode, so that scan capture
  // still observes it
  logic bist_clk;

  clock_gate u_bist_gate (
    .clk(clk),
    .enable(mbist_mode | test_mode),
    .scan_en(scan_en),
    .gated_clk(bist_clk)
  );

  always_ff @(posedge clk) begin
    bist_request_q <= bist_request & bist_in_range;
    bist_write_q <= bist_write;
  end

  always_ff @(posedge bist_clk) begin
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

  // Memory bypass for scan capture. In test_mode the macro is disabled, so
  // its output holds no known value. The capture register then loads its
  // RAM's registered inputs instead: the write data, with the write mask,
  // the address, the request, the write select and the BIST port's inputs
  // folded in by XOR at fixed bit positions. Both the cones that drive the
  // RAM and the logic behind the capture register are observed in capture.
  localparam int BIST_FOLD = 16;
  logic [WIDTH-1:0] bypass_fold;
  logic [WIDTH-1:0] bypass_data;

  always_comb begin
    bypass_fold = '0;
    bypass_fold[ADDR_BITS-1:0] = addr_q;
    bypass_fold[ADDR_BITS] = request_q;
    bypass_fold[ADDR_BITS+1] = write_q;
    bypass_fold[BIST_FOLD+ADDR_BITS-1:BIST_FOLD] = bist_addr_q;
    bypass_fold[BIST_FOLD+ADDR_BITS] = bist_request_q;
    bypass_fold[BIST_FOLD+ADDR_BITS+1] = bist_write_q;
    bypass_fold[BIST_FOLD+ADDR_BITS+3:BIST_FOLD+ADDR_BITS+2] = bist_background_q;
  end

  assign bypass_data = wdata_q ^ wmask_q ^ bypass_fold;

  // Capture read data at the pins in the cycle after an access, and every
  // cycle in test mode. The macro's output changes only at an access.
  logic access_q;
  logic capture_clk;

  always_ff @(posedge clk) begin
    access_q <= request_q | bist_request_q;
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(access_q | test_mode),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= test_mode ? bypass_data : ram_dout;
  end

  // Compare slice, aligned with the capture register
  logic       check_stage1;
  logic       check_stage2;
  logic       check_stage3;
  logic [1:0] expect_stage2;
  logic [1:0] expect_stage3;
  logic       mismatch;

  // The check stages take the core reset, because their gate stays closed
  // in func mode and MBIST_STATUS must read 0 from any start state
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage1 <= 1'b0;
      check_stage2 <= 1'b0;
      check_stage3 <= 1'b0;
    end else begin
      check_stage1 <= bist_check & bist_in_range;
      check_stage2 <= check_stage1;
      check_stage3 <= check_stage2;
    end
  end

  always_ff @(posedge bist_clk) begin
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

  // Fail only in BIST, since the check stages hold their last value once
  // the BIST gate closes
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (check_stage3 && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
