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
  logic   ack_seen;
  logic   ack_event;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_toggle;
    end
  end

  assign ack_event = core_ready && (ack_toggle != ack_seen);

  // Decode address phase
  assign accept = ((state == IDLE) || (state == ERROR_SECOND)) && hsel && htrans[1] && hready;
  assign legal = (hsize == 3'd2) && core_ready;
  assign issue = (accept && legal && !hwrite) || (state == DATA);

  // Step transfer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          if (accept && !legal) begin
            state <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (accept && hwrite) begin
            state <= DATA;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else if (accept) begin
            state <= WAIT;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end

        DATA: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (ack_event) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end

        default: begin
          state <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= 32'd0;
    end else if ((state == WAIT) && ack_event && !write) begin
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
