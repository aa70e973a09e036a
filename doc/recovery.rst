SCPPM decoder slice: area and power recovery plan
=================================================

Release 1.2 is a new layout of release 1.1's function, made from synthesis
with the fixed-iteration change folded into the RTL. Function, latency,
ports, outline, macro placement, pins, power grid and the 16 scan chains stay
as in release 1.1. What changes is where the release 1.1 flow spent area and
power without need: about 11,000 hold buffers, and macros clocked on edges in
which they are not accessed. This note gives what release 1.1 spends, the
cause of each part, the measure taken against it with its expected gain, and
the cases that the recovery could break.

What release 1.1 spends
-----------------------

Release 1.1 draws 89.1 mW at TT on the workload (sign-off run ``eco-2``), of
which 36.0 mW is the specification's 3 mW for each of the twelve macros.
The cells' part, 53.1 mW, is split as follows (``runs/power-1.rst``):

======================================== ======== ========= ======
class                                       cells       mW    share
======================================== ======== ========= ======
macros (view's clock energy and leakage)       12    25.93   48.8%
flops behind the ten clock gates           21,222    13.93   26.2%
ungated flops                               1,570     1.75    3.3%
clock tree                                  1,065     6.29   11.8%
logic                                      61,130     3.64    6.9%
repair buffers                              3,325     1.19    2.2%
hold buffers                               11,005     0.36    0.7%
======================================== ======== ========= ======

The fakeram view charges 1.345 pJ on every rising edge of its clock, whether
or not ``ce_in`` is high. The channel buffers' macros see their clock on 75%
and 94% of the ``clk_dec`` edges, since the buffer's gate opens whenever the
buffer is not free, but are accessed on 6.6% of them. The interleaver banks
are clocked on 56% and accessed on 20 to 22%.

Of the 101,019 placed cells, about 11,000 are hold buffers (7,661 after the
clock tree, 671 at global route, 2,668 in the post-route hold ECO), most of
them on scan shift paths inside one clock gate branch, and 2,300 at fakeram
inputs (``runs/growth-1.rst``, ``runs/hold-study-1.rst``). Cell area is
15,722.5 um2.

Measures
--------

Each measure was sized from the studies before it was built.

.. list-table::
   :header-rows: 1

   * - cause
     - measure
     - expected gain
     - taken
   * - macro clocked on every edge
     - a clock gate for each macro, enabled by its access
     - 20.8 mW (below)
     - yes
   * - ungated registers that hold most cycles (1,203 of 1,570 change Q on
       at most 1% of edges)
     - 15 clock gates on those groups
     - 1.2 to 1.7 mW
     - no
   * - hold repair to 15 ps beyond the 8 ps uncertainty, plus the repair's
       own padding
     - a margin derived from the timer's error, without padding, hold cells
       of the best delay per area
     - about 7,000 cells, 500 um2, 0.3 mW
     - yes
   * - macros clocked at their registers' leaf or later
     - macro clock taken higher in the tree
     - part of the 2,300 macro-input hold buffers
     - in part
   * - 3,300 buffers of timing-driven placement
     - none, they are needed
     -
     - no
   * - cells faster than their paths need
     - power recovery on paths with setup slack, last
     - about 200 um2, a few tenths of a mW
     - yes

The ungated-register gates were left out because the macro gates alone bring
the power well under the target, and each would add an enable to the RTL
that the locked testbench checks only through the ports.

Macro clock gates
-----------------

Each ``sram_256x64`` gets a gate (``u_macro_gate``, through the clock gate
wrapper) between its clock and the macro's ``clk`` pin. Its enable is
``request_enable``, the flop that drives ``ce_in``, so the macro sees an edge
exactly when it takes a request. A macro that is not clocked behaves as one
clocked with ``ce_in`` low: it keeps its words and its read data. The test
enable is ``scan_en``, as for the other gates, so the macros are clocked in
shift as in release 1.1. Two assertions check the rule outside shift:
``macro_clock_with_request`` fails when the macro is clocked without a
request, and ``macro_clock_at_request`` when a request gets no macro edge.

The gain is each macro's internal power at its measured clock rate, less
the share of its edges that carry an access:

.. list-table::
   :header-rows: 1

   * - macros
     - count
     - internal power each, mW
     - accesses / clock edges
     - gain, mW
   * - channel buffer 0
     - 4
     - 2.03
     - 0.066 / 0.754
     - 7.4
   * - channel buffer 1
     - 4
     - 2.54
     - 0.066 / 0.944
     - 9.5
   * - interleaver, direction 0
     - 2
     - 1.54
     - 0.215 / 0.572
     - 1.9
   * - interleaver, direction 1
     - 2
     - 1.50
     - 0.202 / 0.555
     - 1.9

That is 20.7 mW, and 0.13 mW more from the clock buffers that drove the
macro pins, less 0.02 mW for the twelve gates. ``power_mw`` counts the
specification's 36 mW for the macros beside the view's own figure, so it
falls from 89.1 to about 68 mW.

Hold margin
-----------

The repair brings each endpoint to its margin in the flow's own view, so an
endpoint passes sign-off when the margin is at least what the flow reads above
sign-off. On the release 1.0 layout the flow timer (both corners in one
session, its own extraction) read at most these amounts above sign-off (one
corner a session, sign-off's parasitics):

====================== =========== ===================
class                   worst, ps   99th percentile, ps
====================== =========== ===================
shift, same branch          +5.9         +1.8 to +3.1
shift, across branches      +1.5         +1.4 to +3.5
shift, from scan_in         +1.9
macro input                 +6.0         +2.9 to +5.5
functional                  +7.4         +2.5 to +3.4
====================== =========== ===================

With 1 ps for report rounding and the repair stopping short, the margin is
the worst case plus 1 ps, 8.4 ps for the functional class, rounded to
**9 ps**. The worst case is used rather than a percentile because the last
repair treats single endpoints. The registers of ``clk_in`` and ``clk_out``
read up to 15.9 ps more in the flow's constraints than in shift mode, where
``clk_scan`` reaches them through the divided muxes. The post-route hold ECO
therefore repairs once more in the scan mode's own constraints.

The router's repair pads every endpoint that meets a positive margin
narrowly (2,445 of the 2,843 buffers of one trial ECO went to ends already
above it). The margin is therefore put into the flow's hold uncertainty,
8 + 9 = 17 ps, and the repair's own margin is set just under 0, which ends
the padding. The sign-off modes keep the specification's 8 ps.

Hold is repaired from global route on. On placement wires, the repair after
the clock tree bought 3,681 buffers in one trial, and global route 1,360 more;
without it, global route alone needed 3,768. The platform's bar on cells of
fractional drive is lifted for the hold buffers HB1xp67 to HB4xp67, whose
delay per area is about twice that of a BUFx2 (HB4xp67: 28.6 ps at FF in
0.102 um2, BUFx2: 11.0 ps in 0.073 um2).

Macro clock arrival
-------------------

Before any hold buffer, the worst fakeram inputs missed hold by 15 to 35 ps
at FF. Clock-to-output and one gate (48 to 57 ps) about equal the view's
50 ps hold, so what fails is the 8 ps uncertainty and 7 to 29 ps of skew
between the macro's clock and its request flops' (``runs/hold-study-1.rst``).
Clocking the macros 26 to 34 ps earlier at FF would remove most of these
buffers. Setup leaves room for that: input setup had 656 ps or more at SS and
the read paths 581 ps or more.

Each macro's gate is placed beside its clock pin and hangs two levels above
the leaf net of the nearest of its registers, never above a clock gate that
the macro sits behind. The gate is an ICGx8DC, which drives the macro pin
(about 25 fF) in 28 ps at SS, against 72 ps for the wrapper's ICGx2. Taking
the clock at the top of the gated branch was tried: the branch's gate then
drives long wires to every macro and became 50 ps slower, which spread the
``clk_dec`` registers over 97 ps. The interleaver banks reach only the output
of their bank's gate. The macros are counted as sinks of ``clk_dec`` in the
skew and insertion check.

Placement buffers
-----------------

Timing-driven placement leaves 3,303 rebuffer cells (2,197 inverters and
1,106 buffers) with fan-outs of 24 on median and wires of 45 um. Every one
has at least 99 ps of setup slack, but taking the 1,106 buffers out of the
placed layout gave 17,094 slew and 73 capacitance violations and -849 ps of
setup, so they stay.

Power recovery
--------------

After hold is met on the routed layout, the hold ECO sizes down or moves to a
higher threshold the cells on paths with more setup slack than the margin.
The setup margin is 30 ps: the goal of 20 ps at SS, which leaves room for
later ECOs, and 10 ps for the routed layout, where the flow read setup
10 ps below sign-off in release 1.1 (160.5 against 170.7 ps).

Targets
-------

================================== ============= ===========
figure                              release 1.1    target
================================== ============= ===========
``power_mw``                              89.1     at most 84.0
``cell_area_um2``                     15,722.5     at most 15,100
hold buffers (growth count)            11,005     at most 4,000
setup slack at SS, each mode           +170.7 ps   at least +20 ps
hold, SS and FF, each mode             +13.1 ps    met with 8 ps
================================== ============= ===========

The clock targets (skew within and between domains at both corners,
insertion), the SLVT share, the static IR drop and the 16 equal, flushed
chains hold as before.

Cases to check
--------------

- A macro's first access after reset and after an idle stretch: the gate's
  enable is the registered request, so the edge that takes the request is
  the first one the macro sees.
- Both channel buffers busy, and reset in the middle of a decode.
- Scan shift: ``clk_scan`` reaches every flop and, through the gates' test
  enable, every macro.
- ``WINDOWS`` 1 and 3, where the macros' request logic differs.
- Hold at FF with the new margin, and the macro clock's new arrival against
  the read paths.
- IR drop, since the macros' current now comes in bursts.

Outcome
-------

The layout of release 1.2 met every target at its whole sign-off run
``signoff-7``: 67.97 mW, 14,934.9 um2, 3,410 hold buffers (``growth-3``),
setup +38.8 ps at SS and hold +10.2 ps at FF. The run record *Release 1.2*
gives the figures by class and the cases that were not run.
