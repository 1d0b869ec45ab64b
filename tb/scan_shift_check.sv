`timescale 1ns/1ps
// Shifts a pattern through every chain with scan_en high and checks what leaves each scan_out.
// Each chain is flushed with zeros first, so its output settles to the chain's parity (an SDFHx1
// inverts, so a chain of odd length puts out ones). The pattern then starts with a one, and the
// first change at scan_out gives the chain's length.
module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter int QUIET_BITS = 1
) (
  input  logic                  clk,
  output logic [CHAINS-1:0]     scan_in,
  input  logic [CHAINS-1:0]     scan_out,
  input  logic [QUIET_BITS-1:0] quiet,
  output logic                  done
);

  localparam int PATTERN_BITS = 64;

  int max_length;
  int flush_cycles;
  int end_cycle;
  int cycle;
  int failures;
  int quiet_misses;
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  logic parity [CHAINS];
  int length [CHAINS];

  function automatic logic [PATTERN_BITS-1:0] chain_pattern(int chain);
    logic [PATTERN_BITS-1:0] value;
    logic [15:0] lfsr;
    lfsr = 16'hACE1 ^ 16'(chain * 40503);
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      value[bit_index] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    value[0] = 1'b1;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("max_length=%d", max_length))
      max_length = 2048;
    flush_cycles = max_length + 16;
    end_cycle = flush_cycles + max_length + PATTERN_BITS + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = chain_pattern(chain);
      length[chain] = 0;
    end
    cycle = 0;
    failures = 0;
    quiet_misses = 0;
    done = 1'b0;
    scan_in = '0;
  end

  // Inputs change and outputs are read at the falling edge. After rising edge n, scan_out
  // shows the bit that was on scan_in before rising edge n - length + 1.
  always @(negedge clk) begin
    if (!done) begin
      if (quiet !== '0) begin
        if (quiet_misses < 5)
          $display("SCAN_SHIFT FAIL cycle %0d: an output that scan_en gates is %b", cycle, quiet);
        quiet_misses++;
      end

      if (cycle == flush_cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          parity[chain] = scan_out[chain];
          if ($isunknown(scan_out[chain])) begin
            $display("SCAN_SHIFT FAIL chain %0d: scan_out unknown after %0d cycles of zeros", chain, flush_cycles);
            failures++;
          end
        end
      end

      if (cycle > flush_cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (length[chain] == 0 && scan_out[chain] !== parity[chain]) begin
            length[chain] = cycle - flush_cycles;
            if (parity[chain] !== 1'(length[chain] % 2)) begin
              $display("SCAN_SHIFT FAIL chain %0d: %0d flops but %b after the zeros", chain, length[chain], parity[chain]);
              failures++;
            end
          end
          if (length[chain] > 0) begin
            int offset;
            logic expected;
            offset = cycle - flush_cycles - length[chain];
            expected = (offset < PATTERN_BITS ? pattern[chain][offset] : 1'b0) ^ parity[chain];
            if (scan_out[chain] !== expected) begin
              if (failures < 20)
                $display("SCAN_SHIFT FAIL chain %0d: bit %0d of the pattern is %b, %b expected", chain, offset, scan_out[chain], expected);
              failures++;
            end
          end
        end
      end

      if (cycle >= flush_cycles && cycle < flush_cycles + PATTERN_BITS) begin
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] <= pattern[chain][cycle - flush_cycles];
      end
      else begin
        scan_in <= '0;
      end

      if (cycle == end_cycle) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (length[chain] == 0) begin
            $display("SCAN_SHIFT FAIL chain %0d: the pattern never reached scan_out", chain);
            failures++;
          end
          $display("CHAIN %0d LENGTH %0d", chain, length[chain]);
        end
        if (quiet_misses > 0)
          $display("SCAN_SHIFT FAIL gated outputs high or unknown in %0d cycles", quiet_misses);
        $display("SCAN_SHIFT %0d chains, %0d cycles, %0d failures", CHAINS, cycle, failures + quiet_misses);
        if (failures + quiet_misses == 0)
          $display("SCAN_SHIFT PASS");
        done = 1'b1;
      end
      cycle++;
    end
  end

endmodule
