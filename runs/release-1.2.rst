release-1.2: area and power recovery, the release run
=====================================================

Release 1.2 is commit aa2a3aa: release 1.1's function with a clock gate in
front of every macro, laid out anew from synthesis with the flow changes of
the recovery plan (*SCPPM decoder slice: area and power recovery plan*). We
cloned it into a clean checkout, linked an empty build folder as ``build``
and ran

::

   make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8

which synthesized the RTL, ran every layout stage to GDS with the hold ECO,
wrote the views, ran the whole sign-off with ``--release`` and the nine own
checks. It took 31.9 minutes. The final DEF is byte for byte the one of the
working build of the same commit.

The whole run with ``--record`` that renewed ``runs/signoff.csv`` is
``signoff-7``, on the layout of 101ff92 (SIGNOFF PASS, 28 passed). That
layout differs from the release's only in the ECO stage's power recovery,
which at aa2a3aa keeps the cells next to the output ports and leaves the hold
cells out. The release run's record check compares with it.

Results
-------

::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS scppm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   survivors: 18 passed, 0 failed
   FAIL  setup worst difference -2.26 ps (tolerance 2.0) at out_data[18], ss
   VIEWS FAIL at ss (2 failing)
   checks: 8 passed, 1 failed

Sign-off passed every check in release mode. Of the own checks, the views
read-back failed at SS: the Liberty view reads the setup slack of
``out_data[6]`` and ``out_data[18]`` 2.21 and 2.26 ps better than the flat
layout, against a tolerance of 2 ps (0.76 ps in release 1.1). Every
``out_data`` bit is 1.3 to 2.3 ps off in the same direction, and FF is
within 0.8 ps. Keeping the port cells out of power recovery took the worst
from 2.36 to 2.26 ps, so the rest lies in how the view models the
``clk_out`` path. It is an open miss. ``make signoff`` therefore exited 2.

``make handoff`` on the release checkout wrote release 1.2's database, DEF,
GDS, LEF, Liberty and SPEF at SS and FF, netlist, both modes' SDC, the four
standalone SDC files and the chain table, with every reference pin equal to
the one that sign-off used, and ``make check-handoff-sdc`` read them back
(``runs/excerpts/release-1.2-handoff.txt``).

Before and after
----------------

Release 1.1 is the ECO layout (``eco-2``, ``power-1``, ``growth-1``),
release 1.2 the release run's layout (``release-1.2``, ``power-2``,
``growth-4``).

====================================== ================ ================
figure                                  release 1.1      release 1.2
====================================== ================ ================
``power_mw`` (goal at most 84.0)        89.14            67.98
cells' power at TT, workload            53.14 mW         31.98 mW
``cell_area_um2`` (at most 15,100)      15,722.5         14,938.7
placed cells                            101,019          92,934
hold buffers (at most 4,000)            11,005           3,410
setup, ``func`` SS / FF                 +170.7 / +299.6  +38.6 / +310.0
setup, ``shift`` SS / FF                +4,449 / +4,568  +4,442 / +4,565
hold, ``func`` and ``shift``, SS / FF   +37.8 / +13.1    +28.2 / +10.3
static IR drop (limit 3%)               0.515%           0.442%
====================================== ================ ================

Hold buffers by stage, and in release 1.2 by the endpoint that they serve
(the release 1.1 stages from its repair logs):

================================ ============= =============
stage or endpoint                 release 1.1   release 1.2
================================ ============= =============
after the clock tree                     7,661            58
global route                               671         3,334
post-route hold ECO                      2,668            18
fixed-iteration ECO                          5
scan shift paths                                       2,481
macro inputs                                             678
functional                                               241
mixed                                                     10
================================ ============= =============

Release 1.1's buffers were not split by endpoint in this record. Timing-driven
placement keeps 3,188 rebuffer cells (3,303 in release 1.0), which the plan
leaves in place.

Power at TT on the workload, by class (``scripts/power_by_class.py``):

