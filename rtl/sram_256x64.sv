// One 256 x 64 macro with its request and capture registers.
module sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        req_en,
  input  logic        req_we,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic [63:0] rdata
);

  // REQUEST
  logic        request_enable;
  logic        request_write;
  logic [7:0]  request_address;
  logic [63:0] request_data;

  always_ff @(posedge clk) begin
    request_enable <= req_en;
    if (req_en) begin
      request_write   <= req_we;
      request_address <= req_addr;
      request_data    <= req_wdata;
    end
  end

  // MACRO CLOCK
  // The macro draws its clock energy at every edge it sees, accessed or not,
  // so it is clocked only at the edges where it takes a request.
  logic macro_clk;

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (test_enable),
    .gclk        (macro_clk)
  );

  // MACRO
  logic [63:0] macro_data;

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (request_enable),
    .we_in   (request_write),
    .addr_in (request_address),
    .wd_in   (request_data),
    .rd_out  (macro_data)
  );

  // CAPTURE
  logic read_pending;

  always_ff @(posedge clk) begin
    read_pending <= request_enable & ~request_write;
    if (read_pending) begin
      rdata <= macro_data;
    end
  end

  // CHECKS
  // The macro reads at the edge after the request flops, and the capture flop
  // loads at the edge after that.
  read_word_after_read: assert property (
    @(posedge clk)
    !$past(request_enable && !request_write) |=> rdata === $past(rdata)
  ) else $error("%m: read word changed without a read");

  macro_clock_with_request: assert property (
    @(posedge macro_clk) request_enable !== 1'b0 || test_enable !== 1'b0
  ) else $error("%m: macro clocked without a request");

  // A request registered at one edge is taken by the macro at the next, so
  // its clock must have pulsed by the falling edge after that.
  macro_clock_at_request: assert property (
    @(negedge clk) $past(request_enable) === 1'b1 |-> macro_clk === 1'b1
  ) else $error("%m: request without a macro clock edge");

endmodule
