// Decided-word reads, beat packing and the east port.
module egress #(
  parameter int WINDOWS = 2
) (
  input  logic        clk_dec_root,
  input  logic        rst_dec,
  input  logic        clk_out_root,
  input  logic        rst_out,
  input  logic        drain_valid,
  input  logic        drain_crc_pass,
  input  logic [3:0]  drain_iterations,
  output logic        drain_done,
  output logic        eg_rd_en,
  output logic [5:0]  eg_rd_addr,
  input  logic [63:0] eg_rd_data,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic        out_crc_pass,
  output logic        out_valid,
  input  logic        out_ready
);

  // Each window's decided bits start on a word boundary, so the last word of
  // a window holds only SHORT_WIDTH bits.
  localparam int         WINDOW_BITS  = 2520 / WINDOWS;
  localparam int         WINDOW_WORDS = (WINDOW_BITS + 63) / 64;
  localparam logic [5:0] WORDS        = 6'(WINDOWS * WINDOW_WORDS);
  localparam logic [6:0] LAST_BEAT    = 7'd78;
  localparam int         SHORT_WIDTH  = WINDOW_BITS - 64 * (WINDOW_WORDS - 1);
  localparam int         DEPTH        = 4;

  // CODEWORD
  logic       draining;
  logic       codeword_crc;
  logic [3:0] codeword_iterations;
  logic [5:0] next_word;
  logic [5:0] arrived_words;
  logic [6:0] beat_index;
  logic       start;
  logic       finish;

  assign start = ~draining & drain_valid;

  // Taken at drain start like the CRC flag. By the time beat 78 is written
  // the channel memory has freed the buffer and turned its drain pointer.
  // There is no reset, as the spare flops of the metal-only fix have none,
  // and every drain loads the register before its beat 78.
  always_ff @(posedge clk_dec_root) begin
    if (start) begin
      codeword_iterations <= drain_iterations;
    end
  end

  // WORD READS
  // One read at a time, issued only while the packer has room for a whole word.
  logic [2:0]  read_pipe;
  logic        read_issue;
  logic [63:0] word;
  logic        word_valid;
  logic [7:0]  pack_count;

  assign read_issue = draining && next_word != WORDS && !eg_rd_en && read_pipe == 3'd0 &&
                      !word_valid && pack_count <= 8'd64;

  always_ff @(posedge clk_dec_root) begin
    if (rst_dec) begin
      eg_rd_en   <= 1'b0;
      read_pipe  <= 3'd0;
      word_valid <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      eg_rd_en   <= read_issue;
      read_pipe  <= {read_pipe[1:0], eg_rd_en};
      word_valid <= read_pipe[2];
      drain_done <= read_pipe[2] && arrived_words == WORDS - 6'd1;
    end
  end

  always_ff @(posedge clk_dec_root) begin
    if (read_issue) begin
      eg_rd_addr <= next_word;
    end
    if (read_pipe[2]) begin
      word <= eg_rd_data;
    end
  end

  // PACKER
  // At two windows each window gives 1,260 bits, so its 20th word holds only
  // 44. Words land at bit 0, 32 or 64 in the first window and at bit 12 or 44
  // in the second. A single window's 40th word holds 24 bits, and its words
  // land at bit 0, 32 or 64.
  logic [127:0] pack_bits;
  logic         word_short;
  logic [63:0]  word_masked;
  logic         beat_write;
  logic         fifo_full;
  logic         out_slot;
  logic [127:0] popped_bits;
  logic [7:0]   popped_count;
  logic [127:0] placed_word;

  assign word_short  = (WINDOWS > 1 && arrived_words == 6'(WINDOW_WORDS)) || arrived_words == WORDS ||
                       (WINDOWS > 2 && arrived_words == 6'(2 * WINDOW_WORDS));
  assign word_masked = word_short ? {{(64 - SHORT_WIDTH){1'b0}}, word[SHORT_WIDTH-1:0]} : word;
  assign beat_write  = draining && out_slot && !fifo_full &&
                       (pack_count >= 8'd32 || (arrived_words == WORDS && !word_valid && pack_count != 8'd0));
  assign finish      = beat_write && beat_index == LAST_BEAT;

  always_comb begin
    popped_bits  = pack_bits;
    popped_count = pack_count;
    if (beat_write) begin
      popped_bits  = {32'd0, pack_bits[127:32]};
      popped_count = (pack_count >= 8'd32) ? pack_count - 8'd32 : 8'd0;
    end
    case (popped_count)
      8'd12:   placed_word = {52'd0, word_masked, 12'd0};
      8'd32:   placed_word = {32'd0, word_masked, 32'd0};
      8'd44:   placed_word = {20'd0, word_masked, 44'd0};
      8'd64:   placed_word = {word_masked, 64'd0};
      default: placed_word = {64'd0, word_masked};
    endcase
    // At three windows each window's last word holds 8 bits, and words land
    // at any multiple of 8 up to 64.
    if (WINDOWS == 3) begin
      placed_word = {64'd0, word_masked} << popped_count;
    end
  end

  always_ff @(posedge clk_dec_root) begin
    if (rst_dec) begin
      draining      <= 1'b0;
      codeword_crc  <= 1'b0;
      next_word     <= '0;
      arrived_words <= '0;
      beat_index    <= '0;
      pack_bits     <= '0;
      pack_count    <= '0;
    end else begin
      if (start) begin
        draining     <= 1'b1;
        codeword_crc <= drain_crc_pass;
      end else if (finish) begin
        draining <= 1'b0;
      end

      if (finish) begin
        next_word     <= '0;
        arrived_words <= '0;
        beat_index    <= '0;
      end else begin
        if (read_issue) begin
          next_word <= next_word + 6'd1;
        end
        if (read_pipe[2]) begin
          arrived_words <= arrived_words + 6'd1;
        end
        if (beat_write) begin
          beat_index <= beat_index + 7'd1;
        end
      end

      if (word_valid) begin
        pack_bits  <= popped_bits | placed_word;
        pack_count <= popped_count + (word_short ? 8'(SHORT_WIDTH) : 8'd64);
      end else begin
        pack_bits  <= popped_bits;
        pack_count <= popped_count;
      end
    end
  end

  // OUTPUT FIFO
  // Written on clk_dec only in the cycle after a rising edge of clk_out, so
  // the port side never samples an entry or pointer that changes at its
  // own edge.
  logic [33:0] fifo_entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        out_toggle;
  logic        out_toggle_seen;

  always_ff @(posedge clk_dec_root) begin
    if (rst_dec) begin
      out_toggle_seen <= 1'b0;
    end else begin
      out_toggle_seen <= out_toggle;
    end
  end

  assign out_slot  = out_toggle ^ out_toggle_seen;
  assign fifo_full = (write_pointer - read_pointer) == 3'(DEPTH);

  // Bits 27:24 of the packer are 0 in beat 78, so the count is ORed in
  // rather than selected. The metal-only fix builds the same OR.
  always_ff @(posedge clk_dec_root) begin
    if (beat_write) begin
      fifo_entry[write_pointer[1:0]] <= {codeword_crc, beat_index == LAST_BEAT, pack_bits[31:28],
                                         pack_bits[27:24] | ({4{beat_index == LAST_BEAT}} & codeword_iterations),
                                         pack_bits[23:0]};
    end
  end

  always_ff @(posedge clk_dec_root) begin
    if (rst_dec) begin
      write_pointer <= '0;
    end else if (beat_write) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // PORT REGISTERS
  logic fifo_empty;

  assign fifo_empty = write_pointer == read_pointer;

  always_ff @(posedge clk_out_root) begin
    if (rst_out) begin
      out_toggle <= 1'b0;
    end else begin
      out_toggle <= ~out_toggle;
    end
  end

  always_ff @(posedge clk_out_root) begin
    if (rst_out) begin
      read_pointer <= '0;
      out_valid    <= 1'b0;
      out_last     <= 1'b0;
      out_crc_pass <= 1'b0;
      out_data     <= '0;
    end else if (!out_valid || out_ready) begin
      if (!fifo_empty) begin
        read_pointer                       <= read_pointer + 3'd1;
        out_valid                          <= 1'b1;
        {out_crc_pass, out_last, out_data} <= fifo_entry[read_pointer[1:0]];
      end else begin
        out_valid    <= 1'b0;
        out_last     <= 1'b0;
        out_crc_pass <= 1'b0;
        out_data     <= '0;
      end
    end
  end

  // CHECKS
  packer_offset: assert property (
    @(posedge clk_dec_root) disable iff (rst_dec !== 1'b0)
    !word_valid || popped_count == 8'd0 || popped_count == 8'd12 || popped_count == 8'd32 ||
    popped_count == 8'd44 || popped_count == 8'd64 ||
    (WINDOWS == 3 && popped_count[2:0] == 3'd0 && popped_count <= 8'd64)
  );

  // The count is taken at drain start, and the channel memory may refill the
  // buffer once drain_done has freed it.
  done_while_draining: assert property (
    @(posedge clk_dec_root) disable iff (rst_dec !== 1'b0)
    !drain_done || draining
  ) else $error("%m: buffer freed outside a drain");

  read_address_with_read: assert property (
    @(posedge clk_dec_root) disable iff (rst_dec !== 1'b0)
    eg_rd_addr != $past(eg_rd_addr) |-> eg_rd_en
  ) else $error("%m: read address moved without a read");

endmodule
