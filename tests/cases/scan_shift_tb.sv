// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int WINDOW = 256;
  localparam int CYCLES = MAX_LENGTH + WINDOW;

  logic                  clock = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  bit   [15:0]           stream [CHAINS];
  bit                    sent [CHAINS][CYCLES];
  bit                    seen [CHAINS][CYCLES];
  logic                  sampled [CHAINS][CYCLES];

  `include "scan_dut.svh"

  // Shift clock, 100 MHz
  always #5 clock = ~clock;

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------
  // Each chain gets its own seed, so a crossed chain shows another stream
  function automatic bit [15:0] advance(bit [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Offset of the first cycle at which scan_out[output_chain] follows
  // scan_in[input_chain] for the whole window, or -1
  function automatic int follows(int output_chain, int input_chain, bit invert);
    for (int lag = 1; lag <= MAX_LENGTH + 8 && lag < CYCLES - 16; lag++) begin
      automatic int matched = 1;
      for (int cycle = lag; cycle < CYCLES; cycle++) begin
        if (seen[output_chain][cycle] != (sent[input_chain][cycle - lag] ^ invert)) begin
          matched = 0;
          break;
        end
      end
      if (matched) begin
        return lag;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  initial begin
    automatic int failed = 0;
    automatic int unknown = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = 16'(chain * 40503 + 1);
    end

    // Sample before driving, so scan_out at cycle t shows what the chain
    // holds after t rising edges
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain][cycle] = scan_out[CHAIN_PORT[chain]];
        seen[chain][cycle]    = (scan_out[CHAIN_PORT[chain]] === 1'b1);
        sent[chain][cycle]    = stream[chain][0];
        scan_in[CHAIN_PORT[chain]] = stream[chain][0];
        stream[chain] = advance(stream[chain]);
      end
    end

    // Check
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int errors = 0;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if ($isunknown(sampled[chain][cycle])) begin
          unknown++;
          errors++;
        end else if (seen[chain][cycle] != (sent[chain][cycle - length] ^ CHAIN_INVERTS[chain])) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("CHAIN scan_in[%0d] %0d flops %s: pass", CHAIN_PORT[chain], length,
                 CHAIN_INVERTS[chain] ? "inverted" : "true");
      end else begin
        failed++;
        $display("CHAIN scan_in[%0d] %0d flops: %0d of %0d cycles wrong", CHAIN_PORT[chain],
                 length, errors, CYCLES - length);
        for (int source = 0; source < CHAINS; source++) begin
          for (int invert = 0; invert < 2; invert++) begin
            automatic int lag = follows(chain, source, invert[0]);
            if (lag >= 0) begin
              $display("  scan_out[%0d] carries scan_in[%0d] after %0d clocks%s",
                       CHAIN_PORT[chain], CHAIN_PORT[source], lag, invert ? ", inverted" : "");
            end
          end
        end
      end
    end

    if (CHAINS == 0) begin
      $display("SCAN FAIL: no chain to shift");
    end else if (failed > 0) begin
      $display("SCAN FAIL: %0d of %0d chains, %0d unknown samples", failed, CHAINS, unknown);
    end else begin
      $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    end
    $finish;
  end

endmodule
