`timescale 1ns/1ps

// One reset from the power-up state, then a first codeword at limit 1.
module powerup_tb;

  parameter int WINDOWS = 2;

  localparam int RESET_EDGE    = 3;      // E0, counted in clk_dec rising edges
  localparam int COMMON_OFFSET = 5;      // E0 + 5 is the first common edge
  localparam int RELEASED      = 17;     // Er is E0 + 17 after a one-cycle reset
  localparam int FIRST_BEAT    = 8;      // first beat driven in the clk_in cycle at Er + 8
  localparam int BEATS_OUT     = 79;
  localparam int TAIL_CYCLES   = 64;     // after the last beat, with no beat allowed
  localparam int WATCHDOG      = 16000;  // clk_dec cycles
  localparam int STREAM_DEPTH  = 2048;
  localparam logic [35:0] SENTINEL = 36'hf_ffff_ffff;

  // PORTS
  // Legal functional levels from time 0. rst is low at the two edges before E0.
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
  logic        out_ready = 1'b1;
  wire         clk_out_phase;
  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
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

  // STREAMS
  // +beats=FILE holds the input beats and +expect=FILE the output beats, as
  // the model writes them ({tag, data} and {crc_pass, last, data}, each list
  // closed by the sentinel).
  logic [35:0] stream   [STREAM_DEPTH];
  logic [35:0] expected [STREAM_DEPTH];
  int          stream_count;
  int          expect_count;

  task automatic read_list(string option, output logic [35:0] words [STREAM_DEPTH], output int count);
    string path;
    if (!$value$plusargs({option, "=%s"}, path)) begin
      $fatal(1, "POWERUP FAIL: +%s=FILE is missing", option);
    end
    foreach (words[i]) words[i] = SENTINEL;
    $readmemh(path, words);
    count = -1;
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      if (words[i] === SENTINEL) begin
        count = i;
        break;
      end
    end
    if (count <= 0) begin
      $fatal(1, "POWERUP FAIL: %s is missing, empty or has no sentinel", path);
    end
  endtask

  // CHECKS
  int cycle;           // clk_dec rising edges so far
  int errors;
  int released;        // Er
  int credits_counted;
  bit credit_previous;   // in_credit of the clk_in cycle before
  int beats_sent;
  int beats_out;
  int done_cycle = -1;   // when the last beat was seen

  function automatic void fail(string what);
    if (errors < 20) begin
      $display("POWERUP error at cycle %0d: %s", cycle, what);
    end
    errors++;
  endfunction

  // Once every domain is in reset, each control output must be known.
  task automatic check_known();
    if ($isunknown({in_credit, clk_in_phase, out_valid, out_last, out_crc_pass, clk_out_phase})) begin
      fail($sformatf("in_credit %b, clk_in_phase %b, out_valid %b, out_last %b, out_crc_pass %b, clk_out_phase %b",
                     in_credit, clk_in_phase, out_valid, out_last, out_crc_pass, clk_out_phase));
    end
  endtask

  // INGRESS
  // A credit seen in one clk_in cycle is counted at the edge that ends it
  // and pays for a beat in the next cycle.
  task automatic ingress_cycle();
    credits_counted += int'(credit_previous);
    credit_previous  = (in_credit === 1'b1);
    #0.1;
    in_valid = 1'b0;
    in_tag   = '0;
    in_data  = '0;
    if (cycle < released + FIRST_BEAT || beats_sent >= stream_count) begin
      return;
    end
    if (credits_counted > beats_sent) begin
      {in_tag, in_data} = stream[beats_sent][33:0];
      in_valid = 1'b1;
      beats_sent++;
    end
  endtask

  // EGRESS
  // out_ready is held high, so every beat is taken in the clk_out cycle that
  // shows it.
  task automatic egress_cycle();
    logic [33:0] beat;
    if (out_valid !== 1'b1) begin
      return;
    end
    beat = {out_crc_pass, out_last, out_data};
    if (beats_out >= BEATS_OUT) begin
      fail($sformatf("beat %0d after the codeword: crc_pass %b, last %b, data %08h",
                     beats_out, beat[33], beat[32], beat[31:0]));
    end else if (beat !== expected[beats_out][33:0]) begin
      fail($sformatf("beat %0d: crc_pass %b, last %b, data %08h, expected %b, %b, %08h", beats_out,
                     beat[33], beat[32], beat[31:0], expected[beats_out][33], expected[beats_out][32],
                     expected[beats_out][31:0]));
    end
    if (beat[32] !== (beats_out == BEATS_OUT - 1)) begin
      fail($sformatf("out_last %b on beat %0d", beat[32], beats_out));
    end
    beats_out++;
  endtask

  // CLOCK AND STIMULUS
  always #0.5 clk_dec = ~clk_dec;

  initial begin
    read_list("beats", stream, stream_count);
    read_list("expect", expected, expect_count);
    if (expect_count != BEATS_OUT) begin
      $fatal(1, "POWERUP FAIL: %0d expected beats, one codeword has %0d", expect_count, BEATS_OUT);
    end
    released = RESET_EDGE + RELEASED;
    $display("POWERUP WINDOWS %0d: E0 %0d, Er %0d, %0d beats from Er + %0d", WINDOWS, RESET_EDGE, released,
             stream_count, FIRST_BEAT);

    // Registers that reset does not set, such as the macro wrappers' request
    // and capture flops, are flushed through open gates during reset. Their
    // first edges compare with power-up samples, so the design's assertions
    // count from Er.
    $assertoff(0, dut);

    while (done_cycle < 0 || cycle < done_cycle + TAIL_CYCLES) begin
      @(posedge clk_dec);
      cycle++;
      if (cycle > WATCHDOG) begin
        $fatal(1, "POWERUP FAIL: watchdog at cycle %0d, %0d beats sent, %0d beats out, %0d credits",
               cycle, beats_sent, beats_out, credits_counted);
      end
      #0.3;
      rst = (cycle == RESET_EDGE - 1);
      if (cycle == released - 1) begin
        $asserton(0, dut);
      end

      #0.25;
      if (cycle >= RESET_EDGE + COMMON_OFFSET) begin
        check_known();
        if (clk_out_phase === 1'b1) begin
          egress_cycle();
        end
        if (clk_in_phase === 1'b1) begin
          ingress_cycle();
        end
      end
      if (beats_out == BEATS_OUT && done_cycle < 0) begin
        done_cycle = cycle;
      end
    end

    if (beats_sent != stream_count) begin
      fail($sformatf("%0d of %0d beats sent", beats_sent, stream_count));
    end
    if (beats_out != BEATS_OUT) begin
      fail($sformatf("%0d beats out, expected %0d", beats_out, BEATS_OUT));
    end
    if (errors != 0) begin
      $fatal(1, "POWERUP FAIL: %0d errors over %0d cycles", errors, cycle);
    end
    $display("POWERUP PASS: %0d beats in, %0d credits held at the end, %0d beats out with out_last on the last, every beat the model's, %0d cycles",
             beats_sent, credits_counted - beats_sent, beats_out, cycle);
    $finish;
  end

endmodule
