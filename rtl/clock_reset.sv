// Clock roots, clock dividers and the reset sequence of the slice.
module clock_reset (
  input  logic clk_dec,
  input  logic clk_scan,
  input  logic scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,            // shift enable, not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic rst,
  output logic clk_dec_root,
  output logic clk_in_root,
  output logic clk_out_root,
  output logic rst_dec,
  output logic rst_in,
  output logic rst_out,
  output logic clk_in_phase,
  output logic clk_out_phase
);

  // Steps are counted in clk_dec edges after E0, the edge that samples rst high.
  localparam logic [4:0] STEP_FIRST = 5'd2;
  localparam logic [4:0] STEP_ENTER = 5'd4;
  localparam logic [4:0] STEP_RUN   = 5'd5;
  localparam logic [4:0] STEP_LAST  = 5'd16;

  // CLOCK MUXES
  logic in_divider;
  logic out_divider;

  clock_mux u_dec_mux (
    .clk_a  (clk_dec),
    .clk_b  (clk_scan),
    .select (scan_mode),
    .clk_y  (clk_dec_root)
  );

  clock_mux u_in_mux (
    .clk_a  (in_divider),
    .clk_b  (clk_scan),
    .select (scan_mode),
    .clk_y  (clk_in_root)
  );

  clock_mux u_out_mux (
    .clk_a  (out_divider),
    .clk_b  (clk_scan),
    .select (scan_mode),
    .clk_y  (clk_out_root)
  );

  // RESET PIN
  logic rst_pin;
  logic rst_previous;

  always_ff @(posedge clk_dec_root) begin
    rst_pin      <= rst;
    rst_previous <= rst_pin;
  end

  // SEQUENCE
  logic [4:0] sequence_step;
  logic [4:0] step_next;
  logic       in_next;
  logic       out_next;
  logic       dec_reset_next;
  logic       in_reset_next;
  logic       out_reset_next;
  logic       common_edge_next;

  // The following edge rises both divided clocks
  assign common_edge_next = in_divider & ~out_divider;

  // The start of a sequence is the else branch, so an unknown previous rst
  // sample in a four-state simulation starts one and clears the state.
  always_comb begin
    step_next      = sequence_step;
    in_next        = ~in_divider;
    out_next       = out_divider ^ ~in_divider;
    dec_reset_next = rst_dec;
    in_reset_next  = rst_in;
    out_reset_next = rst_out;
    if (!rst_pin || rst_previous) begin
      if (sequence_step < STEP_RUN) begin
        in_next  = 1'b0;
        out_next = 1'b0;
      end

      if (sequence_step < STEP_LAST) begin
        step_next = sequence_step + 5'd1;
      end else begin
        step_next = STEP_LAST;
      end

      // The reset flops change one edge early, so the domains first see them
      // at E0 + 5, Er and Er + 4 and they never change at a rising edge of a
      // divided clock. A held rst keeps them set, which matters only when
      // the power-up state missed the start of the sequence.
      if (sequence_step == STEP_ENTER || (rst_pin && sequence_step >= STEP_ENTER)) begin
        dec_reset_next = 1'b1;
        in_reset_next  = 1'b1;
        out_reset_next = 1'b1;
      end else if (sequence_step == STEP_LAST && common_edge_next) begin
        if (!rst_pin) begin
          dec_reset_next = 1'b0;
        end
        if (!rst_dec) begin
          in_reset_next  = 1'b0;
          out_reset_next = 1'b0;
        end
      end
    end else begin
      // E0 + 1: finish a high phase of clk_out only if it began at E0
      in_next   = 1'b0;
      out_next  = in_divider ? out_divider : 1'b0;
      step_next = STEP_FIRST;
    end
  end

  // DIVIDERS AND RESETS
  always_ff @(posedge clk_dec_root) begin
    sequence_step <= step_next;
    in_divider    <= in_next;
    out_divider   <= out_next;
    clk_in_phase  <= in_next & ~in_divider;
    clk_out_phase <= out_next & ~out_divider;
    rst_dec       <= dec_reset_next;
    rst_in        <= in_reset_next;
    rst_out       <= out_reset_next;
  end

  // PHASE CHECKS
  // Skipped while a divider level is still unknown in a four-state simulation
  clk_in_phase_rule: assert property (
    @(posedge clk_dec_root) disable iff (scan_mode)
    ((in_divider ^ $past(in_divider)) === 1'bx) ||
    (clk_in_phase == (in_divider && !$past(in_divider)))
  );

  clk_out_phase_rule: assert property (
    @(posedge clk_dec_root) disable iff (scan_mode)
    ((out_divider ^ $past(out_divider)) === 1'bx) ||
    (clk_out_phase == (out_divider && !$past(out_divider)))
  );

endmodule
