// ORDER CHECK OF THE ITERATION COUNT
// For the patched RTL of release 1.5 only (make eco-order-check binds it
// into the top of the patched copy; neither synthesis nor the sign-off bench
// reads it). The rule of the specification (Iteration count in the last
// beat, a metal-only fix): the count that egress takes at drain start is the
// one written into the buffer's limit field at that buffer's dec_done, and no
// fill writes the field in between. The bench's own assertions hold it in
// parts; this checks it whole, with one flag and one copy of the count per
// buffer.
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
  input logic [3:0] drain_iterations
);

  logic       held  [2];   // a count waits in the buffer's field for egress
  logic [3:0] count [2];   // the count written at the buffer's dec_done
  int         taken;

  initial begin
    held[0] = 1'b0;
    held[1] = 1'b0;
    taken   = 0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held[0] <= 1'b0;
      held[1] <= 1'b0;
    end else begin
      if (held[0] && limit_0 != count[0]) begin
        $error("%m: limit field of buffer 0 changed to %0d before egress took its count %0d", limit_0, count[0]);
      end
      if (held[1] && limit_1 != count[1]) begin
        $error("%m: limit field of buffer 1 changed to %0d before egress took its count %0d", limit_1, count[1]);
      end
      if (drain_start) begin
        if (!held[drain_buffer]) begin
          $error("%m: drain start of buffer %0d with no count from its dec_done", drain_buffer);
        end else if (drain_iterations != count[drain_buffer]) begin
          $error("%m: egress took count %0d from buffer %0d, where its dec_done wrote %0d",
                 drain_iterations, drain_buffer, count[drain_buffer]);
        end
        held[drain_buffer] <= 1'b0;
        taken <= taken + 1;
      end
      if (dec_done) begin
        held[done_buffer]  <= 1'b1;
        count[done_buffer] <= dec_iterations;
      end
    end
  end

  final begin
    $display("ORDER CHECK %0d counts taken at drain start", taken);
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
  .drain_iterations (u_egress.drain_iterations)
);
