// RLS weight engine

module weight_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mbist_mode,

  input  logic         enable,
  input  logic [3:0]   adapt,
  input  logic [3:0]   m,
  input  logic         restart,
  input  logic [23:0]  p_init,
  input  logic [31:0]  w_start,
  input  logic [4:0]   w_start_tap,
  input  logic [31:0]  cycle,
  input  logic         sample_accept,

  output logic         init_busy,
  output logic         init_done,
  output logic [3:0]   saturated,
  output logic [3:0]   update_done,
  output logic [63:0]  update_count,
  output logic [127:0] snap_cycle,
  output logic [127:0] swap_cycle,

  output logic         snap_arm,
  output logic [1:0]   snap_link,
  input  logic         snap_done,
  input  logic         snap_bank,
  output logic         snap_read,
  output logic [2:0]   snap_read_addr,
  input  logic [63:0]  snap_read_data,

  output logic [1:0]   cov_link,
  output logic         cov_read,
  output logic [7:0]   cov_read_addr,
  output logic         cov_write,
  output logic         cov_write_all,
  output logic [7:0]   cov_write_addr,
  output logic [47:0]  cov_write_data,
  output logic         cov_swap,
  output logic         cov_role_reset,
  input  logic [191:0] cov_read_data,

  output logic         ws_write,
  output logic         ws_write_both,
  output logic [5:0]   ws_write_addr,
  output logic [63:0]  ws_write_data,
  output logic [63:0]  ws_write_mask,
  output logic         ws_read,
  output logic [5:0]   ws_read_addr,
  input  logic [63:0]  ws_read_data,
  input  logic         ws_read_valid,
  output logic         ws_swap_request,
  input  logic         ws_swap_done
);

  localparam logic [2:0] KIND_U = 3'd0;
  localparam logic [2:0] KIND_ALPHA = 3'd1;
  localparam logic [2:0] KIND_E = 3'd2;
  localparam logic [2:0] KIND_K = 3'd3;
  localparam logic [2:0] KIND_P = 3'd4;
  localparam logic [2:0] KIND_W = 3'd5;

  // Saturate to 18 or 16 bits, with the overflow flag on top
  function automatic logic [18:0] saturate18(input logic [47:0] value);
    if (value[47:17] == {31{value[47]}}) begin
      return {1'b0, value[17:0]};
    end
    return {1'b1, value[47], {17{~value[47]}}};
  endfunction

  function automatic logic [16:0] saturate16(input logic [19:0] value);
    if (value[19:15] == {5{value[19]}}) begin
      return {1'b0, value[15:0]};
    end
    return {1'b1, value[19], {15{~value[19]}}};
  endfunction

  // Sequencer
  logic        flush;
  logic        update_start;
  logic        op_valid;
  logic [2:0]  op_kind;
  logic [4:0]  op_row;
  logic [4:0]  op_column;
  logic        op_first;
  logic        op_last;
  logic        op_conjugate;
  logic        op_diagonal;
  logic        x_write;
  logic        d_write;
  logic [4:0]  x_group;
  logic        w_load;
  logic [4:0]  w_load_index;
  logic [3:0]  m_update;
  logic [23:0] lambda_offset;
  logic        hold;
  logic        init_cov_write;
  logic [7:0]  init_cov_addr;
  logic        init_cov_diagonal;
  logic [23:0] p_init_update;
  logic        init_ws_write;
  logic [5:0]  init_ws_addr;
  logic        init_ws_start;
  logic [31:0] w_start_update;
  logic        copy_write;
  logic [4:0]  copy_index;
  logic        reciprocal_valid;
  logic        shadow_written;
  logic        covariance_written;
  logic        diagonal_high;

  engine_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .enable(enable),
    .adapt(adapt),
    .m(m),
    .restart(restart),
    .p_init(p_init),
    .w_start(w_start),
    .w_start_tap(w_start_tap),
    .cycle(cycle),
    .sample_accept(sample_accept),
    .init_busy(init_busy),
    .init_done(init_done),
    .update_done(update_done),
    .update_count(update_count),
    .snap_cycle(snap_cycle),
    .swap_cycle(swap_cycle),
    .snap_arm(snap_arm),
    .snap_link(snap_link),
    .snap_done(snap_done),
    .snap_read(snap_read),
    .snap_read_addr(snap_read_addr),
    .cov_link(cov_link),
    .cov_read(cov_read),
    .cov_read_addr(cov_read_addr),
    .cov_swap(cov_swap),
    .cov_role_reset(cov_role_reset),
    .ws_read(ws_read),
    .ws_read_addr(ws_read_addr),
    .ws_read_valid(ws_read_valid),
    .ws_swap_request(ws_swap_request),
    .ws_swap_done(ws_swap_done),
    .flush(flush),
    .update_start(update_start),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_row(op_row),
    .op_column(op_column),
    .op_first(op_first),
    .op_last(op_last),
    .op_conjugate(op_conjugate),
    .op_diagonal(op_diagonal),
    .x_write(x_write),
    .d_write(d_write),
    .x_group(x_group),
    .w_load(w_load),
    .w_load_index(w_load_index),
    .m_update(m_update),
    .lambda_offset(lambda_offset),
    .hold(hold),
    .init_cov_write(init_cov_write),
    .init_cov_addr(init_cov_addr),
    .init_cov_diagonal(init_cov_diagonal),
    .p_init_update(p_init_update),
    .init_ws_write(init_ws_write),
    .init_ws_addr(init_ws_addr),
    .init_ws_start(init_ws_start),
    .w_start_update(w_start_update),
    .copy_write(copy_write),
    .copy_index(copy_index),
    .reciprocal_valid(reciprocal_valid),
    .shadow_written(shadow_written),
    .covariance_written(covariance_written),
    .diagonal_high(diagonal_high)
  );

  // Operation tags travel with the data. Stage 0 is the sequencer's issue
  // register, P reaches the engine at stage 5, the operands load at 6, the
  // partial products at 7, the products at 8, the sums at 9 and the results
  // at 10.
  typedef struct packed {
    logic [2:0] kind;
    logic [4:0] row;
    logic [4:0] column;
    logic       first;
    logic       last;
    logic       conjugate;
    logic       diagonal;
  } tag_t;

  tag_t       issued;
  logic [9:1] stage_valid;
  tag_t       stage [1:9];

  assign issued = '{
    kind: op_kind,
    row: op_row,
    column: op_column,
    first: op_first,
    last: op_last,
    conjugate: op_conjugate,
    diagonal: op_diagonal
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 9'd0;
    end else if (flush) begin
      stage_valid <= 9'd0;
    end else begin
      stage_valid <= {stage_valid[8:1], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage[1] <= issued;
    for (int index = 2; index <= 9; index++) begin
      stage[index] <= stage[index - 1];
    end
  end

  // Register P at the engine
  logic [47:0] entry;

  logic [47:0] entry_next;
  logic        entry_clk;

  assign entry_next = cov_read_data[48 * cov_link +: 48];

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_next != entry),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= entry_next;
  end

  // Vector banks
  logic [15:0] x_value;
  logic [31:0] w_value;
  logic [35:0] u_value;
  logic [35:0] k_value;
  logic [4:0]  x_index;
  logic [4:0]  u_index;
  logic [4:0]  w_index;
  logic        w_bank_write;
  logic [4:0]  w_bank_index;
  logic [31:0] w_bank_data;
  logic        u_bank_write;
  logic        k_bank_write;
  logic [35:0] vector_result;
  logic [31:0] w_new;

  assign x_index = stage[5].kind == KIND_U ? stage[5].column : stage[5].row;
  assign u_index = stage[5].kind == KIND_P ? stage[5].column : stage[5].row;

  always_comb begin
    if (copy_write) begin
      w_index = copy_index;
    end else if (stage_valid[8] && stage[8].kind == KIND_W) begin
      w_index = stage[8].row;
    end else begin
      w_index = stage[5].row;
    end
  end

  engine_bank #(
    .WIDTH(16),
    .COUNT(21),
    .GROUP(4)
  ) u_x_bank (
    .clk(clk),
    .scan_en(scan_en),
    .write(x_write),
    .write_group(x_group),
    .write_data(snap_read_data),
    .read_index(x_index),
    .read_data(x_value)
  );

  engine_bank #(
    .WIDTH(32),
    .COUNT(21),
    .GROUP(1)
  ) u_w_bank (
    .clk(clk),
    .scan_en(scan_en),
    .write(w_bank_write),
    .write_group(w_bank_index),
    .write_data(w_bank_data),
    .read_index(w_index),
    .read_data(w_value)
  );

  engine_bank #(
    .WIDTH(36),
    .COUNT(21),
    .GROUP(1)
  ) u_u_bank (
    .clk(clk),
    .scan_en(scan_en),
    .write(u_bank_write),
    .write_group(stage[9].row),
    .write_data(vector_result),
    .read_index(u_index),
    .read_data(u_value)
  );

  engine_bank #(
    .WIDTH(36),
    .COUNT(21),
    .GROUP(1)
  ) u_k_bank (
    .clk(clk),
    .scan_en(scan_en),
    .write(k_bank_write),
    .write_group(stage[9].row),
    .write_data(vector_result),
    .read_index(stage[5].row),
    .read_data(k_value)
  );

  // Load the weights from the shadow RAM or the update
  assign w_bank_write = w_load || (stage_valid[9] && stage[9].kind == KIND_W);
  assign w_bank_index = w_load ? w_load_index : stage[9].row;
  assign w_bank_data = w_load ? (cov_link[1] ? ws_read_data[63:32] : ws_read_data[31:0]) : w_new;

  // Reference and error
  logic [31:0] d_value;
  logic [35:0] e_value;

  logic d_value_clk;

  clock_gate u_d_value_gate (
    .clk(clk),
    .enable(d_write),
    .scan_en(scan_en),
    .gated_clk(d_value_clk)
  );

  always_ff @(posedge d_value_clk) begin
    d_value <= snap_read_data[31:0];
  end

  // Round P to the multiplier width, conjugated below the diagonal
  logic [24:0] p_real_sum;
  logic [24:0] p_imag_source;
  logic [24:0] p_imag_sum;
  logic [18:0] p_real;
  logic [18:0] p_imag;
  logic        p_over;

  assign p_real_sum = {entry[23], entry[23:0]} + 25'd32;
  assign p_imag_source = {entry[47], entry[47:24]} ^ {25{stage[5].conjugate}};
  assign p_imag_sum = p_imag_source + (stage[5].conjugate ? 25'd33 : 25'd32);
  assign p_real = saturate18(48'($signed(p_real_sum)) >>> 6);
  assign p_imag = saturate18(48'($signed(p_imag_sum)) >>> 6);
  assign p_over = stage_valid[5] && stage[5].kind == KIND_U && (p_real[18] || p_imag[18]);

  // Select the operands
  logic [17:0] a_real;
  logic [17:0] a_imag;
  logic [17:0] b_real;
  logic [17:0] b_imag;
  logic [16:0] reciprocal;

  logic operand_clk;

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(stage_valid[5]),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    case (stage[5].kind)
      KIND_U: begin
        a_real <= p_real[17:0];
        a_imag <= p_imag[17:0];
        b_real <= 18'($signed(x_value[7:0]));
        b_imag <= 18'($signed(x_value[15:8]));
      end
      KIND_ALPHA: begin
        a_real <= u_value[17:0];
        a_imag <= u_value[35:18];
        b_real <= 18'($signed(x_value[7:0]));
        b_imag <= 18'($signed(x_value[15:8]));
      end
      KIND_E: begin
        a_real <= 18'($signed(w_value[15:0]));
        a_imag <= 18'($signed(w_value[31:16]));
        b_real <= 18'($signed(x_value[7:0]));
        b_imag <= 18'($signed(x_value[15:8]));
      end
      KIND_K: begin
        a_real <= u_value[17:0];
        a_imag <= u_value[35:18];
        b_real <= {1'b0, reciprocal};
        b_imag <= 18'd0;
      end
      KIND_P: begin
        a_real <= u_value[17:0];
        a_imag <= u_value[35:18];
        b_real <= k_value[17:0];
        b_imag <= k_value[35:18];
      end
      default: begin
        a_real <= e_value[17:0];
        a_imag <= e_value[35:18];
        b_real <= k_value[17:0];
        b_imag <= k_value[35:18];
      end
    endcase
  end

  // Choose the bias and the signs of the products. The first product of a
  // sum is added to the rounding constant of its step, so no separate
  // rounding adder is needed. For alpha the bias is 2^23 - 2^(23-m), which
  // gives den directly, and e subtracts its products from d * 2^8.
  logic [47:0] bias_real;
  logic [47:0] bias_imag;
  logic [3:0]  negate;

  always_comb begin
    case (stage[8].kind)
      KIND_U: begin
        bias_real = 48'd64;
        bias_imag = 48'd64;
        negate = 4'b0010;
      end
      KIND_ALPHA: begin
        bias_real = {24'd0, lambda_offset};
        bias_imag = 48'd0;
        negate = 4'b1000;
      end
      KIND_E: begin
        bias_real = {{24{d_value[15]}}, d_value[15:0], 8'h10};
        bias_imag = {{24{d_value[31]}}, d_value[31:16], 8'h10};
        negate = 4'b0111;
      end
      KIND_K: begin
        bias_real = 48'd32768;
        bias_imag = 48'd32768;
        negate = 4'b0010;
      end
      KIND_P: begin
        bias_real = 48'd512;
        bias_imag = 48'd512;
        negate = 4'b1000;
      end
      default: begin
        bias_real = 48'd131072;
        bias_imag = 48'd131072;
        negate = 4'b1000;
      end
    endcase
  end

  // Multiply and accumulate
  logic [47:0] acc_real;
  logic [47:0] acc_imag;

  engine_mac u_mac (
    .clk(clk),
    .scan_en(scan_en),
    .operand_valid(stage_valid[6]),
    .partial_valid(stage_valid[7]),
    .product_valid(stage_valid[8]),
    .a_real(a_real),
    .a_imag(a_imag),
    .b_real(b_real),
    .b_imag(b_imag),
    .load(stage[8].first),
    .bias_real(bias_real),
    .bias_imag(bias_imag),
    .negate(negate),
    .acc_real(acc_real),
    .acc_imag(acc_imag)
  );

  // Scale u, e and k to 18 bits
  logic [47:0] scaled_real;
  logic [47:0] scaled_imag;
  logic [18:0] vector_real;
  logic [18:0] vector_imag;
  logic        vector_over;

  always_comb begin
    case (stage[9].kind)
      KIND_U: begin
        scaled_real = $signed(acc_real) >>> 7;
        scaled_imag = $signed(acc_imag) >>> 7;
      end
      KIND_E: begin
        scaled_real = $signed(acc_real) >>> 5;
        scaled_imag = $signed(acc_imag) >>> 5;
      end
      default: begin
        scaled_real = $signed(acc_real) >>> 16;
        scaled_imag = $signed(acc_imag) >>> 16;
      end
    endcase
  end

  assign vector_real = saturate18(scaled_real);
  assign vector_imag = saturate18(scaled_imag);
  assign vector_result = {vector_imag[17:0], vector_real[17:0]};
  assign vector_over = vector_real[18] || vector_imag[18];

  // Write u at the end of each row and k for every entry
  logic u_done;
  logic e_done;
  logic alpha_done;
  logic k_done;
  logic w_done;
  logic p_valid;

  assign u_done = stage_valid[9] && stage[9].kind == KIND_U && stage[9].last;
  assign e_done = stage_valid[9] && stage[9].kind == KIND_E && stage[9].last;
  assign alpha_done = stage_valid[9] && stage[9].kind == KIND_ALPHA && stage[9].last;
  assign k_done = stage_valid[9] && stage[9].kind == KIND_K;
  assign w_done = stage_valid[9] && stage[9].kind == KIND_W;
  assign p_valid = stage_valid[9] && stage[9].kind == KIND_P;
  assign u_bank_write = u_done;
  assign k_bank_write = k_done;

  logic e_value_clk;

  clock_gate u_e_value_gate (
    .clk(clk),
    .enable(e_done),
    .scan_en(scan_en),
    .gated_clk(e_value_clk)
  );

  always_ff @(posedge e_value_clk) begin
    e_value <= vector_result;
  end

  // Clamp the denominator and start the reciprocal
  logic        den_low;
  logic [30:0] denominator;

  assign den_low = acc_real[47] || acc_real[46:22] == 25'd0;
  assign denominator = den_low ? 31'h0040_0000 : acc_real[30:0];

  engine_reciprocal u_reciprocal (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(alpha_done),
    .denominator(denominator),
    .valid(reciprocal_valid),
    .reciprocal(reciprocal)
  );

  // Update the weights, with w read one stage early
  logic [31:0] w_operand;
  logic [19:0] w_sum_real;
  logic [19:0] w_sum_imag;
  logic [16:0] w_new_real;
  logic [16:0] w_new_imag;
  logic        w_over;

  logic w_operand_clk;

  clock_gate u_w_operand_gate (
    .clk(clk),
    .enable(stage_valid[8] && stage[8].kind == KIND_W),
    .scan_en(scan_en),
    .gated_clk(w_operand_clk)
  );

  always_ff @(posedge w_operand_clk) begin
    w_operand <= w_value;
  end

  assign w_sum_real = 20'($signed(w_operand[15:0])) + acc_real[37:18];
  assign w_sum_imag = 20'($signed(w_operand[31:16])) + acc_imag[37:18];
  assign w_new_real = saturate16(w_sum_real);
  assign w_new_imag = saturate16(w_sum_imag);
  assign w_new = {w_new_imag[15:0], w_new_real[15:0]};
  assign w_over = w_new_real[16] || w_new_imag[16];

  // Update P
  logic        p_write;
  logic [47:0] p_write_data;
  logic        p_saturated;
  logic        p_high;

  engine_covariance u_covariance (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .valid(p_valid),
    .diagonal(stage[9].diagonal),
    .entry(entry),
    .product_real(acc_real[37:10]),
    .product_imag(acc_imag[37:10]),
    .m(m_update),
    .hold(hold),
    .write(p_write),
    .write_data(p_write_data),
    .saturated(p_saturated),
    .diagonal_high(p_high)
  );

  // Drive the covariance writes
  logic [7:0] p_write_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_write <= 1'b0;
      cov_write_all <= 1'b0;
      cov_write_addr <= 8'd0;
      cov_write_data <= 48'd0;
      p_write_addr <= 8'd0;
      covariance_written <= 1'b0;
      diagonal_high <= 1'b0;
    end else begin
      cov_write <= init_cov_write || (p_write && !flush);
      cov_write_all <= init_cov_write;
      covariance_written <= p_write && !flush;
      diagonal_high <= p_high && !flush;
      if (init_cov_write) begin
        cov_write_addr <= init_cov_addr;
        cov_write_data <= init_cov_diagonal ? {24'd0, p_init_update} : 48'd0;
      end else if (p_write) begin
        cov_write_addr <= p_write_addr;
        cov_write_data <= p_write_data;
      end
      if (update_start) begin
        p_write_addr <= 8'd0;
      end else if (p_write) begin
        p_write_addr <= p_write_addr + 8'd1;
      end
    end
  end

  // Drive the weight writes with the weight in both halves
  logic [4:0]  weight_index;
  logic [5:0]  weight_addr;
  logic [31:0] weight_data;
  logic        mask_low;
  logic        mask_high;

  assign weight_index = copy_write ? copy_index : stage[9].row;
  assign weight_addr = cov_link[0] ? 6'(weight_index) + 6'd21 : 6'(weight_index);
  assign ws_write_data = {weight_data, weight_data};
  assign ws_write_mask = {{32{mask_high}}, {32{mask_low}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ws_write <= 1'b0;
      ws_write_both <= 1'b0;
      ws_write_addr <= 6'd0;
      weight_data <= 32'd0;
      mask_low <= 1'b0;
      mask_high <= 1'b0;
      shadow_written <= 1'b0;
    end else begin
      ws_write <= init_ws_write || copy_write || w_done;
      ws_write_both <= init_ws_write;
      shadow_written <= w_done;
      if (init_ws_write) begin
        ws_write_addr <= init_ws_addr;
        weight_data <= init_ws_start ? w_start_update : 32'd0;
        mask_low <= 1'b1;
        mask_high <= 1'b1;
      end else if (copy_write || w_done) begin
        ws_write_addr <= weight_addr;
        weight_data <= copy_write ? w_value : w_new;
        mask_low <= !cov_link[1];
        mask_high <= cov_link[1];
      end
    end
  end

  // Flag every clamp of the update to its link
  logic clamp_seen;

  assign clamp_seen = p_over
    || ((u_done || e_done || k_done) && vector_over)
    || (alpha_done && den_low)
    || (w_done && w_over)
    || p_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 4'd0;
    end else begin
      saturated <= clamp_seen ? 4'b0001 << cov_link : 4'd0;
    end
  end

endmodule
