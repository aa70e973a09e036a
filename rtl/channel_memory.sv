// Two ping-pong channel buffers with their states, settings and access ports.
module channel_memory #(
  parameter int WINDOWS = 2
) (
  input  logic                  clk_dec_root,
  input  logic                  rst_dec,
  input  logic                  scan_en,
  input  logic                  beat_valid,
  input  logic [1:0]            beat_tag,
  input  logic [31:0]           beat_data,
  output logic                  beat_ready,
  output logic                  full_valid,
  output logic [2:0]            full_spill,
  output logic [3:0]            full_limit,
  output logic                  full_fixed,
  input  logic                  dec_start,
  input  logic                  dec_done,
  input  logic                  dec_crc_pass,
  input  logic [3:0]            dec_iterations,
  input  logic [WINDOWS-1:0]    win_en,
  input  logic [WINDOWS-1:0]    win_we,
  input  logic [WINDOWS*(WINDOWS == 2 ? 9 : 10)-1:0] win_addr,
  input  logic [WINDOWS*64-1:0] win_wdata,
  output logic [WINDOWS*64-1:0] win_rdata,
  output logic                  drain_valid,
  output logic                  drain_crc_pass,
  output logic [3:0]            drain_iterations,
  input  logic                  eg_rd_en,
  input  logic [5:0]            eg_rd_addr,
  output logic [63:0]           eg_rd_data,
  input  logic                  drain_done
);

  // A window owns a pair of macros of the decoding buffer. A single window
  // owns both pairs, and its tenth address bit picks the pair. Three windows
  // share all four: their ten-bit word address A reaches macro A mod 4 at
  // word A div 4.
  localparam int MACROS         = 4;
  localparam int SYMBOLS        = 1680;
  localparam int PAIR_WORDS     = SYMBOLS / 2 / WINDOWS;
  localparam int DECISION_WORDS = (2520 / WINDOWS + 63) / 64;
  localparam int DECISION_BASE  = PAIR_WORDS;
  localparam int GATE_HOLD      = 3;
  localparam int ADDRESS_BITS   = (WINDOWS == 2) ? 9 : 10;
  localparam int OFFSET_BITS    = $clog2(DECISION_WORDS);

  localparam logic [1:0] TAG_SYMBOL = 2'd0;
  localparam logic [1:0] TAG_SPILL  = 2'd2;
  localparam logic [1:0] TAG_LIMIT  = 2'd3;

  typedef enum logic [2:0] {
    FREE,
    FILLING,
    FULL,
    DECODING,
    DRAINING
  } buffer_state_t;

  // BUFFER STATES
  buffer_state_t [1:0] buffer_state;
  logic          fill_target;
  logic          decode_next;
  logic          drain_next;
  logic [2:0]    buffer_spill [2];
  logic [3:0]    buffer_limit [2];   // limit from the fill, iterations from dec_done
  logic          buffer_fixed [2];
  logic          buffer_crc [2];

  logic [10:0]   symbol_count;
  logic [2:0]    current_spill;
  logic [3:0]    current_limit;
  logic          current_fixed;   // limit beat bit 3: no early stop

  logic beat_take;
  logic symbol_take;
  logic last_symbol;

  assign beat_ready  = (buffer_state[fill_target] == FREE) || (buffer_state[fill_target] == FILLING);
  assign beat_take   = beat_valid & beat_ready;
  assign symbol_take = beat_take & (beat_tag == TAG_SYMBOL);
  assign last_symbol = symbol_count == 11'(SYMBOLS - 1);

  assign full_valid     = buffer_state[decode_next] == FULL;
  assign full_spill     = buffer_spill[decode_next];
  assign full_limit     = buffer_limit[decode_next];
  assign full_fixed     = buffer_fixed[decode_next];
  assign drain_valid    = buffer_state[drain_next] == DRAINING;
  assign drain_crc_pass = buffer_crc[drain_next];
  assign drain_iterations = buffer_limit[drain_next];

  always_ff @(posedge clk_dec_root) begin
    if (rst_dec) begin
      buffer_state[0] <= FREE;
      buffer_state[1] <= FREE;
      fill_target     <= 1'b0;
      decode_next     <= 1'b0;
      drain_next      <= 1'b0;
      symbol_count    <= '0;
      current_spill   <= 3'd0;
      current_limit   <= 4'd8;
      current_fixed   <= 1'b0;
    end else begin
      // Fill in stream order
      if (beat_take && beat_tag == TAG_SPILL) begin
        current_spill <= beat_data[2:0];
      end
      if (beat_take && beat_tag == TAG_LIMIT) begin
        current_limit <= {1'b0, beat_data[2:0]} + 4'd1;
        current_fixed <= beat_data[3];
      end
      if (symbol_take) begin
        if (last_symbol) begin
          buffer_state[fill_target] <= FULL;
          buffer_spill[fill_target] <= current_spill;
          buffer_limit[fill_target] <= current_limit;
          buffer_fixed[fill_target] <= current_fixed;
          fill_target               <= ~fill_target;
          symbol_count              <= '0;
        end else begin
          buffer_state[fill_target] <= FILLING;
          symbol_count              <= symbol_count + 11'd1;
        end
      end

      // Decode and drain in fill order
      if (dec_start) begin
        buffer_state[decode_next] <= DECODING;
        decode_next               <= ~decode_next;
      end
      if (dec_done) begin
        buffer_state[~decode_next] <= DRAINING;
        buffer_crc[~decode_next]   <= dec_crc_pass;
      end
      if (drain_done) begin
        buffer_state[drain_next] <= FREE;
        drain_next               <= ~drain_next;
      end
    end

    // The count is written past the reset, as the metal-only fix builds it:
    // its select sits in front of the limit field's own reset hold.
    if (dec_done) begin
      buffer_limit[~decode_next] <= dec_iterations;
    end
  end

  // WORD ASSEMBLY
  // Symbol word a goes to window a div PAIR_WORDS at word p = a mod
  // PAIR_WORDS, kept as two counters to avoid a divider. write_pair is the
  // pair of macros: the window, or bit 9 of p for a single window.
  logic [31:0] assembly_low;
  logic        fill_pair;
  logic [ADDRESS_BITS-1:0] fill_word;
  logic        write_pending;
  logic        write_buffer;
  logic        write_pair;
  logic [ADDRESS_BITS-1:0] write_word;
  logic [63:0] write_data;

  always_ff @(posedge clk_dec_root) begin
    if (symbol_take && !symbol_count[0]) begin
      assembly_low <= beat_data;
    end
    if (symbol_take && symbol_count[0]) begin
      write_buffer <= fill_target;
      write_pair   <= (WINDOWS == 1) ? fill_word[ADDRESS_BITS-1] : fill_pair;
      write_word   <= fill_word;
      write_data   <= {beat_data, assembly_low};
    end
  end

  // A single window's pair goes in write_pair, so bit 9 of write_word is spare.
  if (WINDOWS == 1) begin : g_pair_in_word
    logic write_word_spare_unused;

    assign write_word_spare_unused = write_word[ADDRESS_BITS-1];
  end

  always_ff @(posedge clk_dec_root) begin
    if (rst_dec) begin
      write_pending <= 1'b0;
      fill_pair     <= '0;
      fill_word     <= '0;
    end else begin
      write_pending <= symbol_take & symbol_count[0];
      if (symbol_take && symbol_count[0]) begin
        if (last_symbol) begin
          fill_pair <= '0;
          fill_word <= '0;
        end else if ((WINDOWS != 3) && (fill_word == ADDRESS_BITS'(PAIR_WORDS - 1))) begin
          fill_pair <= 1'b1;
          fill_word <= '0;
        end else begin
          fill_word <= fill_word + ADDRESS_BITS'(1);
        end
      end
    end
  end

  // EGRESS ADDRESS
  // Decided word e is window e div DECISION_WORDS, word DECISION_BASE + e mod
  // DECISION_WORDS (pair e div 20, word 420 + e mod 20 at two windows). A
  // single window's word picks its pair by bit 9.
  logic       egress_window;
  logic       egress_pair;
  logic [OFFSET_BITS-1:0] egress_offset;
  logic [ADDRESS_BITS-1:0] egress_word;
  logic [9:0] shared_fill_word;
  logic [9:0] shared_egress_word;

  assign egress_window = eg_rd_addr >= 6'(DECISION_WORDS);
  assign egress_offset = egress_window ? OFFSET_BITS'(eg_rd_addr - 6'(DECISION_WORDS))
                                       : eg_rd_addr[OFFSET_BITS-1:0];
  assign egress_word   = ADDRESS_BITS'(DECISION_BASE) + ADDRESS_BITS'(egress_offset);
  assign egress_pair   = (WINDOWS == 1) ? egress_word[ADDRESS_BITS-1] : egress_window;

  // SHARED MACROS
  // At three windows symbol word a goes to word A = a, but to macro (a + w)
  // mod 4 for window w = a div 280, so that the three windows' reads of a
  // cycle meet three macros. Decided word e of window w is word 840 + 42 w +
  // e mod 14.
  if (WINDOWS == 3) begin : g_shared
    logic [1:0] fill_window;
    logic [5:0] egress_index;
    logic [1:0] egress_part;

    assign fill_window = 2'((write_word >= 10'd280) ? ((write_word >= 10'd560) ? 2 : 1) : 0);
    assign shared_fill_word = {write_word[9:2], 2'(write_word[1:0] + fill_window)};

    assign egress_part = 2'((eg_rd_addr >= 6'd14) ? ((eg_rd_addr >= 6'd28) ? 2 : 1) : 0);
    assign egress_index = eg_rd_addr - 6'(14 * egress_part);
    assign shared_egress_word = 10'(840 + 42 * egress_part + egress_index);
  end else begin : g_paired
    assign shared_fill_word   = '0;
    assign shared_egress_word = '0;
  end

  // MACROS
  logic [63:0] macro_rdata [2][MACROS];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic gate_enable;
    logic gclk;
    logic [1:0] gate_hold;

    // Clock stays on a few cycles after FREE to finish the last access.
    always_ff @(posedge clk_dec_root) begin
      if (rst_dec) begin
        gate_hold <= 2'(GATE_HOLD);
      end else if (buffer_state[b] != FREE) begin
        gate_hold <= 2'(GATE_HOLD);
      end else if (gate_hold != 2'd0) begin
        gate_hold <= gate_hold - 2'd1;
      end
    end

    assign gate_enable = (buffer_state[b] != FREE) || (gate_hold != 2'd0);

    clock_gate u_gate (
      .clk         (clk_dec_root),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      localparam int PAIR = m / 2;
      localparam int WINDOW = (WINDOWS == 1) ? 0 : PAIR;

      logic        fill_request;
      logic        window_request;
      logic        egress_request;
      logic        req_en;
      logic        req_we;
      logic [7:0]  req_addr;
      logic [63:0] req_wdata;
      logic [WINDOWS-1:0] shared_hits;
      logic        shared_we;
      logic [7:0]  shared_addr;
      logic [63:0] shared_wdata;

      assign fill_request   = (WINDOWS == 3) ? (write_pending && write_buffer == 1'(b) && shared_fill_word[1:0] == 2'(m))
                                             : (write_pending && write_buffer == 1'(b) &&
                                                write_pair == 1'(PAIR) && write_word[0] == 1'(m % 2));
      assign window_request = (WINDOWS == 3) ? (shared_hits != '0 && buffer_state[b] == DECODING)
                                             : (win_en[WINDOW] && buffer_state[b] == DECODING &&
                                                win_addr[WINDOW * ADDRESS_BITS] == 1'(m % 2) &&
                                                (WINDOWS != 1 || win_addr[ADDRESS_BITS - 1] == 1'(PAIR)));
      assign egress_request = eg_rd_en && buffer_state[b] == DRAINING && drain_next == 1'(b) &&
                              ((WINDOWS == 3) ? (shared_egress_word[1:0] == 2'(m))
                                              : ({egress_pair, egress_word[0]} == 2'(m)));

      always_comb begin
        req_en    = fill_request | window_request | egress_request;
        req_we    = 1'b0;
        req_addr  = (WINDOWS == 3) ? shared_egress_word[9:2] : egress_word[8:1];
        req_wdata = write_data;
        if (fill_request) begin
          req_we   = 1'b1;
          req_addr = (WINDOWS == 3) ? shared_fill_word[9:2] : write_word[8:1];
        end else if (window_request) begin
          req_we    = (WINDOWS == 3) ? shared_we : win_we[WINDOW];
          req_addr  = (WINDOWS == 3) ? shared_addr : win_addr[WINDOW * ADDRESS_BITS + 1 +: 8];
          req_wdata = (WINDOWS == 3) ? shared_wdata : win_wdata[WINDOW * 64 +: 64];
        end
      end

      // Any of three windows may reach this macro, one at a time.
      if (WINDOWS == 3) begin : g_shared_select
        always_comb begin
          shared_we    = 1'b0;
          shared_addr  = 8'd0;
          shared_wdata = 64'd0;
          for (int w = 0; w < WINDOWS; w++) begin
            shared_hits[w] = win_en[w] && win_addr[w * ADDRESS_BITS +: 2] == 2'(m);
            if (shared_hits[w]) begin
              shared_we    = win_we[w];
              shared_addr  = win_addr[w * ADDRESS_BITS + 2 +: 8];
              shared_wdata = win_wdata[w * 64 +: 64];
            end
          end
        end

        one_window_per_macro: assert property (
          @(posedge clk_dec_root) disable iff (rst_dec !== 1'b0)
          $countones(shared_hits) <= 1
        );
      end else begin : g_own_select
        assign shared_hits  = '0;
        assign shared_we    = 1'b0;
        assign shared_addr  = '0;
        assign shared_wdata = '0;
      end

      sram_256x64 u_sram (
        .clk         (gclk),
        .test_enable (scan_en),
        .req_en      (req_en),
        .req_we      (req_we),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .rdata       (macro_rdata[b][m])
      );

      one_request_per_macro: assert property (
        @(posedge clk_dec_root) disable iff (rst_dec !== 1'b0)
        $countones({fill_request, window_request, egress_request}) <= 1
      );
    end
  end

  // READ RETURN
  // The source of each read travels with it for the three cycles of latency.
  logic [2:0] window_buffer_pipe [WINDOWS];
  logic [2:0] window_macro_pipe [WINDOWS];
  logic [2:0] egress_buffer_pipe;
  logic [2:0] egress_macro_pipe [2];

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window_return
    logic pair;

    always_ff @(posedge clk_dec_root) begin
      window_buffer_pipe[w] <= {window_buffer_pipe[w][1:0], ~decode_next};
      window_macro_pipe[w]  <= {window_macro_pipe[w][1:0], win_addr[w * ADDRESS_BITS]};
    end

    // A single window's pair travels with its read, as does the second
    // macro bit of three shared windows; a pair of its own is fixed.
    if (WINDOWS == 1) begin : g_pair_return
      logic [2:0] pair_pipe;

      always_ff @(posedge clk_dec_root) begin
        pair_pipe <= {pair_pipe[1:0], win_addr[ADDRESS_BITS - 1]};
      end

      assign pair = pair_pipe[2];
    end else if (WINDOWS == 3) begin : g_pair_shared
      logic [2:0] pair_pipe;

      always_ff @(posedge clk_dec_root) begin
        pair_pipe <= {pair_pipe[1:0], win_addr[w * ADDRESS_BITS + 1]};
      end

      assign pair = pair_pipe[2];
    end else begin : g_pair_fixed
      assign pair = 1'(w);
    end

    assign win_rdata[w * 64 +: 64] = macro_rdata[window_buffer_pipe[w][2]][{pair, window_macro_pipe[w][2]}];
  end

  always_ff @(posedge clk_dec_root) begin
    egress_buffer_pipe   <= {egress_buffer_pipe[1:0], drain_next};
    egress_macro_pipe[0] <= {egress_macro_pipe[0][1:0], (WINDOWS == 3) ? shared_egress_word[0] : egress_word[0]};
    egress_macro_pipe[1] <= {egress_macro_pipe[1][1:0], (WINDOWS == 3) ? shared_egress_word[1] : egress_pair};
  end

  assign eg_rd_data = macro_rdata[egress_buffer_pipe[2]][{egress_macro_pipe[1][2], egress_macro_pipe[0][2]}];

  // CHECKS
  // Decision words are written by the windows and read only by egress. At
  // three windows each window's decision words start 42 words after the
  // previous window's.
  localparam int DECISION_FIRST  = (WINDOWS == 3) ? 840 : DECISION_BASE;
  localparam int DECISION_STRIDE = (WINDOWS == 3) ? 42 : 1024;
  localparam int DECISION_LAST   = (WINDOWS == 3) ? 840 + 2 * 42 + DECISION_WORDS - 1
                                                  : DECISION_BASE + DECISION_WORDS - 1;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window_check
    int read_word;

    assign read_word = int'(win_addr[w * ADDRESS_BITS +: ADDRESS_BITS]);

    window_reads_no_decision: assert property (
      @(posedge clk_dec_root) disable iff (rst_dec !== 1'b0)
      !(win_en[w] && !win_we[w]) || read_word < DECISION_FIRST || read_word > DECISION_LAST
        || (read_word - DECISION_FIRST) % DECISION_STRIDE >= DECISION_WORDS
    );
  end

  window_port_while_decoding: assert property (
    @(posedge clk_dec_root) disable iff (rst_dec !== 1'b0)
    win_en == '0 || buffer_state[~decode_next] == DECODING
  ) else $error("%m: window port enabled while no buffer decodes");

  start_needs_full: assert property (
    @(posedge clk_dec_root) disable iff (rst_dec !== 1'b0)
    !dec_start || full_valid
  );

  done_needs_decoding: assert property (
    @(posedge clk_dec_root) disable iff (rst_dec !== 1'b0)
    !dec_done || buffer_state[~decode_next] == DECODING
  );

  drain_needs_draining: assert property (
    @(posedge clk_dec_root) disable iff (rst_dec !== 1'b0)
    !drain_done || drain_valid
  );

  // The limit field keeps a buffer's iteration count from dec_done until
  // egress takes it at drain start, so no fill may write the field in that
  // time. The buffer is DRAINING from dec_done until drain_done, which
  // follows the drain start. The rule is checked in two parts because the
  // simulator takes no unbounded sequence: no symbol enters a buffer in its
  // dec_done cycle or while it drains (the first symbol of a fill would
  // already turn it to FILLING), and a draining buffer stays DRAINING until
  // its own drain_done.
  count_kept_at_fill: assert property (
    @(posedge clk_dec_root) disable iff (rst_dec !== 1'b0)
    !symbol_take || !(buffer_state[fill_target] == DRAINING || (dec_done && fill_target == ~decode_next))
  ) else $error("%m: symbol taken into buffer %0d before egress took its count", fill_target);

  for (genvar b = 0; b < 2; b++) begin : g_count_check
    count_kept_while_draining: assert property (
      @(posedge clk_dec_root) disable iff (rst_dec !== 1'b0)
      buffer_state[b] == DRAINING && !(drain_done && drain_next == 1'(b)) |=> buffer_state[b] == DRAINING
    ) else $error("%m: buffer %0d left DRAINING without its drain_done", b);
  end

endmodule
