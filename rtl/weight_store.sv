// Weight RAMs, active and shadow

module weight_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic        mbist_mode,
  input  logic        sample_accept,

  input  logic        lane_read,
  input  logic [5:0]  lane_read_addr,
  output logic [63:0] lane_word,

  input  logic        ws_write,
  input  logic        ws_write_both,
  input  logic [5:0]  ws_write_addr,
  input  logic [63:0] ws_write_data,
  input  logic [63:0] ws_write_mask,
  input  logic        ws_read,
  input  logic [5:0]  ws_read_addr,
  output logic [63:0] ws_read_data,
  output logic        ws_read_valid,
  input  logic        ws_swap_request,
  output logic        ws_swap_done,

  input  logic        fw_request,
  input  logic [5:0]  fw_addr,
  output logic        fw_ack,
  output logic [63:0] fw_data,

  input  logic        bist_request,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_background,
  input  logic        bist_check,
  output logic [1:0]  bist_fail
);

  // Swap roles at an accepted sample
  logic active_b;
  logic swap;

  assign swap = sample_accept & ws_swap_request;
  assign ws_swap_done = swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_b <= 1'b0;
    end else if (swap) begin
      active_b <= ~active_b;
    end
  end

  // Issue a firmware read at once, or hold it until the engine leaves the
  // shadow
  logic       fw_pending;
  logic [5:0] fw_addr_q;
  logic [5:0] fw_read_addr;
  logic       fw_issue;
  logic       shadow_busy;

  assign shadow_busy = ws_write | ws_read | swap;
  assign fw_issue = (fw_request | fw_pending) & ~shadow_busy;
  assign fw_read_addr = fw_pending ? fw_addr_q : fw_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_pending <= 1'b0;
      fw_addr_q <= 6'd0;
    end else if (fw_request && shadow_busy) begin
      fw_pending <= 1'b1;
      fw_addr_q <= fw_addr;
    end else if (fw_issue) begin
      fw_pending <= 1'b0;
    end
  end

  // Route the requests by role
  logic       lane_go;
  logic       shadow_read;
  logic [5:0] shadow_addr;
  logic       a_active;
  logic       a_write;
  logic       b_write;
  logic       a_request;
  logic       b_request;
  logic [5:0] a_addr;
  logic [5:0] b_addr;

  assign lane_go = lane_read & ~(ws_write & ws_write_both);
  assign shadow_read = ws_read | fw_issue;
  assign shadow_addr = ws_read ? ws_read_addr : fw_read_addr;
  assign a_active = ~active_b;

  assign a_write = ws_write & (active_b | ws_write_both);
  assign b_write = ws_write & (a_active | ws_write_both);
  assign a_request = ~mbist_mode & (a_write | (a_active ? lane_go : shadow_read));
  assign b_request = ~mbist_mode & (b_write | (a_active ? shadow_read : lane_go));
  assign a_addr = a_write ? ws_write_addr : (a_active ? lane_read_addr : shadow_addr);
  assign b_addr = b_write ? ws_write_addr : (a_active ? shadow_addr : lane_read_addr);

  // Weight RAMs
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;

  sram_1p #(
    .WIDTH(64),
    .ADDR_BITS(6),
    .USE_MASK(1)
  ) u_ram_a (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .request(a_request),
    .write(a_write),
    .addr(a_addr),
    .wdata(ws_write_data),
    .wmask(ws_write_mask),
    .rdata(a_rdata),
    .bist_request(bist_request),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_check(bist_check),
    .bist_fail(bist_fail[0])
  );

  sram_1p #(
    .WIDTH(64),
    .ADDR_BITS(6),
    .USE_MASK(1)
  ) u_ram_b (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .request(b_request),
    .write(b_write),
    .addr(b_addr),
    .wdata(ws_write_data),
    .wmask(ws_write_mask),
    .rdata(b_rdata),
    .bist_request(bist_request),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_check(bist_check),
    .bist_fail(bist_fail[1])
  );

  // Follow each read to its capture register
  logic [2:0] lane_pending;
  logic [2:0] lane_from_b;
  logic [2:0] shadow_pending;
  logic [2:0] shadow_from_b;
  logic [2:0] shadow_for_fw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pending <= 3'd0;
      lane_from_b <= 3'd0;
      shadow_pending <= 3'd0;
      shadow_from_b <= 3'd0;
      shadow_for_fw <= 3'd0;
    end else begin
      lane_pending <= {lane_pending[1:0], lane_go};
      lane_from_b <= {lane_from_b[1:0], active_b};
      shadow_pending <= {shadow_pending[1:0], shadow_read};
      shadow_from_b <= {shadow_from_b[1:0], a_active};
      shadow_for_fw <= {shadow_for_fw[1:0], ~ws_read};
    end
  end

  // Register the weight next to the RAMs
  logic lane_word_clk;

  clock_gate u_lane_word_gate (
    .clk(clk),
    .enable(lane_pending[2]),
    .scan_en(scan_en),
    .gated_clk(lane_word_clk)
  );

  always_ff @(posedge lane_word_clk) begin
    lane_word <= lane_from_b[2] ? b_rdata : a_rdata;
  end

  // Return shadow reads to the engine or to firmware
  logic [63:0] shadow_word;

  logic shadow_word_clk;

  clock_gate u_shadow_word_gate (
    .clk(clk),
    .enable(shadow_pending[2]),
    .scan_en(scan_en),
    .gated_clk(shadow_word_clk)
  );

  always_ff @(posedge shadow_word_clk) begin
    shadow_word <= shadow_from_b[2] ? b_rdata : a_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ws_read_valid <= 1'b0;
    end else begin
      ws_read_valid <= shadow_pending[2] & ~shadow_for_fw[2];
    end
  end

  assign ws_read_data = shadow_word;

  // Hand a firmware read to the register file from the RAM's capture
  // register, in the cycle before shadow_word would take it
  assign fw_ack = shadow_pending[2] & shadow_for_fw[2];
  assign fw_data = shadow_from_b[2] ? b_rdata : a_rdata;

endmodule
