// Top for own runs of the top-level testbench at another WINDOWS value. The
// bench stays as it is (it overrides no parameter and reaches into nothing);
// this top sets its decoder's WINDOWS from outside, given on the command line
// as this top's parameter, and reads the bench's record of out_last beats.
// +watchdog_cycles=N replaces the run's watchdog (a run at one window takes
// about twice as long as the bench allows for it).

module scppm_slice_windows;

  parameter int WINDOWS = 2;

  scppm_slice_tb bench ();

  defparam bench.dut.WINDOWS = WINDOWS;

  // The bench sets its watchdog at time 0; this one takes its place after.
  initial begin
    int cycles;
    if ($value$plusargs("watchdog_cycles=%d", cycles)) begin
      #1;
      bench.watchdog_cycles = cycles;
    end
  end

  // FIGURE codeword_cycles: the largest number of clk_dec cycles between two
  // out_last beats taken, counted as the bench's workload run counts it.
  initial begin
    int gap;
    int worst;
    wait (bench.finished);
    worst = 0;
    for (int k = 1; k < bench.MAX_CODEWORDS; k++) begin
      if (bench.out_last_cycle[k] >= 0 && bench.out_last_cycle[k - 1] >= 0) begin
        gap = bench.out_last_cycle[k] - bench.out_last_cycle[k - 1];
        if (gap > worst) worst = gap;
      end
    end
    $display("WINDOWS %0d", WINDOWS);
    $display("FIGURE codeword_cycles %0d", worst);
  end

endmodule
