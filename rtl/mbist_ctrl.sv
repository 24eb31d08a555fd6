// Memory BIST controller

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        mbist_mode,

  output logic [3:0]  bist_request,
  output logic [3:0]  bist_write,
  output logic [31:0] bist_addr,
  output logic [7:0]  bist_background,
  output logic [3:0]  bist_check,
  input  logic [15:0] bist_fail,

  output logic        done,
  output logic        fail
);

  // March C- elements
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  // Edges from a request to the wrapper's fail flag
  localparam logic [2:0] DRAIN_EDGES = 3'd4;

  typedef enum logic [1:0] {
    START,
    MARCH,
    DRAIN,
    FINISHED
  } state_t;

  state_t     state;
  logic [1:0] group;
  logic       checkerboard;
  logic [2:0] element;
  logic       second;
  logic [7:0] step;
  logic [2:0] drain_count;

  logic       paired;
  logic       writing;
  logic       value;
  logic [7:0] address;
  logic [1:0] pattern;

  // Decode the current operation
  assign paired = (element != UP_W0) && (element != UP_R0);
  assign writing = (element == UP_W0) || (paired && second);
  assign value = writing ? ((element == UP_R0_W1) || (element == DOWN_R0_W1))
                         : ((element == UP_R1_W0) || (element == DOWN_R1_W0));
  assign address = ((element == DOWN_R0_W1) || (element == DOWN_R1_W0)) ? ~step : step;
  assign pattern = {value ^ checkerboard, value};

  // Gate the controller open in BIST and in test mode. Outside BIST it also
  // opens while any register is away from its idle value, so that the
  // return to idle stays as it was on the free clock.
  logic idle;
  logic buses_idle;
  logic control_clk;

  assign idle = (state == START) && (group == 2'd0) && !checkerboard && (element == UP_W0) && !second
                && (step == 8'd0) && (drain_count == 3'd0) && !done && !fail;
  assign buses_idle = (bist_request == 4'd0) && (bist_write == 4'd0) && (bist_check == 4'd0)
                      && (bist_addr == 32'd0) && (bist_background == 8'd0);

  clock_gate u_control_gate (
    .clk(clk),
    .enable(mbist_mode | test_mode | !idle | !buses_idle),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  // Step through groups, backgrounds, elements and addresses
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= START;
      group <= 2'd0;
      checkerboard <= 1'b0;
      element <= UP_W0;
      second <= 1'b0;
      step <= 8'd0;
      drain_count <= 3'd0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (!mbist_mode) begin
      state <= START;
      group <= 2'd0;
      checkerboard <= 1'b0;
      element <= UP_W0;
      second <= 1'b0;
      step <= 8'd0;
      drain_count <= 3'd0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      case (state)
        START: begin
          state <= MARCH;
        end

        MARCH: begin
          if (paired && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            step <= step + 8'd1;
            if (step == 8'hFF) begin
              if (element != UP_R0) begin
                element <= element + 3'd1;
              end else begin
                element <= UP_W0;
                checkerboard <= !checkerboard;
                if (checkerboard) begin
                  state <= DRAIN;
                  drain_count <= 3'd0;
                end
              end
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_EDGES) begin
            group <= group + 2'd1;
            if (group == 2'd3) begin
              state <= FINISHED;
              done <= 1'b1;
              fail <= |bist_fail;
            end else begin
              state <= MARCH;
            end
          end
        end

        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

  // Drive the active group's buses
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 4'd0;
      bist_write <= 4'd0;
      bist_check <= 4'd0;
      bist_addr <= 32'd0;
      bist_background <= 8'd0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (mbist_mode && (state == MARCH) && (group == 2'(index))) begin
          bist_request[index] <= 1'b1;
          bist_write[index] <= writing;
          bist_check[index] <= !writing;
          bist_addr[8*index +: 8] <= address;
          bist_background[2*index +: 2] <= pattern;
        end else begin
          bist_request[index] <= 1'b0;
          bist_write[index] <= 1'b0;
          bist_check[index] <= 1'b0;
          bist_addr[8*index +: 8] <= 8'd0;
          bist_background[2*index +: 2] <= 2'd0;
        end
      end
    end
  end

endmodule
