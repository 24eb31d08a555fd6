// AHB-Lite slave of the bridge

module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        fabric_up,
  input  logic        core_ready,
  output logic        request_toggle,
  input  logic        ack_toggle,
  output logic [15:0] address,
  output logic        write,
  output logic [31:0] wdata,
  input  logic [31:0] core_rdata,

  input  logic        irq_level,
  output logic        irq
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  logic   ack_third;
  logic   ack_seen;
  logic   ack_arriving;
  logic   ack_event;
  logic   free;
  logic   accept;
  logic   legal;
  logic   issue;

  // Raise own ready level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_up <= 1'b0;
    end else begin
      fabric_up <= 1'b1;
    end
  end

  // Detect acknowledge toggle
  // The toggle arrives from a two-stage synchronizer. ack_third is its third
  // stage and ack_seen the stage after it. A change between the second and
  // the third stage loads the read data, and the same change one edge later,
  // between the third stage and ack_seen, raises the response. The ready
  // level crosses through two stages, so a toggle that a core reset clears
  // reaches ack_third only after core_ready has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_third <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      ack_third <= ack_toggle;
      ack_seen <= ack_third;
    end
  end

  assign ack_arriving = core_ready && (ack_toggle != ack_third);
  assign ack_event = core_ready && (ack_third != ack_seen);

  // Decode address phase
  // The slave is free in IDLE, in the second error cycle, and in the cycle
  // in which a waiting transfer's response rises; it takes the next address
  // phase in each of them.
  assign free = (state == IDLE) || (state == ERROR_SECOND) || ((state == WAIT) && ack_event);
  assign accept = free && hsel && htrans[1] && hready;
  assign legal = (hsize == 3'd2) && core_ready;
  assign issue = (accept && legal && !hwrite) || (state == DATA);

  // Raise the response from flip-flops alone
  assign hreadyout = free;
  assign hresp = (state == ERROR_FIRST) || (state == ERROR_SECOND);

  // Take the next address phase, if any
  state_t next_state;

  always_comb begin
    if (accept && !legal) begin
      next_state = ERROR_FIRST;
    end else if (accept && hwrite) begin
      next_state = DATA;
    end else if (accept) begin
      next_state = WAIT;
    end else begin
      next_state = IDLE;
    end
  end

  // Step transfer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        DATA: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
          end else begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
          end else if (ack_event) begin
            state <= next_state;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end

        default: begin
          state <= next_state;
        end
      endcase
    end
  end

  // Send request toggle
  // The toggle is cleared while the core is not ready, so that the core's
  // synchronizer, which restarts from 0 after a core reset, sees no change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if (!core_ready) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= !request_toggle;
    end
  end

  // Hold transfer for the core
  // No reset here, so that a fabric reset never moves what the core may be sampling.
  always_ff @(posedge clk) begin
    if (accept && legal) begin
      address <= haddr;
      write <= hwrite;
    end
    if (state == DATA) begin
      wdata <= hwdata;
    end
  end

  // Capture read data
  // Loaded one edge before the response rises, from the second synchronizer
  // stage, never from the first. The core holds read_data from its toggle
  // until the next request, so it has settled for two fabric cycles here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= 32'd0;
    end else if ((state == WAIT) && ack_arriving && !write) begin
      hrdata <= core_rdata;
    end
  end

  // Register interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

endmodule
