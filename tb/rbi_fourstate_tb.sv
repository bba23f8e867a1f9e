module rbi_fourstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF_NS = 0.4715;
  localparam real APB_HALF_NS = 5.0;
  localparam real APB_OFFSET_NS = 3.3;      // arbitrary phase between the clocks
  localparam real RESET_NS = 60.0;          // minimum length of either reset
  localparam int SETTLE_CYCLES = 8;         // apb_clk cycles before the reset under test
  localparam int CHECK_CYCLES = 64;         // apb_clk cycles checked after it
  localparam int APB_TIMEOUT = 300;

  // PORTS
  localparam logic RESET_START = 1'b1;
  localparam logic POS_READY_START = 1'b1;
  localparam logic SCAN_EN_START = 1'b0;
  localparam int CHAINS = 8;

`include "tb/rbi_ports.svh"

  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    #(APB_OFFSET_NS);
    forever #(APB_HALF_NS) apb_clk = !apb_clk;
  end

  // UNKNOWN CHECK
  // A new control output of the design goes into this check as well.
  string reset_name = "both";
  bit checking = 1'b0;
  int miss_count = 0;
  longint samples = 0;

  task automatic check_outputs(input string when);
    samples++;
    if ((^{site_ready, pos_valid, apb_ready, apb_slverr, scan_out}) === 1'bx) begin
      miss_count++;
      if (miss_count <= 10)
        $display("FOURSTATE %s: unknown at %0.3f ns (%s): site_ready=%b pos_valid=%b apb_ready=%b apb_slverr=%b scan_out=%b",
                 reset_name, $realtime, when, site_ready, pos_valid, apb_ready, apb_slverr, scan_out);
    end
  endtask

  always @(posedge clk) if (checking) check_outputs("clk");
  always @(posedge apb_clk) if (checking) check_outputs("apb_clk");
  always @(site_ready, pos_valid, apb_ready, apb_slverr, scan_out) if (checking) check_outputs("change");

  // RESET PULSES
  task automatic pulse(input bit core, input bit apb);
    if (core) rst_n = 1'b0;
    if (apb) apb_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
  endtask

  task automatic apb_read(input logic [15:0] address);
    int waited;
    @(posedge apb_clk);
    apb_sel <= 1'b1;
    apb_write <= 1'b0;
    apb_addr <= address;
    @(posedge apb_clk);
    apb_enable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < APB_TIMEOUT);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    if (apb_ready !== 1'b1) begin
      miss_count++;
      $display("FOURSTATE %s: read of 0x%04h not answered in %0d apb_clk cycles (apb_ready=%b)",
               reset_name, address, APB_TIMEOUT, apb_ready);
    end
  endtask

  initial begin
    void'($value$plusargs("reset=%s", reset_name));

    // Every register and memory starts unknown. For a reset alone, the other
    // domain is reset first and then held out of reset.
    #(2.0 * APB_HALF_NS + 1.7);
    if (reset_name == "core")
      pulse(1'b0, 1'b1);
    else if (reset_name == "apb")
      pulse(1'b1, 1'b0);
    else if (reset_name != "both")
      $fatal(1, "FOURSTATE unknown reset %s", reset_name);
    repeat (SETTLE_CYCLES) @(posedge apb_clk);
    #1.3;
    $display("FOURSTATE %s: before the reset site_ready=%b pos_valid=%b apb_ready=%b apb_slverr=%b",
             reset_name, site_ready, pos_valid, apb_ready, apb_slverr);

    pulse(reset_name != "apb", reset_name != "core");

    checking = 1'b1;
    check_outputs("release");
    repeat (CHECK_CYCLES / 2) @(posedge apb_clk);
    apb_read(16'h0000);
    repeat (CHECK_CYCLES / 2) @(posedge apb_clk);
    checking = 1'b0;

    if (miss_count == 0) begin
      $display("FOURSTATE %s: pass, control outputs known in %0d samples over %0d apb_clk cycles after a %0.0f ns reset",
               reset_name, samples, CHECK_CYCLES, RESET_NS);
      $finish;
    end
    $display("FOURSTATE %s: FAIL, %0d misses", reset_name, miss_count);
    $fatal(1);
  end

endmodule
