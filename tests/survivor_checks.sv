// Load cycles of the buffer copies and the packer's last word, and the SISO strobes in reset.

// BUFFER COPIES
// A buffer's spill, fixed and limit copies load only in the cycle in which
// the buffer takes its last symbol, the limit field also at the buffer's
// dec_done (the iteration count), and the CRC flag only at dec_done. A copy
// that changes at any other edge was loaded outside its cycle. Only a change
// of value shows, so a load of the value already held goes unseen.
module buffer_copy_checks (
  input logic       clk,
  input logic       rst,
  input logic [1:0] filled,   // buffer b takes its last symbol
  input logic [1:0] done,     // dec_done of buffer b
  input logic [5:0] spill,    // buffer b at bits 3b+2:3b
  input logic [1:0] fixed,
  input logic [7:0] limit,    // buffer b at bits 4b+3:4b
  input logic [1:0] crc
);

  logic       started;
  logic [1:0] filled_before;
  logic [1:0] done_before;
  logic       rst_before;
  logic [5:0] spill_before;
  logic [1:0] fixed_before;
  logic [7:0] limit_before;
  logic [1:0] crc_before;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    if (started) begin
      for (int b = 0; b < 2; b++) begin
        if (spill[3*b +: 3] != spill_before[3*b +: 3] && !filled_before[b]) begin
          $error("%m: spill copy of buffer %0d changed outside its last symbol (%0d to %0d)",
                 b, spill_before[3*b +: 3], spill[3*b +: 3]);
        end
        if (fixed[b] != fixed_before[b] && !filled_before[b]) begin
          $error("%m: fixed copy of buffer %0d changed outside its last symbol", b);
        end
        if (limit[4*b +: 4] != limit_before[4*b +: 4] && !filled_before[b] && !done_before[b]) begin
          $error("%m: limit field of buffer %0d changed outside its last symbol and dec_done (%0d to %0d)",
                 b, limit_before[4*b +: 4], limit[4*b +: 4]);
        end
        if (crc[b] != crc_before[b] && !(done_before[b] && !rst_before)) begin
          $error("%m: CRC flag of buffer %0d changed outside its dec_done", b);
        end
      end
    end
    started       <= 1'b1;
    filled_before <= filled & {2{!rst}};
    done_before   <= done;
    rst_before    <= rst;
    spill_before  <= spill;
    fixed_before  <= fixed;
    limit_before  <= limit;
    crc_before    <= crc;
  end

endmodule

bind channel_memory buffer_copy_checks u_copy_checks (
  .clk    (clk_dec_root),
  .rst    (rst_dec),
  .filled ({symbol_take && last_symbol && fill_target == 1'b1,
            symbol_take && last_symbol && fill_target == 1'b0}),
  .done   ({dec_done && decode_next == 1'b0, dec_done && decode_next == 1'b1}),
  .spill  ({buffer_spill[1], buffer_spill[0]}),
  .fixed  ({buffer_fixed[1], buffer_fixed[0]}),
  .limit  ({buffer_limit[1], buffer_limit[0]}),
  .crc    ({buffer_crc[1], buffer_crc[0]})
);

// PACKER LAST WORD
// The term '!word_valid' of beat_write decides only when the codeword's last
// word arrives in a clk_out slot with 1 to 31 bits left in the packer. The
// read of that word is issued in the cycle after a slot and arrives five
// cycles later, two cycles off the slot phase, so the case never comes up.
// This holds that premise in every run.
module packer_slot_check #(
  parameter int WORDS = 40
) (
  input logic       clk,
  input logic       rst,
  input logic       out_slot,
  input logic       word_valid,
  input logic [5:0] arrived_words,
  input logic [7:0] pack_count
);

  always_ff @(posedge clk) begin
    if (!rst && out_slot && word_valid && arrived_words == 6'(WORDS) &&
        pack_count != 8'd0 && pack_count < 8'd32) begin
      $error("%m: last word arrived in a clk_out slot with %0d bits packed", pack_count);
    end
  end

endmodule

bind egress packer_slot_check #(.WORDS(WORDS)) u_slot_check (
  .clk           (clk_dec_root),
  .rst           (rst_dec),
  .out_slot      (out_slot),
  .word_valid    (word_valid),
  .arrived_words (arrived_words),
  .pack_count    (pack_count)
);

// RECURSION STROBES IN RESET
// The window gates are open through reset, so a window register takes its
// SISO's strobes at every reset edge. Each recursion strobe resets low and
// must be low in the cycle after an edge that saw rst high. At three windows
// the inner windows and outer windows 1 and 2 take scheduled or delayed
// copies, which are not checked here.
module reset_strobe_checks #(
  parameter int STROBES = 5
) (
  input logic               clk,
  input logic               rst,
  input logic [STROBES-1:0] strobes
);

  logic started;
  logic rst_before;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    if (started && rst_before && strobes != '0) begin
      $error("%m: recursion strobe high in the cycle after a reset edge (%b)", strobes);
    end
    started    <= 1'b1;
    rst_before <= rst;
  end

endmodule

bind inner_siso reset_strobe_checks #(.STROBES(6)) u_reset_strobe_checks (
  .clk     (clk),
  .rst     (rst),
  .strobes ({forward_init, lifo_branch_write, lifo_metric_write, backward_hold, backward_init, backward_end})
);

bind outer_siso reset_strobe_checks #(.STROBES(5)) u_reset_strobe_checks (
  .clk     (clk),
  .rst     (rst),
  .strobes ({forward_init, lifo_branch_write, lifo_metric_write, backward_init, backward_end})
);
