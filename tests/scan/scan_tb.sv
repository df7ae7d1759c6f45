// Scan shift testbench

`timescale 1ns / 10ps

module scan_tb;

  logic clock = 1'b0;

  // Chain table and design under test, written for each run
  `include "scan_chains.svh"

  logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;
  logic [CHAINS-1:0] sent [CYCLES];
  int errors [CHAINS];
  int unknown [CHAINS];
  int compared [CHAINS];
  int failed = 0;
  int streams;

  always #5 clock = ~clock;

  // Step a 64-bit xorshift for the next pattern word
  function automatic logic [63:0] next_state(input logic [63:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      unknown[chain] = 0;
      compared[chain] = 0;
    end
    streams = $fopen(STREAMS, "w");
    if (streams == 0) begin
      $fatal(1, "scan_tb: cannot write %s", STREAMS);
    end
    $display("scan_tb: shifting %0d cycles through %0d chains", CYCLES, CHAINS);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Drive the next bit of every chain after the falling edge
      @(negedge clock);
      state = next_state(state);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = state[chain % 64] ^ state[(chain * 7 + 3) % 64];
      end
      sent[cycle] = scan_in;
      if (cycle % 1000 == 999) begin
        $display("scan_tb: cycle %0d of %0d", cycle + 1, CYCLES);
      end

      // Record and compare what left each chain before the rising edge
      #4;
      $fdisplay(streams, "%b %b", scan_in, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            errors[chain]++;
          end
        end
      end
    end

    $fclose(streams);

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || unknown[chain] != 0 || compared[chain] < MINIMUM_COMPARED) begin
        failed++;
        $display("scan_tb: FAIL chain %0d, length %0d: %0d of %0d bits wrong, %0d unknown", chain, LENGTH[chain],
                 errors[chain], compared[chain], unknown[chain]);
      end else begin
        $display("scan_tb: chain %0d, length %0d, %0d bits arrived %s", chain, LENGTH[chain], compared[chain],
                 INVERT[chain] ? "inverted" : "unchanged");
      end
    end
    if (failed != 0) begin
      $display("scan_tb: FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan chains failed");
    end else begin
      $display("scan_tb: PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
