// STAP testbench definitions

package stap_tb_pkg;

  // Global registers
  localparam logic [15:0] ID_ADDRESS            = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS          = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS        = 16'h0008;
  localparam logic [15:0] OVERRUN_COUNT_ADDRESS = 16'h000C;
  localparam logic [15:0] P_INIT_ADDRESS        = 16'h0010;
  localparam logic [15:0] W_START_ADDRESS       = 16'h0014;
  localparam logic [15:0] W_START_TAP_ADDRESS   = 16'h0018;
  localparam logic [15:0] IRQ_STATUS_ADDRESS    = 16'h001C;
  localparam logic [15:0] IRQ_ENABLE_ADDRESS    = 16'h0020;
  localparam logic [15:0] CYCLE_ADDRESS         = 16'h0024;
  localparam logic [15:0] MBIST_STATUS_ADDRESS  = 16'h0028;

  // Link registers, offsets from the link base
  localparam logic [15:0] LINK_BASE           = 16'h0100;
  localparam logic [15:0] LINK_SPAN           = 16'h0080;
  localparam logic [15:0] CARRIER_RATE        = 16'h00;
  localparam logic [15:0] CODE_RATE           = 16'h04;
  localparam logic [15:0] CODE_LENGTH         = 16'h08;
  localparam logic [15:0] AMPLITUDE           = 16'h0C;
  localparam logic [15:0] CARRIER_PHASE       = 16'h10;
  localparam logic [15:0] CODE_PHASE          = 16'h14;
  localparam logic [15:0] EPOCH_CARRIER_PHASE = 16'h18;
  localparam logic [15:0] EPOCH_CODE_PHASE    = 16'h1C;
  localparam logic [15:0] DUMP_EI             = 16'h20;
  localparam logic [15:0] DUMP_COUNT          = 16'h38;
  localparam logic [15:0] UPDATE_COUNT        = 16'h3C;
  localparam logic [15:0] SNAP_CYCLE          = 16'h40;
  localparam logic [15:0] SWAP_CYCLE          = 16'h44;

  // Memory windows
  localparam logic [15:0] CODE_BASE   = 16'h1000;
  localparam logic [15:0] CODE_SPAN   = 16'h0400;
  localparam logic [15:0] WEIGHT_BASE = 16'h2000;

  // Reset values and field masks
  localparam logic [31:0] ID_VALUE      = 32'h5354_4150;
  localparam logic [31:0] CTRL_RESET    = 32'h0008_0000;
  localparam logic [31:0] P_INIT_RESET  = 32'h0040_0000;
  localparam logic [31:0] W_START_RESET = 32'h0000_4000;
  localparam logic [31:0] CTRL_MASK     = 32'h000F_00F1;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_0F06;
  localparam logic [31:0] IRQ_OVERRUN   = 32'h0000_0100;

  localparam int CARRIER_COS [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  localparam int CARRIER_SIN [8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  localparam int LINKS = 4;
  localparam int TAPS = 21;
  localparam int CODE_WORDS = 256;
  localparam int SAMPLE_PERIOD = 48;
  localparam int SLOT_CYCLES = 1152;
  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_UPDATES = 64;
  localparam int MAX_DUMPS = 256;

  // March C- makes ten accesses a word, over 256 words, two backgrounds and four groups in turn
  localparam int BIST_MIN_CYCLES = 4 * 2 * 10 * 256;
  localparam int BIST_MAX_CYCLES = 21000;

  typedef enum int {
    RESPONSE_OKAY,
    RESPONSE_ERROR,
    RESPONSE_ABORTED,
    RESPONSE_TIMEOUT,
    RESPONSE_PROTOCOL
  } response_t;

  typedef struct {
    response_t   response;
    logic [31:0] data;
    realtime     address_time;
    realtime     taken_time;
    realtime     end_time;
    longint      taken_edge;
    longint      end_edge;
    int          waits;
  } transfer_t;

  function automatic logic [15:0] link_address(int link, logic [15:0] offset);
    return LINK_BASE + LINK_SPAN * 16'(link) + offset;
  endfunction

  function automatic logic [15:0] code_address(int link, int word);
    return CODE_BASE + CODE_SPAN * 16'(link) + 16'(4 * word);
  endfunction

  // Links 0 and 1 sit in the low half of a weight word, links 2 and 3 in the high half
  function automatic logic [15:0] weight_address(int link, int tap);
    return WEIGHT_BASE + 16'(8 * (TAPS * (link % 2) + tap)) + 16'(4 * (link / 2));
  endfunction

  function automatic logic [31:0] code_phase_after(logic [31:0] start, logic [31:0] rate,
                                                   int length, longint takes);
    longint span;
    span = longint'(length) << 19;
    return 32'((longint'(start) + (longint'(rate) * takes) % span) % span);
  endfunction

  function automatic logic [31:0] carrier_phase_after(logic [31:0] start, logic [31:0] rate,
                                                      longint takes);
    return 32'(longint'(start) + longint'(rate) * takes);
  endfunction

  function automatic string response_name(response_t response);
    case (response)
      RESPONSE_OKAY:    return "OKAY";
      RESPONSE_ERROR:   return "ERROR";
      RESPONSE_ABORTED: return "aborted";
      RESPONSE_TIMEOUT: return "timeout";
      default:          return "protocol violation";
    endcase
  endfunction

endpackage