================================== ============= =============
class                               release 1.1   release 1.2
================================== ============= =============
macros                                 25.93 mW       5.27 mW
flops behind clock gates               13.93 mW      13.94 mW
ungated flops                           1.75 mW       1.74 mW
clock tree                              6.29 mW       6.39 mW
logic                                   3.64 mW       3.45 mW
repair buffers                          1.19 mW       1.02 mW
hold buffers                            0.36 mW       0.08 mW
clock gates                             0.02 mW       0.06 mW
================================== ============= =============

By unit in release 1.2: inner SISO 10.64 mW, flow cells (tree, repair and
hold buffers) 7.61, outer SISO 5.21, channel memory 4.06, interleaver 3.37,
egress 0.47, ingress 0.35, decode control 0.25. Each macro is now clocked on
exactly the edges on which it is accessed: 6.6 to 6.7% for the channel
buffers' macros and 20.2 to 21.5% for the interleaver banks.

Clock skew and insertion (``make check-skew``, the macros counted as
``clk_dec`` sinks in release 1.2 only), SS / FF, in ps:

=================================== ================ ================
figure                               release 1.1      release 1.2
=================================== ================ ================
skew ``clk_dec`` (limit 80)          38.4 / 26.9      61.6 / 37.9
skew ``clk_in``                      10.0 / 6.1       11.1 / 8.5
skew ``clk_out``                     2.6 / 1.6        2.4 / 2.5
``clk_dec`` with ``clk_in``          31.1 / 16.7      -9.5 / -7.6
``clk_dec`` with ``clk_out``         15.1 / -8.1      -19.7 / -8.6
insertion ``clk_dec`` (limit 350)    305.3 / 182.2    334.3 / 191.3
insertion ``clk_in`` (limit 420)     307.2 / 178.5    303.4 / 175.7
insertion ``clk_out`` (limit 420)    287.3 / 157.9    307.7 / 171.5
=================================== ================ ================

The ``clk_dec`` skew grew by the macros, which now count as sinks, and by
the channel buffers' request flops, whose branch is the latest. The SLVT
share is 0.0% (0.5%), the 16 chains hold 1,424 or 1,425 flops and flush on
the placed and final netlists, the four-state reset check passes, the
scan-mode bench passes, the survivor replay passes 18 of 18, the comparator
proofs 4 of 4 and the final netlist is proven equal to the RTL.

Trials
------

Each trial was judged on its routed layout, about three minutes each:

- Macro gates hung three tree levels above the leaf reached the top of the
  channel buffers' gated branch. That gate then drove long wires to the
  macro gates and became 50 ps slower, and the ``clk_dec`` registers spread
  over 97 ps. Two levels with an ICGx8DC gave 40 ps.
- A 9 ps repair margin, with the repair padding every end that met it
  narrowly, gave 5,227 hold buffers, 2,843 of them in the ECO for ends
  already within 1.3 ps of the margin. With the margin in the hold
  uncertainty instead, 5,041. Without hold repair on placement wires, 3,801.
- Power recovery with the stock step at global route stopped on a power
  report that takes one corner only. In the hold ECO it took cell area from
  15,141.7 to 14,946.8 um2 and setup from +166 to +32 ps in the flow's view.
- The outline computed from the changed netlist was 0.43 um narrower than
  release 1.1's, so the floorplan keeps release 1.1's outline.

Not run or not met
------------------

- ``make check-views`` fails at SS on two ``out_data`` bits (above).
- The flow's timer was not correlated with sign-off per endpoint on the new
  layout, for hold or for setup. Sign-off alone decides, and passes.
- Dynamic IR drop was not analysed; the static drop is 0.44%.
- The DRC coverage map of the release layout (``make drc-coverage``,
  ``doc/drc_windows_1.2.svg``) shows 84 of the 416 windows drawn by the
  release run, and none of the 12 channel mouths, so the map's own check
  fails.
- ``WINDOWS`` 1 and 3 are simulated (``windows-2``, 24 of 24) but not laid
  out.
- Macro inputs keep 678 hold buffers. An earlier macro clock would take more
  of them, at the cost of the long wires of the first trial.
