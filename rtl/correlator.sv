// Link correlator

module correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         mbist_mode,

  input  logic         take,
  input  logic [31:0]  beam,
  input  logic         epoch_strobe,

  input  logic [31:0]  carrier_rate,
  input  logic [31:0]  code_rate,
  input  logic [13:0]  code_length,
  input  logic [12:0]  amplitude,
  input  logic         carrier_phase_write,
  input  logic         code_phase_write,
  input  logic [31:0]  phase_wdata,
  output logic [31:0]  carrier_phase,
  output logic [31:0]  code_phase,
  output logic [31:0]  epoch_carrier_phase,
  output logic [31:0]  epoch_code_phase,

  output logic [191:0] dump,
  output logic [15:0]  dump_count,
  output logic         dump_pulse,
  output logic [31:0]  reference,

  input  logic         code_request,
  input  logic         code_write,
  input  logic [7:0]   code_addr,
  input  logic [31:0]  code_wdata,
  output logic         code_ack,
  output logic [31:0]  code_rdata,
  output logic         code_near,

  input  logic         bist_request,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_background,
  input  logic         bist_check,
  output logic         bist_fail
);

  logic [2:0]  replica_index;
  logic        fetch_start;
  logic        fetch_done;
  logic [12:0] early_chip;
  logic [12:0] prompt_chip;
  logic [12:0] late_chip;
  logic        wrap;
  logic        early;
  logic        prompt;
  logic        late;
  logic        ram_request;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [31:0] ram_rdata;

  // Track the carrier and code phases
  carrier_nco u_carrier_nco (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .take(take),
    .carrier_rate(carrier_rate),
    .phase_write(carrier_phase_write),
    .phase_wdata(phase_wdata),
    .epoch_strobe(epoch_strobe),
    .phase(carrier_phase),
    .epoch_phase(epoch_carrier_phase),
    .replica_index(replica_index)
  );

  code_nco u_code_nco (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .take(take),
    .code_rate(code_rate),
    .code_length(code_length),
    .phase_write(code_phase_write),
    .phase_wdata(phase_wdata),
    .epoch_strobe(epoch_strobe),
    .fetch_done(fetch_done),
    .fetch_start(fetch_start),
    .early_chip(early_chip),
    .prompt_chip(prompt_chip),
    .late_chip(late_chip),
    .wrap(wrap),
    .live_phase(code_phase),
    .epoch_phase(epoch_code_phase)
  );

  // Fetch the code chips
  code_reader u_code_reader (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .fetch_start(fetch_start),
    .early_chip(early_chip),
    .prompt_chip(prompt_chip),
    .late_chip(late_chip),
    .fetch_done(fetch_done),
    .fetch_near(code_near),
    .early(early),
    .prompt(prompt),
    .late(late),
    .ram_request(ram_request),
    .ram_write(ram_write),
    .ram_addr(ram_addr),
    .ram_rdata(ram_rdata),
    .code_request(code_request),
    .code_write(code_write),
    .code_addr(code_addr),
    .code_ack(code_ack),
    .code_rdata(code_rdata)
  );

  // Firmware write data is held until the acknowledge, so it goes straight
  // to the RAM's input register.
  sram_1p #(
    .WIDTH(32),
    .ADDR_BITS(8)
  ) u_code_ram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .request(ram_request),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(code_wdata),
    .wmask('1),
    .rdata(ram_rdata),
    .bist_request(bist_request),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_check(bist_check),
    .bist_fail(bist_fail)
  );

  // Despread, dump and form the reference
  despreader u_despreader (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .take(take),
    .beam(beam),
    .replica_index(replica_index),
    .early(early),
    .prompt(prompt),
    .late(late),
    .wrap(wrap),
    .amplitude(amplitude),
    .dump(dump),
    .dump_count(dump_count),
    .dump_pulse(dump_pulse),
    .reference(reference)
  );

endmodule
