// Beamformer schedule

module bf_schedule #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sample_accept,
  input  logic             init_busy,
  output logic             weight_read,
  output logic [5:0]       weight_read_addr,
  output logic [4:0]       tap_select,
  output logic [LANES-1:0] lane_clear,
  output logic [LANES-1:0] lane_enable,
  output logic [LANES-1:0] lane_half,
  output logic [LANES-1:0] lane_capture,
  output logic             take,
  output logic             take_near
);

  localparam int READS = 84 / LANES;
  localparam int WORDS = 42;
  localparam int TAPS = 21;

  // Read slots, one a cycle from edge 1
  logic       slot_valid;
  logic [6:0] slot_count;
  logic [5:0] slot_word;
  logic [4:0] slot_tap;
  logic       slot_last;
  logic       slot_next_last;
  logic       word_last;
  logic       tap_last;
  logic       read_next;
  logic       blank;
  logic       blank_next;

  assign slot_last = (slot_count == 7'(READS - 1));
  assign slot_next_last = (slot_count == 7'(READS - 2));
  assign word_last = (slot_word == 6'(WORDS - 1));
  assign tap_last = (slot_tap == 5'(TAPS - 1));
  assign read_next = sample_accept | (slot_valid & ~slot_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_count <= 7'd0;
      slot_word <= 6'd0;
      slot_tap <= 5'd0;
    end else if (sample_accept) begin
      slot_valid <= 1'b1;
      slot_count <= 7'd0;
      slot_word <= 6'd0;
      slot_tap <= 5'd0;
    end else if (slot_valid) begin
      slot_valid <= ~slot_last;
      slot_count <= slot_count + 7'd1;
      slot_word <= word_last ? 6'd0 : slot_word + 6'd1;
      slot_tap <= tap_last ? 5'd0 : slot_tap + 5'd1;
    end
  end

  // Blank the sample if the engine initializes before its last read
  assign blank_next = sample_accept ? init_busy : (blank | (init_busy & slot_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank <= 1'b0;
      weight_read <= 1'b0;
    end else begin
      blank <= blank_next;
      weight_read <= read_next & ~blank_next;
    end
  end

  assign weight_read_addr = slot_word;

  // Delay the slot to the lanes
  logic [2:0] stage_valid;
  logic [2:0] stage_pair_end;
  logic [2:0] stage_flush;
  logic [2:0] stage_final;
  logic [4:0] stage_tap [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
      stage_pair_end <= 3'd0;
      stage_flush <= 3'd0;
      stage_final <= 3'd0;
      stage_tap[0] <= 5'd0;
      stage_tap[1] <= 5'd0;
      tap_select <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], slot_valid};
      stage_pair_end <= {stage_pair_end[1:0], slot_valid & word_last};
      stage_flush <= {stage_flush[1:0], slot_valid & slot_next_last};
      stage_final <= {stage_final[1:0], slot_valid & slot_last};
      stage_tap[0] <= slot_tap;
      stage_tap[1] <= stage_tap[0];
      tap_select <= stage_tap[1];
    end
  end

  // Drive the lanes with the selected tap
  logic link_start;

  assign link_start = (tap_select == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
      lane_clear <= '0;
    end else begin
      lane_enable <= {LANES{stage_valid[2] & ~blank}};
      lane_clear <= {LANES{stage_valid[2] & (link_start | blank)}};
    end
  end

  // Select the weight half
  if (LANES == 1) begin : gen_one_lane
    logic       slot_half;
    logic [2:0] stage_half;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_half <= 1'b0;
        stage_half <= 3'd0;
        lane_half <= 1'b0;
      end else begin
        slot_half <= ~sample_accept & (slot_half ^ (slot_valid & word_last));
        stage_half <= {stage_half[1:0], slot_half};
        lane_half <= stage_half[2];
      end
    end
  end else begin : gen_two_lanes
    assign lane_half = 2'b10;
  end

  // Capture each finished pair, then take
  logic [1:0] capture_mark;
  logic [1:0] final_mark;
  logic       final_capture;

  // A blank sample also captures one cycle early, to flush the first pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_mark <= 2'd0;
      final_mark <= 2'd0;
      lane_capture <= '0;
      final_capture <= 1'b0;
      take <= 1'b0;
    end else begin
      capture_mark <= {capture_mark[0], stage_pair_end[2] | (stage_flush[2] & blank)};
      final_mark <= {final_mark[0], stage_final[2]};
      lane_capture <= {LANES{capture_mark[1]}};
      final_capture <= final_mark[1];
      take <= final_capture;
    end
  end

  // Mark a take at the next edge or at one of the four after it
  assign take_near = take | final_capture | final_mark[1] | final_mark[0] | stage_final[2];

endmodule
