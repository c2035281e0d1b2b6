`timescale 1ns/1ps

module scan_shift_tb;

`include "ports.vh"

  lugger_ise dut (.*);

  int cycles;
  string trace_path;
  int trace;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_path))
      $fatal(1, "scan_shift_tb: +cycles and +trace are required");
    trace = $fopen(trace_path, "w");
    if (trace == 0)
      $fatal(1, "scan_shift_tb: cannot write %s", trace_path);

    // shift mode, every clock at 10 ns from its port
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    rst_csr_n = 1'b1;
    #5;

    // scan_out is sampled before the edge that takes the new scan_in bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < $bits(scan_in); chain++)
        scan_in[chain] = 1'($urandom);
      #1 $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      #4 {clk_core, clk_fabric, clk_csr} = 3'b111;
      #5 {clk_core, clk_fabric, clk_csr} = 3'b000;
    end

    $fdisplay(trace, "done");
    $fclose(trace);
    $finish;
  end

endmodule
