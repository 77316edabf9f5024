`timescale 1ns/1ps

// Shift simulation of a scan-stitched netlist. SCAN_TOP names the level's module, SCAN_CHAINS its
// chain count, and SCAN_ACLK is defined where the level has an aclk pin. The listed chain lengths
// come in chain order as +lengths=<flops>,<flops>,...
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 16384;
  localparam real HALF_PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs stay unconnected, since no scan flop reads D while scan_en is high.
  `SCAN_TOP dut (
    .clk      (clk),
`ifdef SCAN_ACLK
    .aclk     (clk),
`endif
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int length [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];
  int pattern_end;
  int cycles;

  // 0011 repeated fills every chain, then each chain gets a walking one at its own cycle, so that two
  // crossed chains of equal length still differ
  function automatic logic stream(int chain, int cycle);
    if (cycle < 0) begin
      return 1'b0;
    end
    if (cycle < pattern_end) begin
      return (cycle % 4) >= 2;
    end
    return cycle == pattern_end + 3 * chain;
  endfunction

  // number of cycles at which the output is not the input delayed by the given length
  function automatic int mismatches(int chain, int delay, logic inverted, bit stop_at_first);
    int count = 0;
    for (int cycle = delay - 1; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (stream(chain, cycle - delay + 1) ^ inverted)) begin
        count++;
        if (stop_at_first) begin
          return count;
        end
      end
    end
    return count;
  endfunction

  function automatic string polarity_name(logic inverted);
    if (inverted) begin
      return "inverted";
    end
    return "not inverted";
  endfunction

  // lengths, in chain order; an empty result means they were read
  function automatic string read_lengths();
    string text;
    int given = 0;
    int value = 0;
    int longest = 0;
    if (!$value$plusargs("lengths=%s", text)) begin
      return "no +lengths given";
    end
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        if (given < CHAINS) begin
          length[given] = value;
        end
        given++;
        value = 0;
      end else if (text[index] >= "0" && text[index] <= "9") begin
        value = 10 * value + (text[index] - "0");
      end else begin
        return $sformatf("+lengths=%s is not a list of numbers", text);
      end
    end
    if (given != CHAINS) begin
      return $sformatf("%0d lengths given for %0d chains", given, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        return $sformatf("chain %0d has no flops listed", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    pattern_end = 4 * ((longest + 7) / 4);
    cycles = pattern_end + 3 * CHAINS + longest + 4;
    if (cycles > MAX_CYCLES) begin
      return $sformatf("%0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
    end
    return "";
  endfunction

  initial begin
    string problem;
    int failed = 0;
    logic inverted;
    int wrong;
    int measured;
    logic measured_inverted;

    problem = read_lengths();
    if (problem != "") begin
      $display("SCAN SHIFT FAIL: %s", problem);
    end else begin
      // shift
      for (int cycle = 0; cycle < cycles; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = stream(chain, cycle);
        end
        #(HALF_PERIOD_NS) clk = 1'b1;
        #(HALF_PERIOD_NS) clk = 1'b0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          observed[chain][cycle] = scan_out[chain];
        end
      end

      // judge
      // Every SDFH flop passes on QN, so a chain of odd length delivers the pattern inverted.
      for (int chain = 0; chain < CHAINS; chain++) begin
        inverted = length[chain][0];
        wrong = mismatches(chain, length[chain], inverted, 1'b0);
        if (wrong == 0) begin
          $display("PASS chain %0d: %0d flops, the pattern arrives after %0d shifts, %s", chain, length[chain],
                   length[chain], polarity_name(inverted));
        end else begin
          measured = 0;
          measured_inverted = 1'b0;
          for (int delay = 1; delay < cycles && measured == 0; delay++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
              if (measured == 0 && mismatches(chain, delay, polarity[0], 1'b1) == 0) begin
                measured = delay;
                measured_inverted = polarity[0];
              end
            end
          end
          failed++;
          if (measured > 0) begin
            $display("FAIL chain %0d: %0d flops listed, but the pattern arrives after %0d shifts, %s", chain,
                     length[chain], measured, polarity_name(measured_inverted));
          end else begin
            $display("FAIL chain %0d: %0d flops listed, %0d of %0d cycles differ there, and no other length matches",
                     chain, length[chain], wrong, cycles - length[chain] + 1);
          end
        end
      end

      if (failed == 0) begin
        $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
      end else begin
        $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      end
    end
    $finish;
  end

endmodule
