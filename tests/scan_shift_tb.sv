`timescale 1ns/1ps

// Scan shift through every chain of the stitched netlist.
module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  PATTERN_BITS = 256;
  localparam real SCAN_PERIOD  = 10.0;  // ns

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

  // CHAIN TABLE
  // One line per chain: number, flops, and 1 where scan_out is inverted
  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest;

  task automatic read_table();
    string path;
    int    file;
    int    chain;
    int    flops;
    int    flag;
    int    lines;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    while ($fscanf(file, "%d %d %d", chain, flops, flag) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $fatal(1, "SCAN FAIL: bad line for chain %0d in %s", chain, path);
      end
      length[chain]   = flops;
      inverted[chain] = flag[0];
      lines++;
    end
    $fclose(file);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0) begin
        $fatal(1, "SCAN FAIL: chain %0d missing from %s", i, path);
      end
      longest = (length[i] > longest) ? length[i] : longest;
    end
    $display("SCAN table %s: %0d chains, longest %0d flops", path, lines, longest);
  endtask

  // PATTERN
  // Each chain shifts its own pseudo-random sequence, so a swapped or merged
  // chain cannot pass either.
  bit pattern [CHAINS][PATTERN_BITS];

  function automatic void make_patterns();
    logic [15:0] lfsr;
    for (int i = 0; i < CHAINS; i++) begin
      lfsr = 16'hace1 ^ (16'h1d35 * 16'(i + 1));
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[i][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  // SHIFT
  // scan_in changes and scan_out is sampled at the falling edge of clk_scan.
  // After edge e of clk_scan, a chain of n flops shows at scan_out the bit
  // that was presented before edge e - n + 1.
  int errors;
  int compared [CHAINS];

  initial begin
    int edges;
    read_table();
    make_patterns();

    for (edges = 0; edges < longest + PATTERN_BITS; edges++) begin
      for (int i = 0; i < CHAINS; i++) begin
        int bit_index;
        bit_index = edges - length[i];
        if (edges >= length[i] && bit_index < PATTERN_BITS) begin
          if (scan_out[i] !== (pattern[i][bit_index] ^ inverted[i])) begin
            if (errors < 20) begin
              $display("SCAN mismatch: chain %0d, bit %0d: scan_out %b, expected %b", i, bit_index,
                       scan_out[i], pattern[i][bit_index] ^ inverted[i]);
            end
            errors++;
          end
          compared[i]++;
        end
        scan_in[i] = (edges < PATTERN_BITS) ? pattern[i][edges] : 1'b0;
      end
      #(SCAN_PERIOD / 2) clk_scan = 1'b1;
      #(SCAN_PERIOD / 2) clk_scan = 1'b0;
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN chain %2d: %0d flops, scan_out %s, %0d bits compared", i, length[i],
               inverted[i] ? "inverted" : "true", compared[i]);
      if (compared[i] != PATTERN_BITS) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $fatal(1, "SCAN FAIL: %0d mismatches over %0d clk_scan edges", errors, edges);
    end
    $display("SCAN PASS: %0d chains, %0d bits each, %0d clk_scan edges", CHAINS, PATTERN_BITS, edges);
    $finish;
  end

endmodule
