// Dump of the flat block's nets over a window of the top bench's run, for the power estimate.
`timescale 1ns/1ps

module workload_power_dump;

  string  dump_file;
  longint window_start = 1;          // falling edges of clk_core before the window
  longint window_cycles = 0;         // 0 runs to the end of the bench
  real    start = -1.0;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file))
      $fatal(1, "no +dump=FILE given");
    void'($value$plusargs("window_start=%d", window_start));
    void'($value$plusargs("window_cycles=%d", window_cycles));

    // MEASURED WINDOW
    // It runs from one falling edge to another, so that it holds whole cycles. The dump covers the nets of the top
    // and of each tile, not those inside the cells.
    repeat (window_start) @(negedge vtx_tb.clk_core);
    start = $realtime;
    $dumpfile(dump_file);
    $dumpvars(1, vtx_tb.dut);
    $dumpvars(1, vtx_tb.dut.\g_tile[0].u_tile );
    $dumpvars(1, vtx_tb.dut.\g_tile[1].u_tile );
    $dumpvars(1, vtx_tb.dut.\g_tile[2].u_tile );
    $dumpvars(1, vtx_tb.dut.\g_tile[3].u_tile );

    if (window_cycles > 0) begin
      repeat (window_cycles) @(negedge vtx_tb.clk_core);
      $display("WINDOW CUT after %0d cycles", window_cycles);
      $finish;
    end
  end

  // The bench ends at a falling edge when it reaches the end of its case.
  final
    if (start >= 0.0)
      $display("WINDOW from %0.3f ns to %0.3f ns", start, $realtime);

endmodule
