// Idle testbench for the power estimate, with the clock running and no input words after reset.
`timescale 1ns/1ps

module idle_power_tb;

  localparam int RESET_CYCLES = 5;
  localparam int SETTLE_CYCLES = 200;
  localparam int WINDOW_CYCLES = 2000;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;         // asserted from the start
  logic        cl_valid = 1'b0;      // no words
  logic [63:0] cl_data = '0;
  logic        scan_en = 1'b0;       // func mode
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  wire         cl_almost_full;
  wire         dec_valid;
  wire  [63:0] dec_data;
  wire  [3:0]  scan_out;

  vtx_top dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .cl_valid       (cl_valid),
    .cl_data        (cl_data),
    .cl_almost_full (cl_almost_full),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCK
  // The period comes from the run, as the speed grade's SDC takes it from CLK_CORE_PERIOD_NS.
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $fatal(1, "no +period_ns=... given");
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  int decisions = 0;
  int full_cycles = 0;
  real start;

  initial begin
    // RESET
    // rst_n is released on a falling edge, half a period away from the registers' edge.
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_n = 1'b1;

    // SETTLING
    repeat (SETTLE_CYCLES) @(negedge clk_core);

    // MEASURED WINDOW
    // It runs from one falling edge to another, so that it holds exactly WINDOW_CYCLES rising edges. The dump
    // covers the nets of the top and of each tile, not those inside the cells.
    start = $realtime;
    $dumpfile("idle.vcd");
    $dumpvars(1, dut);
    $dumpvars(1, dut.\g_tile[0].u_tile );
    $dumpvars(1, dut.\g_tile[1].u_tile );
    $dumpvars(1, dut.\g_tile[2].u_tile );
    $dumpvars(1, dut.\g_tile[3].u_tile );
    repeat (WINDOW_CYCLES) begin
      @(negedge clk_core);
      if (dec_valid) decisions++;
      if (cl_almost_full) full_cycles++;
    end
    $dumpflush;
    $display("WINDOW %0d cycles from %0.3f ns to %0.3f ns", WINDOW_CYCLES, start, $realtime);
    $display("IDLE OUTPUTS decisions %0d almost_full_cycles %0d", decisions, full_cycles);
    $display("IDLE SIMULATION DONE");
    $finish;
  end

endmodule
