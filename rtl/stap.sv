// STAP receiver top level

module stap #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         sample_valid,
  input  logic [111:0] sample_data,
  input  logic         epoch,

  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         mbist_mode,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'h00;

  // Resets
  logic core_reset_n;
  logic fabric_reset_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  reset_sync u_fabric_reset (
    .clk(fabric_clk),
    .rst_n_in(fabric_rst_n),
    .test_mode(test_mode),
    .rst_n_out(fabric_reset_n)
  );

  // Sample input and tap line
  logic         sample_accept;
  logic [111:0] sample_word;
  logic         overrun_pulse;
  logic [335:0] taps;
  logic [4:0]   tap_select;
  logic [15:0]  tap_selected;

  sample_in #(
    .LANES(LANES)
  ) u_sample_in (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_accept(sample_accept),
    .sample_word(sample_word),
    .overrun_pulse(overrun_pulse)
  );

  tap_line u_tap_line (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .shift(sample_accept),
    .sample_word(sample_word),
    .tap_select(tap_select),
    .taps(taps),
    .tap_selected(tap_selected)
  );

  // Beamformer schedule, lanes and alignment
  logic         init_busy;
  logic         weight_read;
  logic [5:0]   weight_read_addr;
  logic [63:0]  weight_word;
  logic [LANES-1:0] lane_clear;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_half;
  logic [LANES-1:0] lane_capture;
  logic [LANES*64-1:0] lane_result;
  logic [LANES-1:0] lane_saturated;
  logic         take;
  logic         take_near;
  logic [127:0] beam;

  bf_schedule #(
    .LANES(LANES)
  ) u_bf_schedule (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .sample_accept(sample_accept),
    .init_busy(init_busy),
    .weight_read(weight_read),
    .weight_read_addr(weight_read_addr),
    .tap_select(tap_select),
    .lane_clear(lane_clear),
    .lane_enable(lane_enable),
    .lane_half(lane_half),
    .lane_capture(lane_capture),
    .take(take),
    .take_near(take_near)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    bf_lane u_bf_lane (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .clear(lane_clear[lane]),
      .enable(lane_enable[lane]),
      .half(lane_half[lane]),
      .capture(lane_capture[lane]),
      .weight_word(weight_word),
      .tap(tap_selected),
      .result(lane_result[64*lane +: 64]),
      .saturated(lane_saturated[lane])
    );
  end

  bf_align #(
    .LANES(LANES)
  ) u_bf_align (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .lane_capture(lane_capture),
    .lane_result(lane_result),
    .take(take),
    .beam(beam)
  );

  // Weight RAMs
  logic        ws_write;
  logic        ws_write_both;
  logic [5:0]  ws_write_addr;
  logic [63:0] ws_write_data;
  logic [63:0] ws_write_mask;
  logic        ws_read;
  logic [5:0]  ws_read_addr;
  logic [63:0] ws_read_data;
  logic        ws_read_valid;
  logic        ws_swap_request;
  logic        ws_swap_done;
  logic        fw_weight_request;
  logic [5:0]  fw_weight_addr;
  logic        fw_weight_ack;
  logic [63:0] fw_weight_data;

  logic [3:0]  bist_request;
  logic [3:0]  bist_write;
  logic [31:0] bist_addr;
  logic [7:0]  bist_background;
  logic [3:0]  bist_check;
  logic [15:0] bist_fail;

  weight_store u_weight_store (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .sample_accept(sample_accept),
    .lane_read(weight_read),
    .lane_read_addr(weight_read_addr),
    .lane_word(weight_word),
    .ws_write(ws_write),
    .ws_write_both(ws_write_both),
    .ws_write_addr(ws_write_addr),
    .ws_write_data(ws_write_data),
    .ws_write_mask(ws_write_mask),
    .ws_read(ws_read),
    .ws_read_addr(ws_read_addr),
    .ws_read_data(ws_read_data),
    .ws_read_valid(ws_read_valid),
    .ws_swap_request(ws_swap_request),
    .ws_swap_done(ws_swap_done),
    .fw_request(fw_weight_request),
    .fw_addr(fw_weight_addr),
    .fw_ack(fw_weight_ack),
    .fw_data(fw_weight_data),
    .bist_request(bist_request[3]),
    .bist_write(bist_write[3]),
    .bist_addr(bist_addr[31:24]),
    .bist_background(bist_background[7:6]),
    .bist_check(bist_check[3]),
    .bist_fail(bist_fail[15:14])
  );

  // Epoch
  logic epoch_strobe;

  epoch_in u_epoch_in (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .epoch(epoch),
    .epoch_strobe(epoch_strobe)
  );

  // Correlators
  logic [127:0] carrier_rate;
  logic [127:0] code_rate;
  logic [55:0]  code_length;
  logic [51:0]  amplitude;
  logic [3:0]   carrier_phase_write;
  logic [3:0]   code_phase_write;
  logic [31:0]  phase_wdata;
  logic [127:0] carrier_phase;
  logic [127:0] code_phase;
  logic [127:0] epoch_carrier_phase;
  logic [127:0] epoch_code_phase;
  logic [767:0] dump;
  logic [63:0]  dump_count;
  logic [3:0]   dump_pulse;
  logic [127:0] reference;
  logic [3:0]   code_request;
  logic         code_write;
  logic [7:0]   code_addr;
  logic [31:0]  code_wdata;
  logic [3:0]   code_ack;
  logic [127:0] code_rdata;
  logic [3:0]   code_near;

  for (genvar link = 0; link < 4; link++) begin : gen_link
    correlator u_correlator (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .mbist_mode(mbist_mode),
      .take(take),
      .beam(beam[32*link +: 32]),
      .epoch_strobe(epoch_strobe),
      .carrier_rate(carrier_rate[32*link +: 32]),
      .code_rate(code_rate[32*link +: 32]),
      .code_length(code_length[14*link +: 14]),
      .amplitude(amplitude[13*link +: 13]),
      .carrier_phase_write(carrier_phase_write[link]),
      .code_phase_write(code_phase_write[link]),
      .phase_wdata(phase_wdata),
      .carrier_phase(carrier_phase[32*link +: 32]),
      .code_phase(code_phase[32*link +: 32]),
      .epoch_carrier_phase(epoch_carrier_phase[32*link +: 32]),
      .epoch_code_phase(epoch_code_phase[32*link +: 32]),
      .dump(dump[192*link +: 192]),
      .dump_count(dump_count[16*link +: 16]),
      .dump_pulse(dump_pulse[link]),
      .reference(reference[32*link +: 32]),
      .code_request(code_request[link]),
      .code_write(code_write),
      .code_addr(code_addr),
      .code_wdata(code_wdata),
      .code_ack(code_ack[link]),
      .code_rdata(code_rdata[32*link +: 32]),
      .code_near(code_near[link]),
      .bist_request(bist_request[2]),
      .bist_write(bist_write[2]),
      .bist_addr(bist_addr[23:16]),
      .bist_background(bist_background[5:4]),
      .bist_check(bist_check[2]),
      .bist_fail(bist_fail[8 + link])
    );
  end

  // Weight engine, snapshot and covariance pairs
  logic         engine_enable;
  logic [3:0]   engine_adapt;
  logic [3:0]   engine_m;
  logic         engine_restart;
  logic [23:0]  p_init;
  logic [31:0]  w_start;
  logic [4:0]   w_start_tap;
  logic [31:0]  cycle;
  logic         init_done;
  logic [3:0]   engine_saturated;
  logic [3:0]   update_done;
  logic [63:0]  update_count;
  logic [127:0] snap_cycle;
  logic [127:0] swap_cycle;

  logic         snap_arm;
  logic [1:0]   snap_link;
  logic         snap_done;
  logic         snap_bank;
  logic         snap_read;
  logic [2:0]   snap_read_addr;
  logic [63:0]  snap_read_data;

  logic [1:0]   cov_link;
  logic         cov_read;
  logic [7:0]   cov_read_addr;
  logic         cov_write;
  logic         cov_write_all;
  logic [7:0]   cov_write_addr;
  logic [47:0]  cov_write_data;
  logic         cov_swap;
  logic         cov_role_reset;
  logic [191:0] cov_read_data;

  snapshot u_snapshot (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .sample_accept(sample_accept),
    .taps(taps),
    .take(take),
    .reference(reference),
    .arm(snap_arm),
    .link(snap_link),
    .done(snap_done),
    .bank(snap_bank),
    .read(snap_read),
    .read_addr(snap_read_addr),
    .read_data(snap_read_data),
    .bist_request(bist_request[3]),
    .bist_write(bist_write[3]),
    .bist_addr(bist_addr[31:24]),
    .bist_background(bist_background[7:6]),
    .bist_check(bist_check[3]),
    .bist_fail(bist_fail[13:12])
  );

  weight_engine u_weight_engine (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .enable(engine_enable),
    .adapt(engine_adapt),
    .m(engine_m),
    .restart(engine_restart),
    .p_init(p_init),
    .w_start(w_start),
    .w_start_tap(w_start_tap),
    .cycle(cycle),
    .sample_accept(sample_accept),
    .init_busy(init_busy),
    .init_done(init_done),
    .saturated(engine_saturated),
    .update_done(update_done),
    .update_count(update_count),
    .snap_cycle(snap_cycle),
    .swap_cycle(swap_cycle),
    .snap_arm(snap_arm),
    .snap_link(snap_link),
    .snap_done(snap_done),
    .snap_bank(snap_bank),
    .snap_read(snap_read),
    .snap_read_addr(snap_read_addr),
    .snap_read_data(snap_read_data),
    .cov_link(cov_link),
    .cov_read(cov_read),
    .cov_read_addr(cov_read_addr),
    .cov_write(cov_write),
    .cov_write_all(cov_write_all),
    .cov_write_addr(cov_write_addr),
    .cov_write_data(cov_write_data),
    .cov_swap(cov_swap),
    .cov_role_reset(cov_role_reset),
    .cov_read_data(cov_read_data),
    .ws_write(ws_write),
    .ws_write_both(ws_write_both),
    .ws_write_addr(ws_write_addr),
    .ws_write_data(ws_write_data),
    .ws_write_mask(ws_write_mask),
    .ws_read(ws_read),
    .ws_read_addr(ws_read_addr),
    .ws_read_data(ws_read_data),
    .ws_read_valid(ws_read_valid),
    .ws_swap_request(ws_swap_request),
    .ws_swap_done(ws_swap_done)
  );

  // Each pair is written in place over shared buses, so the four instances
  // are named for the floorplan rather than generated.
  cov_pair u_cov_pair0 (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en), .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .select(cov_link == 2'd0), .read(cov_read), .read_addr(cov_read_addr),
    .write(cov_write), .write_all(cov_write_all), .write_addr(cov_write_addr),
    .write_data(cov_write_data), .swap(cov_swap), .role_reset(cov_role_reset),
    .read_data(cov_read_data[47:0]),
    .bist_request(bist_request[0]), .bist_write(bist_write[0]), .bist_addr(bist_addr[7:0]),
    .bist_background(bist_background[1:0]), .bist_check(bist_check[0]),
    .bist_fail(bist_fail[1:0])
  );

  cov_pair u_cov_pair1 (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en), .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .select(cov_link == 2'd1), .read(cov_read), .read_addr(cov_read_addr),
    .write(cov_write), .write_all(cov_write_all), .write_addr(cov_write_addr),
    .write_data(cov_write_data), .swap(cov_swap), .role_reset(cov_role_reset),
    .read_data(cov_read_data[95:48]),
    .bist_request(bist_request[0]), .bist_write(bist_write[0]), .bist_addr(bist_addr[7:0]),
    .bist_background(bist_background[1:0]), .bist_check(bist_check[0]),
    .bist_fail(bist_fail[3:2])
  );

  cov_pair u_cov_pair2 (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en), .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .select(cov_link == 2'd2), .read(cov_read), .read_addr(cov_read_addr),
    .write(cov_write), .write_all(cov_write_all), .write_addr(cov_write_addr),
    .write_data(cov_write_data), .swap(cov_swap), .role_reset(cov_role_reset),
    .read_data(cov_read_data[143:96]),
    .bist_request(bist_request[1]), .bist_write(bist_write[1]), .bist_addr(bist_addr[15:8]),
    .bist_background(bist_background[3:2]), .bist_check(bist_check[1]),
    .bist_fail(bist_fail[5:4])
  );

  cov_pair u_cov_pair3 (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en), .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .select(cov_link == 2'd3), .read(cov_read), .read_addr(cov_read_addr),
    .write(cov_write), .write_all(cov_write_all), .write_addr(cov_write_addr),
    .write_data(cov_write_data), .swap(cov_swap), .role_reset(cov_role_reset),
    .read_data(cov_read_data[191:144]),
    .bist_request(bist_request[1]), .bist_write(bist_write[1]), .bist_addr(bist_addr[15:8]),
    .bist_background(bist_background[3:2]), .bist_check(bist_check[1]),
    .bist_fail(bist_fail[7:6])
  );

  // Memory BIST
  mbist_ctrl u_mbist_ctrl (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .bist_request(bist_request),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_check(bist_check),
    .bist_fail(bist_fail),
    .done(mbist_done),
    .fail(mbist_fail)
  );

  // Register file and AHB bridge
  logic        reg_request;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        irq_level;
  logic [3:0]  bf_sat_lanes;

  assign bf_sat_lanes = 4'(lane_saturated);

  regfile u_regfile (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .request(reg_request),
    .write(reg_write),
    .addr(reg_addr),
    .wdata(reg_wdata),
    .ack(reg_ack),
    .rdata(reg_rdata),
    .irq_level(irq_level),
    .overrun_pulse(overrun_pulse),
    .bf_saturated(|bf_sat_lanes),
    .engine_enable(engine_enable),
    .engine_adapt(engine_adapt),
    .engine_m(engine_m),
    .engine_restart(engine_restart),
    .p_init(p_init),
    .w_start(w_start),
    .w_start_tap(w_start_tap),
    .cycle(cycle),
    .init_done(init_done),
    .engine_saturated(engine_saturated),
    .update_done(update_done),
    .update_count(update_count),
    .snap_cycle(snap_cycle),
    .swap_cycle(swap_cycle),
    .carrier_rate(carrier_rate),
    .code_rate(code_rate),
    .code_length(code_length),
    .amplitude(amplitude),
    .carrier_phase_write(carrier_phase_write),
    .code_phase_write(code_phase_write),
    .phase_wdata(phase_wdata),
    .carrier_phase(carrier_phase),
    .code_phase(code_phase),
    .epoch_carrier_phase(epoch_carrier_phase),
    .epoch_code_phase(epoch_code_phase),
    .dump(dump),
    .dump_count(dump_count),
    .dump_pulse(dump_pulse),
    .code_request(code_request),
    .code_write(code_write),
    .code_addr(code_addr),
    .code_wdata(code_wdata),
    .code_ack(code_ack),
    .code_rdata(code_rdata),
    .code_near(code_near),
    .take_near(take_near),
    .weight_request(fw_weight_request),
    .weight_addr(fw_weight_addr),
    .weight_ack(fw_weight_ack),
    .weight_data(fw_weight_data),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_fail_mask(bist_fail)
  );

  ahb_bridge u_ahb_bridge (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq_level(irq_level)
  );

endmodule
