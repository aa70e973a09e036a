`timescale 1ns/1ps

// Clock roots of the RTL in scan mode, against clk_scan and clk_dec.
module scan_mode_tb;

  localparam real SCAN_PERIOD = 10.0;  // ns, as in the top-level testbench
  localparam real DEC_PERIOD  = 1.0;   // ns
  localparam int  SCAN_CYCLES = 16;    // at each level of clk_dec
  localparam int  DEC_CYCLES  = 64;    // at each level of clk_scan
  localparam int  ROOTS       = 3;
  localparam int  SHOWN_LIMIT = 4;     // failures printed in each phase

  // PORTS
  logic        clk_dec   = 1'b0;
  logic        clk_scan  = 1'b0;
  logic        rst       = 1'b0;
  logic [31:0] in_data   = '0;
  logic [1:0]  in_tag    = '0;
  logic        in_valid  = 1'b0;
  wire         in_credit;
  wire         clk_in_phase;
  wire  [31:0] out_data;
  wire         out_last;
  wire         out_crc_pass;
  wire         out_valid;
  logic        out_ready = 1'b0;
  wire         clk_out_phase;
  logic        scan_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic [15:0] scan_in   = '0;
  wire  [15:0] scan_out;

  scppm_slice dut (
    .clk_dec      (clk_dec),
    .clk_scan     (clk_scan),
    .rst          (rst),
    .in_data      (in_data),
    .in_tag       (in_tag),
    .in_valid     (in_valid),
    .in_credit    (in_credit),
    .clk_in_phase (clk_in_phase),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_crc_pass (out_crc_pass),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .clk_out_phase(clk_out_phase),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ROOT EDGES
  wire [ROOTS-1:0] roots = {dut.u_clock_reset.clk_out_root,
                            dut.u_clock_reset.clk_in_root,
                            dut.u_clock_reset.clk_dec_root};

  string   root_name [ROOTS] = '{"clk_dec_root", "clk_in_root", "clk_out_root"};
  string   mux_name  [ROOTS] = '{"u_dec_mux", "u_in_mux", "u_out_mux"};
  int      rises     [ROOTS];
  realtime last_rise [ROOTS];
  realtime scan_rise;        // of the current clk_scan cycle

  for (genvar i = 0; i < ROOTS; i++) begin : g_root
    always @(posedge roots[i]) begin
      rises[i]++;
      last_rise[i] = $realtime;
    end
  end

  // CHECKS
  string top_path;
  int    errors;
  int    checks;
  int    shown;

  initial top_path = $sformatf("%m");

  function automatic void clear_rises();
    for (int i = 0; i < ROOTS; i++) begin
      rises[i] = 0;
    end
  endfunction

  // The mux path goes into every message, so that a survivor replay can tell
  // which instance failed.
  function automatic void report(int root, string what);
    if (shown < SHOWN_LIMIT) begin
      $display("BENCH FAIL: %s does not follow clk_scan: %s at %0t (%s.dut.u_clock_reset.%s)",
               root_name[root], what, $realtime, top_path, mux_name[root]);
      shown++;
    end
    errors++;
  endfunction

  // The RTL has no delays, so a root that follows clk_scan rises in the same
  // time step.
  function automatic void check_rises(int expected, string window);
    for (int i = 0; i < ROOTS; i++) begin
      checks++;
      if (rises[i] != expected) begin
        report(i, $sformatf("%0d rising edges, expected %0d, %s", rises[i], expected, window));
      end else if (expected == 1 && last_rise[i] != scan_rise) begin
        report(i, $sformatf("rose at %0t, clk_scan at %0t, %s", last_rise[i], scan_rise, window));
      end
    end
  endfunction

  // STIMULUS
  // The counts clear at the start of each clk_scan cycle and are read at its
  // end. clk_scan rises a quarter period in and falls at three quarters, so
  // that both of its edges lie inside the window.
  task automatic scan_cycles(string condition);
    shown = 0;
    for (int cycle = 1; cycle <= SCAN_CYCLES; cycle++) begin
      clear_rises();
      #(SCAN_PERIOD / 4) clk_scan = 1'b1;
      scan_rise = $realtime;
      #(SCAN_PERIOD / 2) clk_scan = 1'b0;
      #(SCAN_PERIOD / 4);
      check_rises(1, $sformatf("clk_scan cycle %0d with %s", cycle, condition));
    end
  endtask

  task automatic dec_cycles(string condition);
    shown = 0;
    clear_rises();
    for (int cycle = 1; cycle <= DEC_CYCLES; cycle++) begin
      #(DEC_PERIOD / 2) clk_dec = 1'b1;
      #(DEC_PERIOD / 2) clk_dec = 1'b0;
    end
    #(DEC_PERIOD);
    check_rises(0, $sformatf("%0d clk_dec cycles with %s", DEC_CYCLES, condition));
  endtask

  // RUN
  // +scan_en=0 runs the same sequence with the capture setting of scan_en.
  int scan_en_value = 1;

  initial begin
    void'($value$plusargs("scan_en=%d", scan_en_value));
    scan_en = scan_en_value[0];
    $timeformat(-9, 1, " ns", 0);
    $display("SCAN MODE scan_mode 1, scan_en %0d, clk_scan period %0.1f ns", scan_en, SCAN_PERIOD);
    #(SCAN_PERIOD);

    // clk_scan toggles, clk_dec still
    scan_cycles("clk_dec low");
    clk_dec = 1'b1;
    #(SCAN_PERIOD / 2);
    scan_cycles("clk_dec high");
    clk_dec = 1'b0;
    #(SCAN_PERIOD / 2);

    // clk_dec toggles, clk_scan still
    dec_cycles("clk_scan low");
    clk_scan = 1'b1;
    #(SCAN_PERIOD / 2);
    dec_cycles("clk_scan high");
    clk_scan = 1'b0;
    #(SCAN_PERIOD / 2);

    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d of %0d root checks failed", errors, checks);
    end
    $display("BENCH PASS: %0d root checks, one rising edge per clk_scan cycle and none from clk_dec", checks);
    $finish;
  end

endmodule
