// Register file

module regfile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         request,
  input  logic         write,
  input  logic [15:0]  addr,
  input  logic [31:0]  wdata,
  output logic         ack,
  output logic [31:0]  rdata,
  output logic         irq_level,

  input  logic         overrun_pulse,
  input  logic         bf_saturated,
  output logic         engine_enable,
  output logic [3:0]   engine_adapt,
  output logic [3:0]   engine_m,
  output logic         engine_restart,
  output logic [23:0]  p_init,
  output logic [31:0]  w_start,
  output logic [4:0]   w_start_tap,
  output logic [31:0]  cycle,
  input  logic         init_done,
  input  logic [3:0]   engine_saturated,
  input  logic [3:0]   update_done,
  input  logic [63:0]  update_count,
  input  logic [127:0] snap_cycle,
  input  logic [127:0] swap_cycle,

  output logic [127:0] carrier_rate,
  output logic [127:0] code_rate,
  output logic [55:0]  code_length,
  output logic [51:0]  amplitude,
  output logic [3:0]   carrier_phase_write,
  output logic [3:0]   code_phase_write,
  output logic [31:0]  phase_wdata,
  input  logic [127:0] carrier_phase,
  input  logic [127:0] code_phase,
  input  logic [127:0] epoch_carrier_phase,
  input  logic [127:0] epoch_code_phase,
  input  logic [767:0] dump,
  input  logic [63:0]  dump_count,
  input  logic [3:0]   dump_pulse,

  output logic [3:0]   code_request,
  output logic         code_write,
  output logic [7:0]   code_addr,
  output logic [31:0]  code_wdata,
  input  logic [3:0]   code_ack,
  input  logic [127:0] code_rdata,
  input  logic [3:0]   code_near,
  input  logic         take_near,

  output logic         weight_request,
  output logic [5:0]   weight_addr,
  input  logic         weight_ack,
  input  logic [63:0]  weight_data,

  input  logic         mbist_done,
  input  logic         mbist_fail,
  input  logic [15:0]  mbist_fail_mask
);

  // Global register numbers
  localparam int ID = 0;
  localparam int CTRL = 1;
  localparam int STATUS = 2;
  localparam int OVERRUN_COUNT = 3;
  localparam int P_INIT = 4;
  localparam int W_START = 5;
  localparam int W_START_TAP = 6;
  localparam int IRQ_STATUS = 7;
  localparam int IRQ_ENABLE = 8;
  localparam int CYCLE = 9;
  localparam int MBIST_STATUS = 10;

  // Link register numbers
  localparam int CARRIER_RATE = 0;
  localparam int CODE_RATE = 1;
  localparam int CODE_LENGTH = 2;
  localparam int AMPLITUDE = 3;
  localparam int CARRIER_PHASE = 4;
  localparam int CODE_PHASE = 5;
  localparam int EPOCH_CARRIER_PHASE = 6;
  localparam int EPOCH_CODE_PHASE = 7;
  localparam int DUMP_EI = 8;
  localparam int DUMP_COUNT = 14;
  localparam int UPDATE_COUNT = 15;
  localparam int SNAP_CYCLE = 16;
  localparam int SWAP_CYCLE = 17;

  localparam logic [31:0] ID_VALUE = 32'h53544150;

  typedef enum logic [2:0] {
    IDLE,
    REGISTER,
    HOLD,
    CODE,
    WEIGHT
  } access_t;

  access_t          access;
  logic [2:0]       hold;
  logic             hold_irq;
  logic             hold_code;
  logic             phase_wait;
  logic             global_area;
  logic             link_area;
  logic             code_area;
  logic             weight_area;
  logic [1:0]       link;
  logic             register_write;
  logic [15:0]      global_write;
  logic [3:0][31:0] link_write;

  logic [5:0]       sticky;
  logic [5:0]       sticky_clear;
  logic [15:0]      overrun_count;
  logic [8:0]       irq_status;
  logic [8:0]       irq_clear;
  logic [8:0]       irq_enable;

  logic             read_global;
  logic             read_link;
  logic [3:0]       read_global_index;
  logic [1:0]       read_link_number;
  logic [4:0]       read_link_index;
  logic [1:0]       code_link;
  logic             weight_high;
  logic [31:0]      global_word [16];
  logic [31:0]      link_word [4][32];
  logic [31:0]      register_value;

  // Decode address
  assign global_area = (addr[15:8] == 8'd0);
  assign link_area = (addr[15:10] == 6'd0) && (addr[9] != addr[8]);
  assign code_area = (addr[15:12] == 4'h1);
  assign weight_area = (addr[15:9] == 7'h10);
  assign link = {addr[9], addr[7]};
  assign register_write = request && write;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      global_write[index] = register_write && global_area && (addr[7:2] == 6'(index));
    end
    for (int number = 0; number < 4; number++) begin
      for (int index = 0; index < 32; index++) begin
        link_write[number][index] = register_write && link_area && (link == 2'(number))
                                    && (addr[6:2] == 5'(index));
      end
    end
  end

  // Sequence accesses
  // ack is high in the cycle before the edge at which an access is
  // acknowledged, the edge that loads rdata for a read. The bridge toggles
  // its acknowledgement at that edge, and the response ends on the fourth
  // fabric_clk edge after it, more than three fabric_clk periods (nine
  // core_clk periods at either grade) later. Most accesses are acknowledged
  // at edge 6.
  // - IRQ_STATUS and IRQ_ENABLE writes at edge 10: the level changes at
  //   edge 6, and four core cycles always hold a fabric_clk edge, so irq has
  //   followed before the response ends.
  // - A CODE_PHASE write five edges before its link's code NCO loads the
  //   phase with the chips fetched for it: at edge 10 for the load at edge
  //   15. A take at that edge or one of the four after it restarts the
  //   fetch, and the write then waits for the restarted fetch. The response
  //   ends at least four edges after the load.
  assign hold_irq = global_write[IRQ_STATUS] || global_write[IRQ_ENABLE];
  assign phase_wait = link_area && (addr[6:2] == 5'(CODE_PHASE));
  assign hold_code = register_write && phase_wait;

  always_comb begin
    case (access)
      REGISTER: ack = 1'b1;
      HOLD: ack = (hold == 3'd0) && (!phase_wait || (code_near[link] && !take_near));
      CODE: ack = code_ack[code_link];
      WEIGHT: ack = weight_ack;
      default: ack = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= IDLE;
      hold <= 3'd0;
      code_request <= 4'd0;
      weight_request <= 1'b0;
    end else begin
      code_request <= 4'd0;
      weight_request <= 1'b0;
      if (hold != 3'd0) begin
        hold <= hold - 3'd1;
      end
      case (access)
        IDLE: begin
          if (request && code_area) begin
            access <= CODE;
            code_request <= 4'd1 << addr[11:10];
          end else if (request && weight_area && !write) begin
            access <= WEIGHT;
            weight_request <= 1'b1;
          end else if (hold_irq) begin
            access <= HOLD;
            hold <= 3'd4;
          end else if (hold_code) begin
            access <= HOLD;
            hold <= 3'd1;
          end else if (request) begin
            access <= REGISTER;
          end
        end

        default: begin
          if (ack) begin
            access <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold window requests until acknowledged
  logic code_window_clk;
  logic weight_window_clk;

  clock_gate u_code_window_gate (
    .clk(clk),
    .enable(request && code_area),
    .scan_en(scan_en),
    .gated_clk(code_window_clk)
  );

  always_ff @(posedge code_window_clk) begin
    code_link <= addr[11:10];
    code_write <= write;
    code_addr <= addr[9:2];
    code_wdata <= wdata;
  end

  clock_gate u_weight_window_gate (
    .clk(clk),
    .enable(request && weight_area),
    .scan_en(scan_en),
    .gated_clk(weight_window_clk)
  );

  always_ff @(posedge weight_window_clk) begin
    weight_addr <= addr[8:3];
    weight_high <= addr[2];
  end

  // Latch read selection
  logic read_select_clk;

  clock_gate u_read_select_gate (
    .clk(clk),
    .enable(request),
    .scan_en(scan_en),
    .gated_clk(read_select_clk)
  );

  always_ff @(posedge read_select_clk) begin
    read_global <= global_area && (addr[7:6] == 2'd0);
    read_link <= link_area;
    read_global_index <= addr[5:2];
    read_link_number <= link;
    read_link_index <= addr[6:2];
  end

  // Load control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_enable <= 1'b0;
      engine_adapt <= 4'd0;
      engine_m <= 4'd8;
      engine_restart <= 1'b0;
    end else begin
      engine_restart <= global_write[CTRL] && wdata[8];
      if (global_write[CTRL]) begin
        engine_enable <= wdata[0];
        engine_adapt <= wdata[7:4];
        engine_m <= wdata[19:16];
      end
    end
  end

  // Hold engine start values
  regfile_config #(
    .WIDTH(24),
    .RESET_VALUE(24'h400000)
  ) u_p_init (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(global_write[P_INIT]),
    .d(wdata[23:0]),
    .q(p_init)
  );

  regfile_config #(
    .WIDTH(32),
    .RESET_VALUE(32'h00004000)
  ) u_w_start (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(global_write[W_START]),
    .d(wdata),
    .q(w_start)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_start_tap <= 5'd0;
    end else if (global_write[W_START_TAP]) begin
      w_start_tap <= wdata[4:0];
    end
  end

  // Set and clear sticky bits
  // A bit set by hardware in the cycle of a clear stays set.
  assign sticky_clear = global_write[STATUS] ? {wdata[11:8], wdata[2:1]} : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 6'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | {engine_saturated, bf_saturated, overrun_pulse};
    end
  end

  // Count dropped samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= 16'd0;
    end else if (overrun_pulse && (overrun_count != 16'hFFFF)) begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  // Update interrupt status and level. Bit 8 is the overrun interrupt: it
  // sets in the cycle of every dropped sample, and a drop in the cycle of a
  // clear leaves it set, like the other bits.
  assign irq_clear = global_write[IRQ_STATUS] ? wdata[8:0] : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 9'd0;
      irq_enable <= 9'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {overrun_pulse, update_done, dump_pulse};
      if (global_write[IRQ_ENABLE]) begin
        irq_enable <= wdata[8:0];
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // Count core cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 32'd0;
    end else begin
      cycle <= cycle + 32'd1;
    end
  end

  // Store link configuration and pulse phase writes
  for (genvar number = 0; number < 4; number++) begin : gen_link
    regfile_config #(
      .WIDTH(32)
    ) u_carrier_rate (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(link_write[number][CARRIER_RATE]),
      .d(wdata),
      .q(carrier_rate[32*number +: 32])
    );

    regfile_config #(
      .WIDTH(32)
    ) u_code_rate (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(link_write[number][CODE_RATE]),
      .d(wdata),
      .q(code_rate[32*number +: 32])
    );

    regfile_config #(
      .WIDTH(14),
      .RESET_VALUE(14'd8192)
    ) u_code_length (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(link_write[number][CODE_LENGTH]),
      .d(wdata[13:0]),
      .q(code_length[14*number +: 14])
    );

    regfile_config #(
      .WIDTH(13)
    ) u_amplitude (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(link_write[number][AMPLITUDE]),
      .d(wdata[12:0]),
      .q(amplitude[13*number +: 13])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        carrier_phase_write[number] <= 1'b0;
        code_phase_write[number] <= 1'b0;
      end else begin
        carrier_phase_write[number] <= link_write[number][CARRIER_PHASE];
        code_phase_write[number] <= link_write[number][CODE_PHASE];
      end
    end
  end

  logic phase_data_clk;

  clock_gate u_phase_data_gate (
    .clk(clk),
    .enable(register_write && link_area),
    .scan_en(scan_en),
    .gated_clk(phase_data_clk)
  );

  always_ff @(posedge phase_data_clk) begin
    phase_wdata <= wdata;
  end

  // Build global read table
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      global_word[index] = 32'd0;
    end
    global_word[ID] = ID_VALUE;
    global_word[CTRL] = {12'd0, engine_m, 8'd0, engine_adapt, 3'd0, engine_enable};
    global_word[STATUS] = {20'd0, sticky[5:2], 5'd0, sticky[1:0], init_done};
    global_word[OVERRUN_COUNT] = {16'd0, overrun_count};
    global_word[P_INIT] = {8'd0, p_init};
    global_word[W_START] = w_start;
    global_word[W_START_TAP] = {27'd0, w_start_tap};
    global_word[IRQ_STATUS] = {23'd0, irq_status};
    global_word[IRQ_ENABLE] = {23'd0, irq_enable};
    global_word[CYCLE] = cycle;
    global_word[MBIST_STATUS] = {mbist_fail_mask, 14'd0, mbist_fail, mbist_done};
  end

  // Build link read table
  always_comb begin
    for (int number = 0; number < 4; number++) begin
      for (int index = 0; index < 32; index++) begin
        link_word[number][index] = 32'd0;
      end
      link_word[number][CARRIER_RATE] = carrier_rate[32*number +: 32];
      link_word[number][CODE_RATE] = code_rate[32*number +: 32];
      link_word[number][CODE_LENGTH] = {18'd0, code_length[14*number +: 14]};
      link_word[number][AMPLITUDE] = {19'd0, amplitude[13*number +: 13]};
      link_word[number][CARRIER_PHASE] = carrier_phase[32*number +: 32];
      link_word[number][CODE_PHASE] = code_phase[32*number +: 32];
      link_word[number][EPOCH_CARRIER_PHASE] = epoch_carrier_phase[32*number +: 32];
      link_word[number][EPOCH_CODE_PHASE] = epoch_code_phase[32*number +: 32];
      for (int field = 0; field < 6; field++) begin
        link_word[number][DUMP_EI + field] = dump[192*number + 32*field +: 32];
      end
      link_word[number][DUMP_COUNT] = {16'd0, dump_count[16*number +: 16]};
      link_word[number][UPDATE_COUNT] = {16'd0, update_count[16*number +: 16]};
      link_word[number][SNAP_CYCLE] = snap_cycle[32*number +: 32];
      link_word[number][SWAP_CYCLE] = swap_cycle[32*number +: 32];
    end
  end

  // Select read data
  always_comb begin
    if (read_global) begin
      register_value = global_word[read_global_index];
    end else if (read_link) begin
      register_value = link_word[read_link_number][read_link_index];
    end else begin
      register_value = 32'd0;
    end
  end

  // Capture read data
  always_ff @(posedge clk) begin
    if (access == REGISTER) begin
      rdata <= register_value;
    end else if ((access == CODE) && code_ack[code_link]) begin
      rdata <= code_rdata[32*code_link +: 32];
    end else if ((access == WEIGHT) && weight_ack) begin
      rdata <= weight_high ? weight_data[63:32] : weight_data[31:0];
    end
  end

endmodule
