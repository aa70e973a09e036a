// Power-intent checks of the memories' requests and of the clock gates.

// MACRO WRAPPER
// The macro draws clock energy at every edge that it sees, so its gate may
// open only in the cycle after a request.
module sram_request_checks (
  input logic clk,
  input logic req_en,
  input logic gate_enable
);

  logic requested;   // req_en at the edge before
  logic started;     // one edge has passed, so that requested is known

  initial begin
    requested = 1'b0;
    started   = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (started && gate_enable && !requested) begin
      $error("%m: macro clock opened without a request");
    end
    requested <= req_en;
    started   <= 1'b1;
  end

endmodule

bind sram_256x64 sram_request_checks u_request_checks (
  .clk         (clk),
  .req_en      (req_en),
  .gate_enable (u_macro_gate.enable)
);

// CHANNEL MEMORY
// Two buffers of four macros each. A macro takes a request only for a
// buffer that is being filled, decoded or drained, and a buffer's gate is
// shut once the buffer has stood free for longer than its gate hold.
module channel_request_checks #(
  parameter int GATE_HOLD = 3
) (
  input logic       clk,
  input logic       rst,
  input logic [7:0] req_en,        // buffer b, macro m at bit 4*b + m
  input logic [1:0] writing,       // a write for buffer b is pending
  input logic [1:0] in_use,        // buffer b is decoding or draining
  input logic [1:0] free,          // buffer b is free
  input logic [1:0] gate_enable    // enable of buffer b's clock gate
);

  int free_cycles [2];

  initial begin
    free_cycles[0] = 0;
    free_cycles[1] = 0;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst) begin
        for (int m = 0; m < 4; m++) begin
          if (req_en[4*b + m] && !writing[b] && !in_use[b]) begin
            $error("%m: macro request without a requester (buffer %0d, macro %0d)", b, m);
          end
        end
        if (free[b] && free_cycles[b] > GATE_HOLD + 1 && gate_enable[b]) begin
          $error("%m: buffer clock open while the buffer stood free (buffer %0d, %0d cycles)",
                 b, free_cycles[b]);
        end
      end
      free_cycles[b] <= (rst || !free[b]) ? 0 : free_cycles[b] + 1;
    end
  end

endmodule

bind channel_memory channel_request_checks #(.GATE_HOLD(GATE_HOLD)) u_request_checks (
  .clk         (clk_dec_root),
  .rst         (rst_dec),
  .req_en      ({g_buffer[1].g_macro[3].req_en, g_buffer[1].g_macro[2].req_en,
                 g_buffer[1].g_macro[1].req_en, g_buffer[1].g_macro[0].req_en,
                 g_buffer[0].g_macro[3].req_en, g_buffer[0].g_macro[2].req_en,
                 g_buffer[0].g_macro[1].req_en, g_buffer[0].g_macro[0].req_en}),
  .writing     ({write_pending && write_buffer == 1'b1, write_pending && write_buffer == 1'b0}),
  .in_use      ({buffer_state[1] == DECODING || buffer_state[1] == DRAINING,
                 buffer_state[0] == DECODING || buffer_state[0] == DRAINING}),
  .free        ({buffer_state[1] == FREE, buffer_state[0] == FREE}),
  .gate_enable ({g_buffer[1].gate_enable, g_buffer[0].gate_enable})
);

// SISO WINDOWS
// A window's gate is open through its SISO's half-iteration, through reset
// and in shift. At three outer windows the half-iteration ends with the last
// delayed window. The gate latches its enable while clk is low, so the
// values before a rising edge decide, and a block on the gated clock reads
// exactly those.
module window_clock_checks #(
  parameter int WINDOWS = 2
) (
  input logic       rst,
  input logic       scan_en,
  input logic       active,
  input logic [2:0] window_clk     // window w at bit w, window 0 again past WINDOWS
);

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    always_ff @(posedge window_clk[w]) begin
      if (!active && !rst && !scan_en) begin
        $error("%m: window clock rose outside the half-iteration (window %0d)", w);
      end
    end
  end

endmodule

bind inner_siso window_clock_checks #(.WINDOWS(WINDOWS)) u_window_clock_checks (
  .rst        (rst),
  .scan_en    (scan_en),
  .active     (active),
  .window_clk ({g_window[(WINDOWS > 2) ? 2 : 0].window_clk, g_window[(WINDOWS > 1) ? 1 : 0].window_clk,
                g_window[0].window_clk})
);

bind outer_siso window_clock_checks #(.WINDOWS(WINDOWS)) u_window_clock_checks (
  .rst        (rst),
  .scan_en    (scan_en),
  .active     ((WINDOWS == 3) ? late_active : active),
  .window_clk ({g_window[(WINDOWS > 2) ? 2 : 0].window_clk, g_window[(WINDOWS > 1) ? 1 : 0].window_clk,
                g_window[0].window_clk})
);
