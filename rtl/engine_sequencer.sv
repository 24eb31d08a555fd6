// Engine sequencer

module engine_sequencer (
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
  output logic [3:0]   update_done,
  output logic [63:0]  update_count,
  output logic [127:0] snap_cycle,
  output logic [127:0] swap_cycle,

  output logic         snap_arm,
  output logic [1:0]   snap_link,
  input  logic         snap_done,
  output logic         snap_read,
  output logic [2:0]   snap_read_addr,

  output logic [1:0]   cov_link,
  output logic         cov_read,
  output logic [7:0]   cov_read_addr,
  output logic         cov_swap,
  output logic         cov_role_reset,

  output logic         ws_read,
  output logic [5:0]   ws_read_addr,
  input  logic         ws_read_valid,
  output logic         ws_swap_request,
  input  logic         ws_swap_done,

  output logic         flush,
  output logic         update_start,
  output logic         op_valid,
  output logic [2:0]   op_kind,
  output logic [4:0]   op_row,
  output logic [4:0]   op_column,
  output logic         op_first,
  output logic         op_last,
  output logic         op_conjugate,
  output logic         op_diagonal,

  output logic         x_write,
  output logic         d_write,
  output logic [4:0]   x_group,
  output logic         w_load,
  output logic [4:0]   w_load_index,
  output logic [3:0]   m_update,
  output logic [23:0]  lambda_offset,
  output logic         hold,

  output logic         init_cov_write,
  output logic [7:0]   init_cov_addr,
  output logic         init_cov_diagonal,
  output logic [23:0]  p_init_update,
  output logic         init_ws_write,
  output logic [5:0]   init_ws_addr,
  output logic         init_ws_start,
  output logic [31:0]  w_start_update,
  output logic         copy_write,
  output logic [4:0]   copy_index,

  input  logic         reciprocal_valid,
  input  logic         shadow_written,
  input  logic         covariance_written,
  input  logic         diagonal_high
);

  localparam logic [2:0] KIND_U = 3'd0;
  localparam logic [2:0] KIND_ALPHA = 3'd1;
  localparam logic [2:0] KIND_E = 3'd2;
  localparam logic [2:0] KIND_K = 3'd3;
  localparam logic [2:0] KIND_P = 3'd4;
  localparam logic [2:0] KIND_W = 3'd5;

  localparam logic [10:0] SLOT_CYCLES = 11'd1152;
  localparam logic [10:0] SWAP_CYCLES = 11'd1008;

  typedef enum logic [3:0] {
    STATE_INIT_START,
    STATE_INIT_WRITE,
    STATE_IDLE,
    STATE_SAMPLE,
    STATE_SNAPSHOT,
    STATE_LOAD,
    STATE_U,
    STATE_ALPHA,
    STATE_E,
    STATE_RECIPROCAL,
    STATE_K,
    STATE_P,
    STATE_W,
    STATE_SWAP,
    STATE_COPY
  } state_t;

  state_t      state;
  logic [1:0]  link;
  logic [1:0]  slot_link;
  logic [10:0] slot_timer;
  logic [10:0] elapsed;
  logic [4:0]  row;
  logic [4:0]  column;
  logic [7:0]  address;
  logic [2:0]  word;
  logic [3:0]  hold_flags;
  logic        high_seen;
  logic [4:0]  shadow_count;
  logic [7:0]  covariance_count;
  logic        shadow_done;
  logic        covariance_done;
  logic [4:0]  w_start_tap_update;
  logic        loading;
  logic        load_pending;

  // Decode the slot start
  logic slot_due;
  logic slot_start;
  logic slot_adapt;

  assign slot_due = state == STATE_IDLE && enable && !mbist_mode && slot_timer == 11'd0;
  assign slot_adapt = adapt[slot_link];
  assign slot_start = slot_due && slot_adapt;

  // Walk the rows and columns
  logic row_end;
  logic last_row;

  assign row_end = column == 5'd20;
  assign last_row = row == 5'd20;

  // Issue one operation a cycle
  logic       issue;
  logic [2:0] issue_kind;

  always_comb begin
    issue = 1'b0;
    issue_kind = KIND_U;
    case (state)
      STATE_U: begin
        issue = 1'b1;
        issue_kind = KIND_U;
      end
      STATE_ALPHA: begin
        issue = 1'b1;
        issue_kind = KIND_ALPHA;
      end
      STATE_E: begin
        issue = !loading;
        issue_kind = KIND_E;
      end
      STATE_K: begin
        issue = 1'b1;
        issue_kind = KIND_K;
      end
      STATE_P: begin
        issue = 1'b1;
        issue_kind = KIND_P;
      end
      STATE_W: begin
        issue = 1'b1;
        issue_kind = KIND_W;
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue && !restart;
    end
  end

  always_ff @(posedge clk) begin
    op_kind <= issue_kind;
    op_row <= row;
    op_column <= column;
    case (state)
      STATE_U: begin
        op_first <= column == 5'd0;
        op_last <= row_end;
      end
      STATE_ALPHA, STATE_E: begin
        op_first <= row == 5'd0;
        op_last <= last_row;
      end
      default: begin
        op_first <= 1'b1;
        op_last <= 1'b1;
      end
    endcase
    op_conjugate <= row > column;
    op_diagonal <= row == column;
  end

  // Read P for the update four cycles behind its operations, so that each
  // entry reaches the engine together with its product.
  logic [3:0] read_delay;
  logic [7:0] read_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 4'd0;
      cov_read <= 1'b0;
      cov_read_addr <= 8'd0;
      read_count <= 8'd0;
    end else if (restart) begin
      read_delay <= 4'd0;
      cov_read <= 1'b0;
    end else begin
      read_delay <= {read_delay[2:0], state == STATE_P};
      cov_read <= state == STATE_U || read_delay[3];
      if (state == STATE_U) begin
        cov_read_addr <= address;
      end else if (read_delay[3]) begin
        cov_read_addr <= read_count;
      end
      if (update_start) begin
        read_count <= 8'd0;
      end else if (read_delay[3]) begin
        read_count <= read_count + 8'd1;
      end
    end
  end

  // Count the writes of the update
  logic shadow_last;
  logic covariance_last;

  assign shadow_last = shadow_written && shadow_count == 5'd20;
  assign covariance_last = covariance_written && covariance_count == 8'd230;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_count <= 5'd0;
      covariance_count <= 8'd0;
      shadow_done <= 1'b0;
      covariance_done <= 1'b0;
      high_seen <= 1'b0;
      cov_swap <= 1'b0;
    end else begin
      cov_swap <= 1'b0;
      if (update_start) begin
        shadow_count <= 5'd0;
        covariance_count <= 8'd0;
        shadow_done <= 1'b0;
        covariance_done <= 1'b0;
        high_seen <= 1'b0;
      end else begin
        if (shadow_written) begin
          shadow_count <= shadow_count + 5'd1;
        end
        if (shadow_last) begin
          shadow_done <= 1'b1;
        end
        if (covariance_written) begin
          covariance_count <= covariance_count + 8'd1;
        end
        if (diagonal_high) begin
          high_seen <= 1'b1;
        end
        if (covariance_last) begin
          covariance_done <= 1'b1;
          cov_swap <= 1'b1;
        end
      end
    end
  end

  // Load the current weights
  assign w_load = loading && load_pending && ws_read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_pending <= 1'b0;
      w_load_index <= 5'd0;
      ws_read <= 1'b0;
      ws_read_addr <= 6'd0;
    end else begin
      ws_read <= 1'b0;
      if (restart) begin
        loading <= 1'b0;
        load_pending <= 1'b0;
      end else if (slot_start) begin
        loading <= 1'b1;
        load_pending <= 1'b0;
        w_load_index <= 5'd0;
      end else if (loading && !load_pending) begin
        ws_read <= 1'b1;
        ws_read_addr <= link[0] ? 6'(w_load_index) + 6'd21 : 6'(w_load_index);
        load_pending <= 1'b1;
      end else if (w_load) begin
        load_pending <= 1'b0;
        w_load_index <= w_load_index + 5'd1;
        if (w_load_index == 5'd20) begin
          loading <= 1'b0;
        end
      end
    end
  end

  // Track the snapshot reads. A word is in the snapshot's read register
  // four edges after the read and loads into the x bank at the fifth.
  logic [3:0] snap_valid;
  logic [2:0] snap_word [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid <= 4'd0;
    end else if (restart) begin
      snap_valid <= 4'd0;
    end else begin
      snap_valid <= {snap_valid[2:0], snap_read};
    end
  end

  always_ff @(posedge clk) begin
    snap_word[0] <= snap_read_addr;
    snap_word[1] <= snap_word[0];
    snap_word[2] <= snap_word[1];
    snap_word[3] <= snap_word[2];
  end

  assign x_write = snap_valid[3] && snap_word[3] != 3'd6;
  assign d_write = snap_valid[3] && snap_word[3] == 3'd6;
  assign x_group = {2'd0, snap_word[3]};

  // Count cycles from the snapshot sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= 11'd0;
    end else if (state == STATE_SAMPLE && sample_accept) begin
      elapsed <= 11'd1;
    end else if (elapsed != 11'h7FF) begin
      elapsed <= elapsed + 11'd1;
    end
  end

  // Time the slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_timer <= 11'd0;
      slot_link <= 2'd0;
    end else if (restart || !enable || state == STATE_INIT_START || state == STATE_INIT_WRITE) begin
      slot_timer <= 11'd0;
      slot_link <= 2'd0;
    end else if (slot_due) begin
      slot_timer <= SLOT_CYCLES - 11'd1;
      slot_link <= slot_link + 2'd1;
    end else if (slot_timer != 11'd0) begin
      slot_timer <= slot_timer - 11'd1;
    end
  end

  // Step through the slot
  assign flush = restart;
  assign update_start = slot_start;
  assign hold = hold_flags[link];
  assign cov_link = link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_INIT_START;
      link <= 2'd0;
      row <= 5'd0;
      column <= 5'd0;
      address <= 8'd0;
      word <= 3'd0;
      init_busy <= 1'b1;
      init_done <= 1'b0;
      hold_flags <= 4'd0;
      snap_arm <= 1'b0;
      snap_link <= 2'd0;
      snap_read <= 1'b0;
      snap_read_addr <= 3'd0;
      cov_role_reset <= 1'b0;
      init_cov_write <= 1'b0;
      init_cov_addr <= 8'd0;
      init_cov_diagonal <= 1'b0;
      init_ws_write <= 1'b0;
      init_ws_addr <= 6'd0;
      init_ws_start <= 1'b0;
      copy_write <= 1'b0;
      copy_index <= 5'd0;
      ws_swap_request <= 1'b0;
      update_done <= 4'd0;
    end else begin
      snap_arm <= 1'b0;
      snap_read <= 1'b0;
      cov_role_reset <= 1'b0;
      init_cov_write <= 1'b0;
      init_ws_write <= 1'b0;
      copy_write <= 1'b0;
      update_done <= 4'd0;

      // Set the hold flag from the new diagonal
      if (covariance_last) begin
        hold_flags[link] <= high_seen || diagonal_high;
      end

      // Abandon any update on a restart
      if (restart) begin
        state <= STATE_INIT_START;
        init_busy <= 1'b1;
        init_done <= 1'b0;
        ws_swap_request <= 1'b0;
      end else begin
        case (state)
          // Sample the start values and reset the roles
          STATE_INIT_START: begin
            if (!mbist_mode) begin
              cov_role_reset <= 1'b1;
              hold_flags <= 4'd0;
              row <= 5'd0;
              column <= 5'd0;
              address <= 8'd0;
              state <= STATE_INIT_WRITE;
            end
          end

          // Write P_INIT * I and the start weights
          STATE_INIT_WRITE: begin
            init_cov_write <= 1'b1;
            init_cov_addr <= address;
            init_cov_diagonal <= row == column;
            init_ws_write <= address < 8'd42;
            init_ws_addr <= address[5:0];
            if (address < 8'd21) begin
              init_ws_start <= address[4:0] == w_start_tap_update;
            end else begin
              init_ws_start <= 5'(address - 8'd21) == w_start_tap_update;
            end
            address <= address + 8'd1;
            if (row_end) begin
              row <= row + 5'd1;
              column <= row + 5'd1;
            end else begin
              column <= column + 5'd1;
            end
            if (address == 8'd230) begin
              init_busy <= 1'b0;
              init_done <= 1'b1;
              state <= STATE_IDLE;
            end
          end

          // Arm the snapshot
          STATE_IDLE: begin
            if (slot_start) begin
              link <= slot_link;
              snap_arm <= 1'b1;
              snap_link <= slot_link;
              state <= STATE_SAMPLE;
            end
          end

          STATE_SAMPLE: begin
            if (sample_accept) begin
              state <= STATE_SNAPSHOT;
            end
          end

          STATE_SNAPSHOT: begin
            if (snap_done) begin
              word <= 3'd0;
              state <= STATE_LOAD;
            end
          end

          STATE_LOAD: begin
            if (word != 3'd7) begin
              snap_read <= 1'b1;
              snap_read_addr <= word;
              word <= word + 3'd1;
            end
            if (d_write) begin
              row <= 5'd0;
              column <= 5'd0;
              address <= 8'd0;
              state <= STATE_U;
            end
          end

          // Walk P row by row, conjugating below the diagonal
          STATE_U: begin
            if (row_end) begin
              column <= 5'd0;
              row <= row + 5'd1;
              address <= 8'(row) + 8'd1;
              if (last_row) begin
                row <= 5'd0;
                state <= STATE_ALPHA;
              end
            end else begin
              column <= column + 5'd1;
              address <= column < row ? address + 8'd20 - 8'(column) : address + 8'd1;
            end
          end

          STATE_ALPHA: begin
            row <= row + 5'd1;
            if (last_row) begin
              row <= 5'd0;
              state <= STATE_E;
            end
          end

          STATE_E: begin
            if (!loading) begin
              row <= row + 5'd1;
              if (last_row) begin
                row <= 5'd0;
                state <= STATE_RECIPROCAL;
              end
            end
          end

          STATE_RECIPROCAL: begin
            if (reciprocal_valid) begin
              state <= STATE_K;
            end
          end

          STATE_K: begin
            row <= row + 5'd1;
            if (last_row) begin
              row <= 5'd0;
              column <= 5'd0;
              state <= STATE_P;
            end
          end

          // Walk the upper triangle
          STATE_P: begin
            if (row_end) begin
              row <= row + 5'd1;
              column <= row + 5'd1;
              if (last_row) begin
                row <= 5'd0;
                state <= STATE_W;
              end
            end else begin
              column <= column + 5'd1;
            end
          end

          STATE_W: begin
            row <= row + 5'd1;
            if (last_row) begin
              row <= 5'd0;
              state <= STATE_SWAP;
            end
          end

          // Raise the request only from 1,008 cycles after the snapshot
          // sample, so that the swap never lands on an earlier sample.
          STATE_SWAP: begin
            if (ws_swap_done && ws_swap_request) begin
              ws_swap_request <= 1'b0;
              update_done[link] <= 1'b1;
              row <= 5'd0;
              state <= STATE_COPY;
            end else if (shadow_done && covariance_done && elapsed >= SWAP_CYCLES - 11'd1) begin
              ws_swap_request <= 1'b1;
            end
          end

          // Copy the new weights into the new shadow
          STATE_COPY: begin
            if (row == 5'd21) begin
              row <= 5'd0;
              state <= STATE_IDLE;
            end else begin
              copy_write <= 1'b1;
              copy_index <= row;
              row <= row + 5'd1;
            end
          end

          default: begin
            state <= STATE_INIT_START;
          end
        endcase
      end
    end
  end

  // Banks that load in few cycles, each on a gated clock. Their load
  // conditions repeat the state machine's, and a restart loads none of them.
  logic start_load;
  logic slot_load;
  logic count_event;

  assign start_load = !restart && state == STATE_INIT_START && !mbist_mode;
  assign slot_load = !restart && state == STATE_IDLE && slot_start;
  assign count_event = (shadow_written && shadow_count == 5'd0) || (state == STATE_COPY && row == 5'd21);

  // Sample the start values
  gated_register #(.WIDTH(61)) u_start_values (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(start_load),
    .d({p_init, w_start, w_start_tap}),
    .q({p_init_update, w_start_update, w_start_tap_update})
  );

  // Take the forgetting factor of the slot
  gated_register #(.WIDTH(28)) u_slot_values (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(slot_load),
    .d({m, (24'd1 << 23) - (24'd1 << (5'd23 - 5'(m)))}),
    .q({m_update, lambda_offset})
  );

  // Keep each link's counts and cycle stamps
  // Each link's field is written under a constant index, because the
  // mutant check's netlist reader drops a slice written at a variable one.
  for (genvar number = 0; number < 4; number++) begin : gen_link_stamps
    logic selected;

    assign selected = link == 2'(number);

    // Count the start of the shadow write and the end of the copy
    gated_register #(.WIDTH(16)) u_update_count (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(start_load || (selected && count_event)),
      .d(start_load ? 16'd0 : update_count[16 * number +: 16] + 16'd1),
      .q(update_count[16 * number +: 16])
    );

    // Stamp the snapshot sample
    gated_register #(.WIDTH(32)) u_snap_cycle (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(!restart && state == STATE_SAMPLE && sample_accept && selected),
      .d(cycle),
      .q(snap_cycle[32 * number +: 32])
    );

    // Stamp the swap
    gated_register #(.WIDTH(32)) u_swap_cycle (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(!restart && state == STATE_SWAP && ws_swap_done && ws_swap_request && selected),
      .d(cycle),
      .q(swap_cycle[32 * number +: 32])
    );
  end

endmodule
