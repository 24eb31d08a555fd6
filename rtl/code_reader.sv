// Code RAM reader

module code_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_mode,

  input  logic        fetch_start,
  input  logic [12:0] early_chip,
  input  logic [12:0] prompt_chip,
  input  logic [12:0] late_chip,
  output logic        fetch_done,
  output logic        fetch_near,
  output logic        early,
  output logic        prompt,
  output logic        late,

  output logic        ram_request,
  output logic        ram_write,
  output logic [7:0]  ram_addr,
  input  logic [31:0] ram_rdata,

  input  logic        code_request,
  input  logic        code_write,
  input  logic [7:0]  code_addr,
  output logic        code_ack,
  output logic [31:0] code_rdata
);

  localparam logic [3:0] StepLast = 4'd9;

  logic [3:0]  step;
  logic        chip_slot;
  logic [12:0] early_number;
  logic [12:0] prompt_number;
  logic [12:0] late_number;
  logic [7:0]  chip_addr;
  logic        firmware_pending;
  logic        firmware_issue;
  logic [3:0]  firmware_flight;
  logic [31:0] word;
  logic [4:0]  bit_index;
  logic        chip_bit;
  logic        early_staged;
  logic        prompt_staged;

  // Step through a fetch
  // Step 1 latches the chip numbers, steps 2 to 4 read the early, prompt and
  // late words, and steps 7 to 9 pick the chips out of the returned words.
  // A firmware write starts the fetch again, because it can change a chip of
  // the current phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd1;
    end else if (fetch_start || (firmware_issue && code_write)) begin
      step <= 4'd1;
    end else if (step == StepLast) begin
      step <= 4'd0;
    end else if (step != 4'd0) begin
      step <= step + 4'd1;
    end
  end

  assign fetch_done = step == StepLast;

  // Mark the cycle five edges before a fetch ends, for the register file,
  // which acknowledges a CODE_PHASE write there unless a take restarts the
  // fetch first
  assign fetch_near = step == StepLast - 4'd5;
  assign chip_slot = (step == 4'd2) || (step == 4'd3) || (step == 4'd4);

  // Latch the chip numbers
  logic number_clk;

  clock_gate u_number_gate (
    .clk(clk),
    .enable(step == 4'd1),
    .scan_en(scan_en),
    .gated_clk(number_clk)
  );

  always_ff @(posedge number_clk) begin
    early_number <= early_chip;
    prompt_number <= prompt_chip;
    late_number <= late_chip;
  end

  // Choose the word to read
  always_comb begin
    case (step)
      4'd2: chip_addr = early_number[12:5];
      4'd3: chip_addr = prompt_number[12:5];
      default: chip_addr = late_number[12:5];
    endcase
  end

  // Give firmware the free cycles
  assign firmware_issue = (firmware_pending || code_request) && !chip_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      firmware_pending <= 1'b0;
    end else if (firmware_issue) begin
      firmware_pending <= 1'b0;
    end else if (code_request) begin
      firmware_pending <= 1'b1;
    end
  end

  // Register the RAM request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_request <= 1'b0;
      ram_write <= 1'b0;
      ram_addr <= '0;
    end else begin
      ram_request <= (chip_slot || firmware_issue) && !mbist_mode;
      ram_write <= !chip_slot && code_write;
      ram_addr <= chip_slot ? chip_addr : code_addr;
    end
  end

  // Acknowledge when the word is back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      firmware_flight <= '0;
      code_ack <= 1'b0;
    end else begin
      firmware_flight <= {firmware_flight[2:0], firmware_issue};
      code_ack <= firmware_flight[3];
    end
  end

  // Capture the returned word when it changes
  logic word_clk;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(ram_rdata != word),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= ram_rdata;
  end

  assign code_rdata = word;

  // Pick the chips out of the words
  always_comb begin
    case (step)
      4'd7: bit_index = early_number[4:0];
      4'd8: bit_index = prompt_number[4:0];
      default: bit_index = late_number[4:0];
    endcase
  end

  assign chip_bit = word[bit_index];

  always_ff @(posedge clk) begin
    if (step == 4'd7) begin
      early_staged <= chip_bit;
    end
    if (step == 4'd8) begin
      prompt_staged <= chip_bit;
    end
  end

  // Switch all three chips at once
  // A take that comes before the fetch ends uses the previous three.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early <= 1'b0;
      prompt <= 1'b0;
      late <= 1'b0;
    end else if (fetch_done) begin
      early <= early_staged;
      prompt <= prompt_staged;
      late <= chip_bit;
    end
  end

endmodule
