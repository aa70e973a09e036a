// Integrated clock gates of the kit for netlist simulation.
// The cell models made from the timing libraries leave them out, because the
// libraries give their behaviour as a state table.
/* verilator lint_off DECLFILENAME */

`define SCAN_CLOCK_GATE(NAME) \
module NAME ( \
  input  logic CLK, \
  input  logic ENA, \
  input  logic SE, \
  output logic GCLK \
); \
  logic enable_latched; \
  always_latch begin \
    if (!CLK) begin \
      enable_latched = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latched; \
endmodule

`SCAN_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
