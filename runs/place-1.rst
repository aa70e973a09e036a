First placement at 1.0 GHz
==========================

``make place`` on the first full netlist (05:12 synthesis, 83,675 instances
with taps, 22,788 flops) placed the design on a core of 250.128 x
155.520 um (starting utilization 54.03%, aspect 1.608), with the twelve
macros flush with the north and south edges. Utilization after placement,
with taps, scan swap, the ``scan_en`` tree and repair, was 60.05%.

Placed timing at SS (ideal clocks, placement wires, 5% derates and the
setup uncertainty):

.. list-table::
   :header-rows: 1

   * - clock
     - worst setup slack
     - worst endpoint
   * - ``clk_dec``
     - +61.1 ps
     - an interleaver capture flop's SE pin
   * - ``clk_in``
     - +76.3 ps
     - an LLR table flop's SE pin
   * - ``clk_out``
     - +22.2 ps
     - an egress port flop's SE pin
   * - total negative slack
     - 0
     -

Every worst endpoint is a scan-enable pin, because the flow's SDC gives
``scan_en`` a 500 ps input delay at 1 GHz so that shift paths get repaired;
without the SE pins the worst ``clk_dec`` slack is +104.8 ps. An earlier
netlist (05:01) was 8.9 ps short on ``clk_out`` SE pins, so that margin is
thin. The synthesis tool's ideal-clock report had -67.7 ps on the outer
recursion loop, which placement repair closed. Placed timing was to come
within 5% of each period (-50 ps on ``clk_dec``); it is met with positive
slack. The clock trees are not built yet, so skew and insertion are not in
these figures.
