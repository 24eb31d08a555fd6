// Covariance RAM pair

module cov_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic        mbist_mode,

  input  logic        select,
  input  logic        read,
  input  logic [7:0]  read_addr,
  input  logic        write,
  input  logic        write_all,
  input  logic [7:0]  write_addr,
  input  logic [47:0] write_data,
  input  logic        swap,
  input  logic        role_reset,
  output logic [47:0] read_data,

  input  logic        bist_request,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_background,
  input  logic        bist_check,
  output logic [1:0]  bist_fail
);

  // Read role, 0 while RAM a is read
  logic role;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      role <= 1'b0;
    end else if (role_reset) begin
      role <= 1'b0;
    end else if (swap && select) begin
      role <= ~role;
    end
  end

  // Steer the requests
  logic       read_here;
  logic       write_partner;
  logic       write_reader;
  logic       request_a;
  logic       request_b;
  logic       write_a;
  logic       write_b;
  logic [7:0] addr_a;
  logic [7:0] addr_b;

  assign read_here = read && select;
  assign write_partner = write && select && !write_all;
  assign write_reader = write && write_all;

  assign write_a = role ? write_partner : write_reader;
  assign write_b = role ? write_reader : write_partner;
  assign request_a = write_a || (read_here && !role);
  assign request_b = write_b || (read_here && role);
  assign addr_a = write_a ? write_addr : read_addr;
  assign addr_b = write_b ? write_addr : read_addr;

  // RAMs
  logic [47:0] rdata_a;
  logic [47:0] rdata_b;

  sram_1p #(
    .WIDTH(48),
    .ADDR_BITS(8)
  ) u_ram_a (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .request(request_a),
    .write(write_a),
    .addr(addr_a),
    .wdata(write_data),
    .wmask('1),
    .rdata(rdata_a),
    .bist_request(bist_request),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_check(bist_check),
    .bist_fail(bist_fail[0])
  );

  sram_1p #(
    .WIDTH(48),
    .ADDR_BITS(8)
  ) u_ram_b (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .request(request_b),
    .write(write_b),
    .addr(addr_b),
    .wdata(write_data),
    .wmask('1),
    .rdata(rdata_b),
    .bist_request(bist_request),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_check(bist_check),
    .bist_fail(bist_fail[1])
  );

  // Track which RAM answers each read
  logic [2:0] source;

  always_ff @(posedge clk) begin
    source <= {source[1:0], role};
  end

  // Register the read data next to the channel, loading only a change
  logic [47:0] read_next;
  logic        read_clk;

  assign read_next = source[2] ? rdata_b : rdata_a;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_next != read_data),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_next;
  end

endmodule
