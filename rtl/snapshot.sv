// Snapshot writer and RAMs

module snapshot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         mbist_mode,

  input  logic         sample_accept,
  input  logic [335:0] taps,
  input  logic         take,
  input  logic [127:0] reference,

  input  logic         arm,
  input  logic [1:0]   link,
  output logic         done,
  output logic         bank,
  input  logic         read,
  input  logic [2:0]   read_addr,
  output logic [63:0]  read_data,

  input  logic         bist_request,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_background,
  input  logic         bist_check,
  output logic [1:0]   bist_fail
);

  // Arm for the next accepted sample
  logic       armed;
  logic [1:0] link_q;
  logic       start;

  assign start = sample_accept && (armed || (arm && !mbist_mode));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      link_q <= 2'd0;
    end else begin
      if (arm && !mbist_mode) begin
        link_q <= link;
      end
      if (start) begin
        armed <= 1'b0;
      end else if (arm && !mbist_mode) begin
        armed <= 1'b1;
      end
    end
  end

  // Count the edges of the snapshot sample. The count waits at edge 49 for
  // the take, because the take of the previous sample falls at edge 2.
  logic       running;
  logic [5:0] edge_count;
  logic       tap_slot;
  logic       take_slot;
  logic       reference_slot;
  logic       last_write_slot;

  assign tap_slot = running && edge_count >= 6'd1 && edge_count <= 6'd6;
  assign take_slot = running && edge_count == 6'd49 && take;
  assign last_write_slot = running && edge_count == 6'd52;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      edge_count <= 6'd0;
      reference_slot <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        edge_count <= 6'd1;
      end else if (last_write_slot) begin
        running <= 1'b0;
      end else if (running && edge_count != 6'd49) begin
        edge_count <= edge_count + 6'd1;
      end else if (take_slot) begin
        edge_count <= edge_count + 6'd1;
      end
      reference_slot <= take_slot;
    end
  end

  // Form the write requests
  logic        write;
  logic [2:0]  write_addr;
  logic [63:0] write_data;
  logic [2:0]  word;
  logic [63:0] tap_word;

  assign word = 3'(edge_count - 6'd1);

  always_comb begin
    case (word)
      3'd0: tap_word = taps[63:0];
      3'd1: tap_word = taps[127:64];
      3'd2: tap_word = taps[191:128];
      3'd3: tap_word = taps[255:192];
      3'd4: tap_word = taps[319:256];
      default: tap_word = {48'd0, taps[335:320]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= tap_slot || reference_slot;
    end
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(tap_slot | reference_slot),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (tap_slot) begin
      write_addr <= word;
      write_data <= tap_word;
    end else begin
      write_addr <= 3'd6;
      write_data <= {30'd0, link_q, reference[32 * link_q +: 32]};
    end
  end

  // Report the finished bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      bank <= 1'b1;
    end else begin
      done <= last_write_slot;
      if (last_write_slot) begin
        bank <= ~bank;
      end
    end
  end

  // Steer writes to the other bank and reads to this one
  logic       request_a;
  logic       request_b;
  logic       write_a;
  logic       write_b;
  logic [7:0] addr_a;
  logic [7:0] addr_b;

  assign write_a = write && bank;
  assign write_b = write && !bank;
  assign request_a = write_a || (read && !bank);
  assign request_b = write_b || (read && bank);
  assign addr_a = {5'd0, write_a ? write_addr : read_addr};
  assign addr_b = {5'd0, write_b ? write_addr : read_addr};

  // RAMs
  logic [63:0] rdata_a;
  logic [63:0] rdata_b;

  sram_1p #(
    .WIDTH(64),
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
    .WIDTH(64),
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
    source <= {source[1:0], bank};
  end

  // Register the read data for the engine, loading only a change
  logic [63:0] read_next;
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
