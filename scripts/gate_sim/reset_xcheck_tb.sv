`timescale 1ps/1ps

module reset_xcheck_tb;

`include "ports.vh"

  lugger_ise dut (.*);

  integer log;
  string log_path;
  string phase = "power";

`include "controls.vh"

  // A0 periods, with unrelated phases
  initial begin
    #137;
    forever #521 clk_core = ~clk_core;
  end

  initial begin
    #59;
    forever #476 clk_fabric = ~clk_fabric;
  end

  initial begin
    #2300;
    forever #5000 clk_csr = ~clk_csr;
  end

  always @(negedge clk_core)
    sample_controls(phase);

  // every reset asserted at once between clock edges, sampled before the next edge
  task automatic reset_round(input string name, input int hold_ps, input int run_cycles);
    {rst_core_n, rst_fabric_n, rst_csr_n} = 3'b000;
    phase = {"reset", name};
    #1 sample_controls(phase);
    #(hold_ps);
    {rst_core_n, rst_fabric_n, rst_csr_n} = 3'b111;
    phase = {"run", name};
    #1 sample_controls(phase);
    repeat (run_cycles) @(posedge clk_core);
  endtask

  initial begin
    if (!$value$plusargs("log=%s", log_path))
      $fatal(1, "reset_xcheck_tb: +log is required");
    log = $fopen(log_path, "w");
    if (log == 0)
      $fatal(1, "reset_xcheck_tb: cannot write %s", log_path);

    // functional mode, every other input idle at 0
    scan_en = 1'b0;
    scan_mode = 1'b0;
    {rst_core_n, rst_fabric_n, rst_csr_n} = 3'b111;

    #3000;
    reset_round("1", 40000, 100);
    #200;
    reset_round("2", 40000, 100);

    $fdisplay(log, "done %0t", $time);
    $fclose(log);
    $finish;
  end

endmodule
