// Order of the iteration count from dec_done through drain start to beat 78.
module iteration_order_check (
  input logic       clk,
  input logic       rst,
  input logic       dec_done,
  input logic       done_buffer,       // the buffer whose decode ends
  input logic [3:0] dec_iterations,
  input logic [3:0] limit_0,           // limit field of buffer 0
  input logic [3:0] limit_1,           // limit field of buffer 1
  input logic       drain_start,
  input logic       drain_buffer,
  input logic [3:0] drain_iterations,
  input logic       drain_finish,      // beat 78 written into the output FIFO
  input logic [6:0] drain_beats        // beats of the drained codeword written so far
);

  // The backpressure run carries the order case. It must end a decode in a
  // buffer while egress has not yet written beat 78 of that buffer's
  // previous codeword, or a count read late from the field would go unseen.
  localparam string ORDER_RUN = "backpressure";

  logic       held  [2];   // a count waits in the buffer's field for egress
  logic [3:0] count [2];   // the count written at the buffer's dec_done
  logic       draining;    // egress between drain start and beat 78
  logic       draining_buffer;
  int         cycle;       // clk_dec cycle as the testbench counts it
  int         taken;
  int         reached;
  string      test;
  bit         order_run;

  initial begin
    held[0]   = 1'b0;
    held[1]   = 1'b0;
    draining  = 1'b0;
    cycle     = 1;
    taken     = 0;
    reached   = 0;
    order_run = $value$plusargs("test=%s", test) && test == ORDER_RUN;
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      held[0]  <= 1'b0;
      held[1]  <= 1'b0;
      draining <= 1'b0;
    end else begin
      // FIELD KEPT
      if (held[0] && limit_0 != count[0]) begin
        $error("%m: limit field of buffer 0 changed to %0d before egress took its count %0d", limit_0, count[0]);
      end
      if (held[1] && limit_1 != count[1]) begin
        $error("%m: limit field of buffer 1 changed to %0d before egress took its count %0d", limit_1, count[1]);
      end

      // COUNT TAKEN AT DRAIN START
      if (drain_start) begin
        if (!held[drain_buffer]) begin
          $error("%m: drain start of buffer %0d with no count from its dec_done", drain_buffer);
        end else if (drain_iterations != count[drain_buffer]) begin
          $error("%m: egress took count %0d from buffer %0d, where its dec_done wrote %0d",
                 drain_iterations, drain_buffer, count[drain_buffer]);
        end
        held[drain_buffer] <= 1'b0;
        taken           <= taken + 1;
        draining        <= 1'b1;
        draining_buffer <= drain_buffer;
      end else if (drain_finish) begin
        draining <= 1'b0;
      end

      // ORDER REACHED
      if (dec_done) begin
        held[done_buffer]  <= 1'b1;
        count[done_buffer] <= dec_iterations;
        if (draining && draining_buffer == done_buffer && !drain_finish) begin
          reached <= reached + 1;
          $display("ORDER CHECK dec_done of buffer %0d at cycle %0d with %0d of 79 beats of its previous codeword written",
                   done_buffer, cycle, drain_beats);
        end
      end
    end
  end

  final begin
    $display("ORDER CHECK %0d counts taken at drain start, %0d decodes ended before beat 78 of their buffer's previous codeword",
             taken, reached);
    if (order_run && reached == 0) begin
      $display("BENCH FAIL: order check: no decode ended before beat 78 of its buffer's previous codeword");
      $error("%m: order never reached in the %s run", ORDER_RUN);
    end
  end

endmodule

bind scppm_slice iteration_order_check u_iteration_order_check (
  .clk              (u_channel_memory.clk_dec_root),
  .rst              (rst_dec),
  .dec_done         (u_channel_memory.dec_done),
  .done_buffer      (~u_channel_memory.decode_next),
  .dec_iterations   (u_channel_memory.dec_iterations),
  .limit_0          (u_channel_memory.buffer_limit[0]),
  .limit_1          (u_channel_memory.buffer_limit[1]),
  .drain_start      (u_egress.start),
  .drain_buffer     (u_channel_memory.drain_next),
  .drain_iterations (u_egress.drain_iterations),
  .drain_finish     (u_egress.finish),
  .drain_beats      (u_egress.beat_index)
);
