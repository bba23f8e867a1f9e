module rbi_scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int CHAINS = 8;                 // scan_in ports of the netlist
  localparam real HALF_NS = 5.0;            // both clocks at 10 ns, in phase
  localparam real SAMPLE_NS = 4.0;          // scan_out read before the rising edge
  localparam int PATTERN_BITS = 256;        // compared on the shortest chain
  localparam int MAX_CYCLES = 32768;

  // PORTS
  localparam logic RESET_START = 1'b1;
  localparam logic POS_READY_START = 1'b0;
  localparam logic SCAN_EN_START = 1'b1;

`include "tb/rbi_ports.svh"

  // TRACED CHAINS
  int length [CHAINS];
  int parity [CHAINS];
  int inverting [CHAINS];
  int cycles;

  task automatic read_chains();
    string path;
    string line;
    int file;
    int chain;
    int flops;
    int odd;
    int stages;
    int count;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN no +chains= file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN cannot read %s", path);
    for (int k = 0; k < CHAINS; k++) length[k] = -1;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line.substr(0, 0) == "#") continue;
      count = $sscanf(line, "%d %d %d %d", chain, flops, odd, stages);
      if (count != 4 || chain < 0 || chain >= CHAINS) $fatal(1, "SCAN bad line in %s: %s", path, line);
      length[chain] = flops;
      parity[chain] = odd;
      inverting[chain] = stages;
    end
    $fclose(file);
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 0) $fatal(1, "SCAN chain %0d is missing from %s", k, path);
      if (length[k] > cycles) cycles = length[k];
    end
    cycles = cycles + PATTERN_BITS;
    if (cycles > MAX_CYCLES) $fatal(1, "SCAN %0d cycles exceed %0d", cycles, MAX_CYCLES);
  endtask

  // SHIFT
  // Chain k must give back at cycle t what went in at t - length, inverted
  // when its inverting stages are odd. The flops start unknown, so scan_out
  // reads X until the first bit arrives.
  logic [MAX_CYCLES-1:0] applied [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];

  function automatic bit comes_out(input int chain, input int lag, input int invert);
    for (int t = lag; t < cycles; t++) begin
      if (observed[chain][t] !== (applied[chain][t - lag] ^ invert[0])) return 1'b0;
    end
    return 1'b1;
  endfunction

  int failures = 0;

  initial begin
    read_chains();
    $display("SCAN shifting %0d chains for %0d cycles", CHAINS, cycles);

    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        applied[k][t] = $urandom;
        scan_in[k] = applied[k][t];
      end
      #(SAMPLE_NS);
      for (int k = 0; k < CHAINS; k++) observed[k][t] = scan_out[k];
      #(HALF_NS - SAMPLE_NS);
      clk = 1'b1;
      apb_clk = 1'b1;
      #(HALF_NS);
      clk = 1'b0;
      apb_clk = 1'b0;
    end

    // CHECK
    for (int k = 0; k < CHAINS; k++) begin
      int errors;
      int first;
      bit found;
      string polarity;
      polarity = parity[k] ? "inverting" : "not inverting";
      if (comes_out(k, length[k], parity[k])) begin
        $display("SCAN chain %0d: pass, %0d flops, %0d inverting stages (%s), %0d bits intact",
                 k, length[k], inverting[k], polarity, cycles - length[k]);
        continue;
      end
      failures++;
      errors = 0;
      first = -1;
      for (int t = length[k]; t < cycles; t++) begin
        if (observed[k][t] !== (applied[k][t - length[k]] ^ parity[k][0])) begin
          errors++;
          if (first < 0) first = t;
        end
      end
      $display("SCAN chain %0d: FAIL, %0d of %0d bits differ from the trace (%0d flops, %s), first at cycle %0d",
               k, errors, cycles - length[k], length[k], polarity, first);
      found = 1'b0;
      for (int lag = 0; lag + PATTERN_BITS / 2 <= cycles && !found; lag++) begin
        for (int invert = 0; invert < 2 && !found; invert++) begin
          if (comes_out(k, lag, invert)) begin
            polarity = invert ? "inverting" : "not inverting";
            $display("SCAN chain %0d: simulated as %0d flops, %s", k, lag, polarity);
            found = 1'b1;
          end
        end
      end
      if (!found) $display("SCAN chain %0d: no shift of the pattern comes out", k);
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $fatal(1);
  end

endmodule
