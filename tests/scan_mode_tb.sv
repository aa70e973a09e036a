`timescale 1ns/1ps

// Clock roots and gated clocks of the RTL in scan mode, against clk_scan and clk_dec.
module scan_mode_tb;

  parameter int WINDOWS = 2;

  localparam real SCAN_PERIOD = 10.0;  // ns, as in the top-level testbench
  localparam real DEC_PERIOD  = 1.0;   // ns
  localparam int  SCAN_CYCLES = 16;    // at each level of clk_dec
  localparam int  DEC_CYCLES  = 64;    // at each level of clk_scan
  localparam int  ROOTS       = 3;
  localparam int  GATES       = 2 * WINDOWS + 18;  // SISO windows, 2 buffers, 4 banks, 12 macros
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

  scppm_slice #(
    .WINDOWS (WINDOWS)
  ) dut (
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

  // GATED CLOCKS
  // In shift the functional enable of every gate is forced to 0, so that a
  // gate opens on its test enable alone, whatever its request registers hold.
  logic [GATES-1:0] gates;
  string   gate_name      [GATES];
  int      gate_rises     [GATES];
  realtime gate_last_rise [GATES];
  bit      hold_enables;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window_gate
    assign gates[2 * w]     = dut.u_inner_siso.g_window[w].u_clock_gate.gclk;
    assign gates[2 * w + 1] = dut.u_outer_siso.g_window[w].u_clock_gate.gclk;

    initial begin
      gate_name[2 * w]     = $sformatf("u_inner_siso.g_window[%0d].u_clock_gate", w);
      gate_name[2 * w + 1] = $sformatf("u_outer_siso.g_window[%0d].u_clock_gate", w);
    end

    always @(hold_enables) begin
      if (hold_enables) begin
        force dut.u_inner_siso.g_window[w].u_clock_gate.enable = 1'b0;
        force dut.u_outer_siso.g_window[w].u_clock_gate.enable = 1'b0;
      end else begin
        release dut.u_inner_siso.g_window[w].u_clock_gate.enable;
        release dut.u_outer_siso.g_window[w].u_clock_gate.enable;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer_gate
    localparam int BUFFER = 2 * WINDOWS + 5 * b;

    assign gates[BUFFER] = dut.u_channel_memory.g_buffer[b].u_gate.gclk;
    initial gate_name[BUFFER] = $sformatf("u_channel_memory.g_buffer[%0d].u_gate", b);

    always @(hold_enables) begin
      if (hold_enables) force dut.u_channel_memory.g_buffer[b].u_gate.enable = 1'b0;
      else release dut.u_channel_memory.g_buffer[b].u_gate.enable;
    end

    for (genvar m = 0; m < 4; m++) begin : g_macro_gate
      assign gates[BUFFER + 1 + m] = dut.u_channel_memory.g_buffer[b].g_macro[m].u_sram.u_macro_gate.gclk;
      initial gate_name[BUFFER + 1 + m] = $sformatf("u_channel_memory.g_buffer[%0d].g_macro[%0d].u_sram.u_macro_gate", b, m);

      always @(hold_enables) begin
        if (hold_enables) force dut.u_channel_memory.g_buffer[b].g_macro[m].u_sram.u_macro_gate.enable = 1'b0;
        else release dut.u_channel_memory.g_buffer[b].g_macro[m].u_sram.u_macro_gate.enable;
      end
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_direction_gate
    for (genvar b = 0; b < 2; b++) begin : g_bank_gate
      localparam int BANK = 2 * WINDOWS + 10 + 4 * d + 2 * b;

      assign gates[BANK]     = dut.u_interleaver.g_direction[d].g_bank[b].u_clock_gate.gclk;
      assign gates[BANK + 1] = dut.u_interleaver.g_direction[d].g_bank[b].u_sram.u_macro_gate.gclk;

      initial begin
        gate_name[BANK]     = $sformatf("u_interleaver.g_direction[%0d].g_bank[%0d].u_clock_gate", d, b);
        gate_name[BANK + 1] = $sformatf("u_interleaver.g_direction[%0d].g_bank[%0d].u_sram.u_macro_gate", d, b);
      end

      always @(hold_enables) begin
        if (hold_enables) begin
          force dut.u_interleaver.g_direction[d].g_bank[b].u_clock_gate.enable = 1'b0;
          force dut.u_interleaver.g_direction[d].g_bank[b].u_sram.u_macro_gate.enable = 1'b0;
        end else begin
          release dut.u_interleaver.g_direction[d].g_bank[b].u_clock_gate.enable;
          release dut.u_interleaver.g_direction[d].g_bank[b].u_sram.u_macro_gate.enable;
        end
      end
    end
  end

  // Only a change to 1 counts, and each gate's level is sampled in the middle
  // of both clk_scan phases, so that an unknown test enable in a four-state
  // run cannot pass for a pulse.
  logic [GATES-1:0] gates_high;
  logic [GATES-1:0] gates_low;

  for (genvar i = 0; i < GATES; i++) begin : g_gate
    always @(gates[i]) begin
      if (gates[i] === 1'b1) begin
        gate_rises[i]++;
        gate_last_rise[i] = $realtime;
      end
    end
  end

  // CHECKS
  string top_path;
  int    errors;
  int    checks;
  int    shown;
  int    gate_shown;

  initial top_path = $sformatf("%m");

  function automatic void clear_rises();
    for (int i = 0; i < ROOTS; i++) begin
      rises[i] = 0;
    end
    for (int i = 0; i < GATES; i++) begin
      gate_rises[i] = 0;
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

  function automatic void check_gate_rises(int expected, string window);
    string what;
    for (int i = 0; i < GATES; i++) begin
      checks++;
      what = "";
      if (gate_rises[i] != expected) begin
        what = $sformatf("%0d rising edges, expected %0d, %s", gate_rises[i], expected, window);
      end else if (expected == 1 && gate_last_rise[i] != scan_rise) begin
        what = $sformatf("rose at %0t, clk_scan at %0t, %s", gate_last_rise[i], scan_rise, window);
      end else if (expected == 1 && (gates_high[i] !== 1'b1 || gates_low[i] !== 1'b0)) begin
        what = $sformatf("%b with clk_scan high and %b with it low, %s", gates_high[i], gates_low[i], window);
      end
      if (what != "") begin
        if (gate_shown < SHOWN_LIMIT) begin
          $display("BENCH FAIL: gated clock of %s.dut.%s misses clk_scan: %s", top_path, gate_name[i], what);
          gate_shown++;
        end
        errors++;
      end
    end
  endfunction

  // STIMULUS
  // The counts clear at the start of each clk_scan cycle and are read at its
  // end. clk_scan rises a quarter period in and falls at three quarters, so
  // that both of its edges lie inside the window.
  task automatic scan_cycles(string condition);
    shown = 0;
    gate_shown = 0;
    for (int cycle = 1; cycle <= SCAN_CYCLES; cycle++) begin
      clear_rises();
      #(SCAN_PERIOD / 4) clk_scan = 1'b1;
      scan_rise = $realtime;
      #(SCAN_PERIOD / 4) gates_high = gates;
      #(SCAN_PERIOD / 4) clk_scan = 1'b0;
      #(SCAN_PERIOD / 8) gates_low = gates;
      #(SCAN_PERIOD / 8);
      check_rises(1, $sformatf("clk_scan cycle %0d with %s", cycle, condition));
      if (hold_enables) begin
        check_gate_rises(1, $sformatf("clk_scan cycle %0d with %s", cycle, condition));
      end
    end
  endtask

  task automatic dec_cycles(string condition);
    shown = 0;
    gate_shown = 0;
    clear_rises();
    for (int cycle = 1; cycle <= DEC_CYCLES; cycle++) begin
      #(DEC_PERIOD / 2) clk_dec = 1'b1;
      #(DEC_PERIOD / 2) clk_dec = 1'b0;
    end
    #(DEC_PERIOD);
    check_rises(0, $sformatf("%0d clk_dec cycles with %s", DEC_CYCLES, condition));
    check_gate_rises(0, $sformatf("%0d clk_dec cycles with %s", DEC_CYCLES, condition));
  endtask

  // RUN
  // +scan_en=0 runs the same sequence with the capture setting of scan_en,
  // where the gates follow their functional enables and only their silence
  // under clk_dec is checked.
  int    scan_en_value = 1;
  string gate_setting;

  initial begin
    void'($value$plusargs("scan_en=%d", scan_en_value));
    scan_en = scan_en_value[0];
    hold_enables = scan_en;
    gate_setting = hold_enables ? "enables forced to 0" : "functional enables";
    $timeformat(-9, 1, " ns", 0);
    $display("SCAN MODE scan_mode 1, scan_en %0d, clk_scan period %0.1f ns, %0d gated clocks with %s", scan_en,
             SCAN_PERIOD, GATES, gate_setting);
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
      $fatal(1, "BENCH FAIL: %0d of %0d clock checks failed", errors, checks);
    end
    if (hold_enables) begin
      $display("BENCH PASS: %0d clock checks, one rising edge per clk_scan cycle at every root and gate and none from clk_dec",
               checks);
    end else begin
      $display("BENCH PASS: %0d clock checks, one rising edge per clk_scan cycle at every root and none from clk_dec",
               checks);
    end
    $finish;
  end

endmodule
