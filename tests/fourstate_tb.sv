`timescale 1ns/1ps

// Reset from an all-X start in a four-state simulation of the RTL.
module fourstate_tb;

  localparam int    RESET_EDGE      = 6;   // E0, counted in clk_dec rising edges
  localparam int    INITIAL_CREDITS = 7;
  localparam int    TAIL_CYCLES     = 64;  // after the last initial credit
  localparam int    COMMON_OFFSET   = 5;   // E0 + 5 is the first common edge
  localparam int    RESET_LAST      = 17;  // Er is at or after E0 + 17
  localparam int    RELEASE_GAP     = 2;   // and at or after E1 + 2
  localparam int    CREDIT_OFFSET   = 4;   // first credit in the clk_in cycle at Er + 4
  localparam string CONTROLS        = "in_credit out_valid out_last out_crc_pass clk_in_phase clk_out_phase";

  // PORTS
  // Every input is unknown until the bench drives it, the state starts unknown
  // too, and the beat inputs stay unknown while the block must ignore them.
  logic        clk_dec   = 1'b0;
  logic        clk_scan  = 1'b0;
  logic        rst;
  logic [31:0] in_data;
  logic [1:0]  in_tag;
  logic        in_valid;
  wire         in_credit;
  wire         clk_in_phase;
  wire  [31:0] out_data;
  wire         out_last;
  wire         out_crc_pass;
  wire         out_valid;
  logic        out_ready;
  wire         clk_out_phase;
  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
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

  // RUN SETTINGS
  // +reset_cycles=N holds rst for N cycles from E0, and 0 leaves it low.
  int reset_cycles = 1;
  int reset_release;   // E1
  int released;        // Er
  int last_cycle;

  function automatic int first_common_at_or_after(int edge_number);
    int common;
    common = RESET_EDGE + COMMON_OFFSET;
    while (common < edge_number) begin
      common += 4;
    end
    return common;
  endfunction

  // CHECKS
  int cycle;         // clk_dec rising edges so far
  int errors;
  int credits_seen;

  function automatic void fail(string what);
    if (errors < 20) begin
      $display("FOURSTATE error at cycle %0d: %s", cycle, what);
    end
    errors++;
  endfunction

  // The phase outputs are known from E0 + 1, the others from E0 + 5, when all
  // domains enter reset. Any change to an unknown value after that fails,
  // including one between two samples. The watch starts at the first sample
  // of those cycles, after the outputs have settled.
  logic [5:0] controls;
  logic [5:0] known_from_now = '0;

  assign controls = {in_credit, out_valid, out_last, out_crc_pass, clk_in_phase, clk_out_phase};

  always @(controls or known_from_now) begin
    for (int i = 0; i < 6; i++) begin
      if (known_from_now[i] && $isunknown(controls[i])) begin
        fail($sformatf("%s is %b", name_of(i), controls[i]));
      end
    end
  end

  function automatic string name_of(int index);
    string names[6] = '{"clk_out_phase", "clk_in_phase", "out_crc_pass", "out_last", "out_valid", "in_credit"};
    return names[index];
  endfunction

  // Expected levels in each clk_dec cycle, sampled in its middle
  task automatic check_cycle();
    logic in_phase_expected;
    logic out_phase_expected;
    logic credit_expected;
    int   since_common;

    if (cycle >= RESET_EDGE + 1) begin
      known_from_now[1:0] = 2'b11;
    end
    if (cycle >= RESET_EDGE + COMMON_OFFSET) begin
      known_from_now[5:2] = 4'b1111;
    end

    if (cycle >= RESET_EDGE + 1 && cycle < RESET_EDGE + COMMON_OFFSET) begin
      if (clk_in_phase !== 1'b0 || clk_out_phase !== 1'b0) begin
        fail($sformatf("phase outputs %b %b while the divided clocks stop", clk_in_phase, clk_out_phase));
      end
    end

    if (cycle >= RESET_EDGE + COMMON_OFFSET) begin
      since_common       = cycle - (RESET_EDGE + COMMON_OFFSET);
      in_phase_expected  = (since_common % 2) == 0;
      out_phase_expected = (since_common % 4) == 0;
      if (clk_in_phase !== in_phase_expected) begin
        fail($sformatf("clk_in_phase %b, expected %b", clk_in_phase, in_phase_expected));
      end
      if (clk_out_phase !== out_phase_expected) begin
        fail($sformatf("clk_out_phase %b, expected %b", clk_out_phase, out_phase_expected));
      end

      // Seven credits, one per clk_in cycle from Er + 4, and none after them,
      // because the bench sends no beat.
      credit_expected = cycle >= released + CREDIT_OFFSET &&
                        cycle < released + CREDIT_OFFSET + 2 * INITIAL_CREDITS;
      if (in_credit !== credit_expected) begin
        fail($sformatf("in_credit %b, expected %b (Er at cycle %0d)", in_credit, credit_expected, released));
      end
      if (in_credit === 1'b1 && in_phase_expected) begin
        credits_seen++;
      end

      if (out_valid !== 1'b0 || out_last !== 1'b0 || out_crc_pass !== 1'b0) begin
        fail($sformatf("out_valid %b, out_last %b, out_crc_pass %b with no codeword",
                       out_valid, out_last, out_crc_pass));
      end
    end
  endtask

  // CLOCK AND STIMULUS
  always #0.5 clk_dec = ~clk_dec;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    reset_release = RESET_EDGE + ((reset_cycles > 0) ? reset_cycles : 0);
    released      = first_common_at_or_after((RESET_EDGE + RESET_LAST > reset_release + RELEASE_GAP) ?
                                             RESET_EDGE + RESET_LAST : reset_release + RELEASE_GAP);
    last_cycle    = released + CREDIT_OFFSET + 2 * INITIAL_CREDITS + TAIL_CYCLES;
    $display("FOURSTATE reset for %0d cycles: E0 %0d, E1 %0d, Er %0d", reset_cycles, RESET_EDGE,
             reset_release, released);

    // The bank and window checks of the interleaver and decode control are
    // disabled by rst_dec, which is unknown until the first reset reaches it,
    // so they are held off until the domains enter reset.
    $assertoff(0, dut.u_interleaver, dut.u_decode_control);

    // rst is unknown up to E0 - 2 and then low, so that E0 is the first edge
    // that samples it high.
    while (cycle < last_cycle) begin
      @(posedge clk_dec);
      cycle++;
      #0.3;
      if (cycle == RESET_EDGE - 2) begin
        rst = 1'b0;
      end
      if (reset_cycles > 0 && cycle == RESET_EDGE - 1) begin
        rst = 1'b1;
      end
      if (cycle == reset_release - 1) begin
        rst = 1'b0;
      end

      // The beat inputs stay unknown until the edge that counts the first
      // credit, which the block must ignore them up to. out_ready is unknown
      // until the domains enter reset.
      if (cycle == released + CREDIT_OFFSET + 2) begin
        in_valid = 1'b0;
        in_data  = '0;
        in_tag   = '0;
      end
      if (cycle == RESET_EDGE + COMMON_OFFSET - 1) begin
        out_ready = 1'b1;
      end
      if (cycle == RESET_EDGE + COMMON_OFFSET) begin
        $asserton(0, dut.u_interleaver, dut.u_decode_control);
      end

      #0.25;
      check_cycle();
    end

    if (credits_seen != INITIAL_CREDITS) begin
      fail($sformatf("%0d initial credits, expected %0d", credits_seen, INITIAL_CREDITS));
    end
    if (errors != 0) begin
      $fatal(1, "FOURSTATE FAIL: %0d errors on %s over %0d cycles", errors, CONTROLS, cycle);
    end
    $display("FOURSTATE PASS: %s known from E0 + 1 and E0 + 5, %0d credits from Er + 4, %0d cycles",
             CONTROLS, credits_seen, cycle);
    $finish;
  end

endmodule
