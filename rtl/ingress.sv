// West port, LLR table, beat FIFO and credit return.
module ingress (
  input  logic        clk_in_root,
  input  logic        rst_in,
  input  logic        clk_dec_root,
  input  logic        rst_dec,
  input  logic [31:0] in_data,
  input  logic [1:0]  in_tag,
  input  logic        in_valid,
  output logic        in_credit,
  output logic        beat_valid,
  output logic [1:0]  beat_tag,
  output logic [31:0] beat_data,
  input  logic        beat_ready
);

  localparam logic [1:0] TAG_SYMBOL = 2'd0;
  localparam logic [1:0] TAG_TABLE  = 2'd1;
  localparam int         DEPTH      = 8;
  // One credit line carries one credit a cycle, and a credit leaves 2 clk_in
  // cycles after its beat when the line is free. With 7 credits the grant
  // after reset, or the credits of the beats that waited while both channel
  // buffers were busy, leave the line in time for the first new beat's credit
  // 5 cycles after it; with 8 it would leave 6 cycles after, at full rate
  // for as long as the rate lasts.
  localparam logic [3:0] CREDITS    = 4'd7;

  // PORT REGISTERS
  logic [31:0] port_data;
  logic [1:0]  port_tag;
  logic        port_valid;

  always_ff @(posedge clk_in_root) begin
    port_data  <= in_data;
    port_tag   <= in_tag;
    port_valid <= in_valid;
  end

  // FIRST CREDIT
  // in_valid counts only from the edge after the one at which the front end
  // counts the first credit.
  logic credit_counted;
  logic beats_enabled;

  always_ff @(posedge clk_in_root) begin
    if (rst_in) begin
      credit_counted <= 1'b0;
      beats_enabled  <= 1'b0;
    end else begin
      credit_counted <= credit_counted | in_credit;
      beats_enabled  <= credit_counted;
    end
  end

  logic beat_taken;
  logic table_write;
  logic fifo_write;

  assign beat_taken  = port_valid & beats_enabled;
  assign table_write = beat_taken & (port_tag == TAG_TABLE);
  assign fifo_write  = beat_taken & (port_tag != TAG_TABLE);

  // LLR TABLE
  logic [3:0] llr_table [16];

  always_ff @(posedge clk_in_root) begin
    if (rst_in) begin
      for (int entry = 0; entry < 16; entry++) begin
        llr_table[entry] <= 4'(entry);
      end
    end else if (table_write) begin
      for (int lane = 0; lane < 4; lane++) begin
        llr_table[{port_data[1:0], 2'(lane)}] <= port_data[8 + 4 * lane +: 4];
      end
    end
  end

  logic [31:0] mapped_symbol;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      mapped_symbol[4 * slot +: 4] = llr_table[port_data[4 * slot +: 4]];
    end
  end

  // BEAT FIFO
  // Written on clk_in, read on clk_dec. The read side moves only at edges
  // where clk_in falls, so the credit logic on clk_in never samples a
  // pointer that changes at its own edge.
  logic [33:0] fifo_entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;

  always_ff @(posedge clk_in_root) begin
    if (fifo_write) begin
      fifo_entry[write_pointer[2:0]] <= {port_tag, (port_tag == TAG_SYMBOL) ? mapped_symbol : port_data};
    end
  end

  always_ff @(posedge clk_in_root) begin
    if (rst_in) begin
      write_pointer <= '0;
    end else if (fifo_write) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  // READ SLOT
  logic in_toggle;
  logic in_toggle_seen;
  logic read_slot;

  always_ff @(posedge clk_in_root) begin
    if (rst_in) begin
      in_toggle <= 1'b0;
    end else begin
      in_toggle <= ~in_toggle;
    end
  end

  always_ff @(posedge clk_dec_root) begin
    if (rst_dec) begin
      in_toggle_seen <= 1'b0;
    end else begin
      in_toggle_seen <= in_toggle;
    end
  end

  // High in the clk_dec cycle that begins with a rising edge of clk_in
  assign read_slot = in_toggle ^ in_toggle_seen;

  assign beat_valid           = read_slot & (write_pointer != read_pointer);
  assign {beat_tag, beat_data} = fifo_entry[read_pointer[2:0]];

  always_ff @(posedge clk_dec_root) begin
    if (rst_dec) begin
      read_pointer <= '0;
    end else if (beat_valid && beat_ready) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  // CREDITS
  logic [3:0] read_pointer_seen;
  logic [3:0] credits_owed;
  logic [3:0] credits_available;
  logic       departure;

  assign departure         = read_pointer != read_pointer_seen;
  assign credits_available = credits_owed + 4'(table_write) + 4'(departure);

  always_ff @(posedge clk_in_root) begin
    if (rst_in) begin
      read_pointer_seen <= '0;
      credits_owed      <= CREDITS;
      in_credit         <= 1'b0;
    end else begin
      read_pointer_seen <= read_pointer;
      credits_owed      <= credits_available - 4'(credits_available != 4'd0);
      in_credit         <= credits_available != 4'd0;
    end
  end

  // CHECKS
  fifo_overflow: assert property (
    @(posedge clk_in_root) disable iff (rst_in !== 1'b0)
    !fifo_write || (write_pointer - read_pointer) != 4'(DEPTH)
  );

  // The slot is taken from clk_in_root, which is high through a read slot,
  // and not from read_slot, so that a fault in read_slot itself shows here.
  read_pointer_step: assert property (
    @(posedge clk_dec_root)
    rst_dec === 1'b0 |=> read_pointer == $past(read_pointer) + 4'($past(clk_in_root && beat_valid && beat_ready))
  ) else $error("%m: read pointer moved outside a departure");

  one_departure_per_cycle: assert property (
    @(posedge clk_in_root) disable iff (rst_in !== 1'b0)
    (read_pointer - read_pointer_seen) <= 4'd1
  );

endmodule
