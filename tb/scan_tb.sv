// Scan shift and capture testbench

module scan_tb;

  import scan_chains_pkg::*;

  localparam int WINDOW = 128;
  localparam int SHIFT_CYCLES = MAX_LENGTH + 2 * WINDOW;
  localparam int ORDER_SAMPLES = 32;

  // Ports
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic mbist_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic sample_valid = 1'b0;
  logic [111:0] sample_data = '0;
  logic epoch = 1'b0;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire [7:0] scan_out;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire mbist_done;
  wire mbist_fail;

  stap dut (.*);

  scan_chain_map map ();

  int errors = 0;

  // Pseudo-random bits
  logic [31:0] random_state = 32'h2545_f491 ^ SEED;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // One shift or capture cycle of 40 ns, with the clocks in the order that
  // the integration notes ask of the tester (section Timing in shift and
  // mbist):
  // fabric_clk rises 20 ns after core_clk, as its complement. Inputs change
  // and outputs are sampled 5 ns after fabric_clk rises, 15 ns before
  // core_clk rises, so a capture cycle (scan_en low) spans a core_clk rise
  // and the fabric_clk rise 20 ns after it.
  task automatic clock_cycle();
    #15 core_clk = 1'b1;
    fabric_clk = 1'b0;
    #20 core_clk = 1'b0;
    fabric_clk = 1'b1;
    #5;
  endtask

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  function automatic string bit_text(logic value);
    case (value)
      1'b0: return "0";
      1'b1: return "1";
      1'bz: return "z";
      default: return "x";
    endcase
  endfunction

  // Clock race probe. The second flop sits eleven clock cells behind the
  // first, as deep as the deepest clock path of the final netlist, and must
  // keep its old value at the edge. A simulator that lets the new value
  // through would break every shift across the clock tree, so the run stops.
  localparam int PROBE_LEVELS = 11;

  logic probe_data = 1'b0;
  wire probe_launch;
  wire probe_capture;
  wire [PROBE_LEVELS - 1:0] probe_clock;

  sg13g2_buf_1 probe_root (.X(probe_clock[0]), .A(core_clk));
  for (genvar level = 1; level < PROBE_LEVELS - 1; level++) begin : probe_tree
    sg13g2_buf_1 buffer (.X(probe_clock[level]), .A(probe_clock[level - 1]));
  end
  sg13g2_slgcp_1 probe_gate (.GCLK(probe_clock[PROBE_LEVELS - 1]), .CLK(probe_clock[PROBE_LEVELS - 2]),
                             .GATE(1'b0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 probe_first (.Q(probe_launch), .CLK(core_clk), .D(1'b0), .RESET_B(1'b1),
                                .SCD(probe_data), .SCE(scan_en));
  sg13g2_sdfrbpq_1 probe_second (.Q(probe_capture), .CLK(probe_clock[PROBE_LEVELS - 1]), .D(1'b0),
                                 .RESET_B(1'b1), .SCD(probe_launch), .SCE(scan_en));

  task automatic probe_clock_race();
    repeat (2) clock_cycle();
    probe_data = 1'b1;
    clock_cycle();
    if (probe_launch === 1'b1 && probe_capture === 1'b0) begin
      $display("scan: clock race probe kept the old value %0d clock cells deep", PROBE_LEVELS);
    end else begin
      $error("scan: clock race probe gave launch %b, capture %b, so data races through a zero-delay clock tree",
             probe_launch, probe_capture);
      errors++;
    end
  endtask

  // Shift through every chain, measure its length and check its order
  logic [SHIFT_CYCLES-1:0] sent [CHAINS];
  logic [SHIFT_CYCLES-1:0] seen [CHAINS];
  int misses [TOTAL];

  task automatic shift_check();
    int reported = 0;

    $display("scan: shifting chain patterns, %0d cycles", SHIFT_CYCLES);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      logic [31:0] bits = next_random();

      // Sample and drive
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = bits[chain];
      end
      scan_in = bits[7:0];

      // Compare every flop with the bit that the chain file puts there
      if (cycle >= SHIFT_CYCLES - ORDER_SAMPLES) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < chain_length(chain); position++) begin
            if (map.q[chain_offset(chain) + position] !== sent[chain][cycle - 1 - position]) begin
              misses[chain_offset(chain) + position]++;
            end
          end
        end
      end
      clock_cycle();
    end

    // Find the delay at which each output repeats its input
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured = 0;
      int unknown = 0;

      for (int delay = 1; delay <= SHIFT_CYCLES - WINDOW && measured == 0; delay++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < SHIFT_CYCLES && match; cycle++) begin
          match = seen[chain][cycle] === sent[chain][cycle - delay];
        end
        if (match) begin
          measured = delay;
        end
      end
      for (int cycle = chain_length(chain); cycle < SHIFT_CYCLES; cycle++) begin
        if (!known(seen[chain][cycle])) begin
          unknown++;
        end
      end

      if (measured == 0) begin
        $display("scan: chain %0d length unknown", chain);
      end else begin
        $display("scan: chain %0d length %0d", chain, measured);
      end
      if (measured != chain_length(chain)) begin
        $error("scan: chain %0d should be %0d flops long", chain, chain_length(chain));
        errors++;
      end
      if (unknown > 0) begin
        $error("scan: chain %0d gave %0d unknown bits after its flush", chain, unknown);
        errors++;
      end
    end

    // List the flops that held the wrong bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length(chain); position++) begin
        if (misses[chain_offset(chain) + position] > 0) begin
          if (reported < 20) begin
            $display("scan: order %0d %0d %0d", chain, position, misses[chain_offset(chain) + position]);
          end
          reported++;
        end
      end
    end
    if (reported > 0) begin
      $error("scan: %0d flops do not hold the bits of their place in the chain file", reported);
      errors++;
    end else begin
      $display("scan: every flop follows the chain file over %0d cycles", ORDER_SAMPLES);
    end
  endtask

  // Load, capture once and unload each pattern while the next one loads
  logic [MAX_LENGTH-1:0] loaded [CHAINS];
  logic [MAX_LENGTH-1:0] held [CHAINS];
  logic [MAX_LENGTH-1:0] captured [CHAINS];

  task automatic capture_check();
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      for (int cycle = 0; cycle < MAX_LENGTH; cycle++) begin
        logic [31:0] bits = next_random();
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle < chain_length(chain)) begin
            captured[chain][chain_length(chain) - 1 - cycle] = scan_out[chain];
          end
          if (MAX_LENGTH - 1 - cycle < chain_length(chain)) begin
            loaded[chain][MAX_LENGTH - 1 - cycle] = bits[chain];
          end
        end
        scan_in = bits[7:0];
        clock_cycle();
      end

      // Report the unloaded streams
      if (pattern > 0) begin
        int changed = 0;
        int unknown = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          string line = "";
          for (int position = 0; position < chain_length(chain); position++) begin
            line = {line, bit_text(captured[chain][position])};
          end
          $display("capture %0d %0d %s", pattern, chain, line);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < chain_length(chain); position++) begin
            if (!known(captured[chain][position])) begin
              unknown++;
            end else if (captured[chain][position] !== held[chain][position]) begin
              changed++;
            end
          end
        end
        $display("scan: capture pattern %0d of %0d, %0d bits changed, %0d unknown", pattern, PATTERNS,
                 changed, unknown);
        if (changed == 0) begin
          $error("scan: capture pattern %0d changed no flop", pattern);
          errors++;
        end
      end
      if (pattern == PATTERNS) begin
        break;
      end

      // Set the functional inputs and capture
      {sample_valid, epoch, hsel, hwrite, hready} = next_random();
      sample_data = {next_random(), next_random(), next_random(), next_random()};
      {haddr, htrans, hsize} = next_random();
      hwdata = next_random();
      for (int chain = 0; chain < CHAINS; chain++) begin
        held[chain] = loaded[chain];
      end
      scan_en = 1'b0;
      clock_cycle();
      scan_en = 1'b1;
    end
  endtask

  initial begin
    probe_clock_race();
    if (errors == 0) begin
      shift_check();
    end
    if (errors == 0 && PATTERNS > 0) begin
      capture_check();
    end
    $display("scan: bench done, %0d errors", errors);
    $finish;
  end

endmodule
