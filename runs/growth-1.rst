growth-1: cell growth from synthesis to the routed block
=========================================================

The signed-off layout of ``eco-1`` has 104,306 placed cells against 84,459
in the synthesized netlist, a growth of 19,847. We counted every added and
removed cell by class and by the stage in which it first stands, and looked
at which of the classes a change of the design or the flow could avoid. No
flow or layout file was changed.

Count
-----

``scripts/cell_growth.py`` reads the synthesized netlist, the DEF of each
stage and the final DEF with its connections. A cell whose name the netlist
has is counted as synthesized, whatever its master became. Every other cell
takes the first stage from which it stands in every later one, and its class
from its name and master:

- ``clkbuf_*`` are the tree builder's, with the domain of the clock mux
  above them. The flow's own clock scripts add the macro clock buffers, the
  divider delay buffers, the clk_scan delay buffers at the divided muxes and
  the buffers that take the divider's data loads.
- ``hold*`` are hold buffers. Those first seen in ``5_route`` are the ECO's.
  The endpoint that one serves is the nearest one behind it, counting a
  logic level for every gate but buffers and inverters, so that a buffer
  ahead of the inverter on a flop's QN is read at the pins behind that
  inverter. Kinds are scan shift (SI of a flop or D of a lock-up latch),
  macro inputs, functional (flop D, clock gate enable), scan enable (SE) and
  outputs. A buffer whose nearest endpoints are of two kinds is counted as
  mixed.
- ``rebuffer*``, ``load_slew*`` and ``remap*`` are timing repair, marked
  "on scan_en" where only buffers and inverters lie between them and that
  port.

The 5_3_fillcell database, which the ECO started from, has no DEF, so the
router writes one. The script fails when the classes do not add up to the
growth or when its counts differ from sign-off's ``placed_cells`` and
``synth_cells``. It was seen to fail on a copy of sign-off's report with
``placed_cells`` one less, and on a chain list with two flops swapped.

::

   make report-growth CHECKS_DIR=SCRATCH/checks

The target then loads the layout at FF before the ECO (5_3_fillcell with
``5_4_eco_before.spef``) and after it (final DEF and ``6_final.spef``) in
shift mode, and reads hold slack, clock arrivals and the delay ahead of
every SI pin (``scripts/cell_growth.tcl``). The shift mode used is
``constraints/shift.sdc`` as it stood at the time of the run, with scan_en
left free. The signed-off copy in ``build/flow/views``, which holds scan_en
at 1, gave the timer no arrival at some SI pins, and that session failed.

Growth by class
---------------

=========================================================== ======== =========
class                                                          cells  area um2
=========================================================== ======== =========
clock tree, tree builder, clk_dec                                912     199.8
clock tree, tree builder, clk_in                                  17       3.8
clock tree, tree builder, clk_out                                 12       1.7
clock tree, macro clock buffers                                   12       2.8
clock tree, clk_scan delay at the divided muxes                   12       1.2
clock tree, divider clock delay                                    2       0.2
clock tree, divider data isolation                                 4       0.4
scan lock-up latches                                               2       0.4
scan enable tree (``flow/scan_enable.tcl``)                     1158     115.1
ties, floorplan (2_1)                                            307      13.4
ties, placement repair (3_4)                                       4       0.2
port buffers, placement (3_3)                                    107       8.5
repair in timing-driven placement, rebuffer (3_3)               2760     217.1
placement repair, load_slew (3_4)                                 10       1.1
placement repair, load_slew on scan_en (3_4)                       1       0.1
setup repair after the tree, rebuffer (4_cts)                    258      19.2
setup repair after the tree, rebuffer on scan_en (4_cts)         354      29.8
setup repair after the tree, remap (4_cts)                       115      11.8
hold, flow 4_cts, scan shift                                    8007     637.2
hold, flow 4_cts, macro inputs                                  1550     136.6
hold, flow 4_cts, functional                                     278      21.3
hold, flow 4_cts, mixed macro and scan shift                     556      51.1
hold, flow 4_cts, mixed functional and scan shift                 23       1.8
hold, flow 4_cts, scan enable                                      3       0.2
hold, flow 4_cts, outputs                                          1       0.1
hold, flow 5_1_grt, scan shift                                   908      68.8
hold, flow 5_1_grt, macro inputs                                 135      10.7
hold, flow 5_1_grt, functional                                    84       6.7
hold, flow 5_1_grt, mixed macro and scan shift                     5       0.4
hold, flow 5_1_grt, mixed functional and scan shift                1       0.1
hold, flow 5_1_grt, scan enable                                    3       0.2
hold, flow 5_1_grt, outputs                                        2       0.2
hold, ECO, scan shift                                           2452     143.1
hold, ECO, macro inputs                                           80       4.7
hold, ECO, functional                                            140       8.2
synthesized cells removed, floorplan (2_1, ties)                  -4      -0.2
synthesized cells removed, scan stitch (3_1, buffers)            -16      -1.2
synthesized cells removed, timing-driven placement (3_3)        -243     -12.0
synthesized cells removed, placement repair (3_4)                 -2      -0.1
synthesized cells removed, repair after the tree (4_cts)        -163     -14.5
unclassified                                                       0       0.0
total growth                                                   19847    1690.0
=========================================================== ======== =========

The hold buffers add up to 14,228, exactly the 10,418, 1,138 and 2,672 of
the three repair logs. The tree builder's 912 clk_dec buffers match
``CTS-0018``. Of the synthesized cells that remain, 22,788 became scan flops
and 2,451 others changed size or threshold.

Sign-off's ``placed_cells`` leaves out fill, decap, tap and macro cells, and
so does its cell area (16,012.8 um2 here and in ``signoff-5``):

================================== ======== =========
not counted                           cells  area um2
================================== ======== =========
decap                                 61265   11891.2
filler                                51092    1064.1
tap and end cap                        4860     141.7
macros                                   12
================================== ======== =========

By stage, the placed count grows as follows (resized counts cells with the
same name and another master, the swap to scan flops left out):

====================== ======== ======= ======== ========
stage                    placed   added  removed  resized
====================== ======== ======= ======== ========
synthesis                 84459
2_1_floorplan             84780     325        4        0
3_1_place_gp_skip_io      84750       2       32        0
3_3_place_gp              89038    4531      243     2464
3_4_place_resized         89049      15        4       10
4_cts                    100496   12116      669     2776
5_1_grt                  101634    1138        0     1932
5_3_fillcell             101634       0        0        0
5_route (ECO)            104306    2672        0      449
6_final                  104306       0        0        0
====================== ======== ======= ======== ========

Scan shift paths across clock branches
--------------------------------------

Each SI pin was paired with the flop that launches into it (through the
lock-up latch where there is one), and each flop with the clock gate and
clock mux found by walking up from its CLK pin. The stitch orders flops by
clock mux and then by x, so flops behind different gates of one mux follow
each other wherever their columns meet. Ten gates and the ungated clk_dec
flops give 11 branches under clk_dec, and the clk_in and clk_out trees one
each.

========================== ======= ========== =========== ============
SI path                      paths  hold bufs  per path    ECO's bufs
========================== ======= ========== =========== ============
same branch                  20102       7390        0.37         2355
gated to another gate         2184       3762        1.72           80
gated to ungated               242        330        1.36            6
ungated to gated               242        379        1.57           10
clk_in to clk_dec (latch)        1          6        6.00            0
clk_dec to clk_out (latch)       1          0        0.00            0
from scan_in                    16         85        5.31            1
========================== ======= ========== =========== ============

At FF in shift mode, before and after the ECO:

====================== ============ =========== =========== ========= ==========
SI path                worst before below 15 ps worst after mean skew bare slack
====================== ============ =========== =========== ========= ==========
same branch                +13.6 ps         137    +15.5 ps    0.5 ps   +17.3 ps
gated to another gate       +8.5 ps          24    +18.1 ps    3.0 ps    +1.8 ps
gated to ungated           +13.4 ps           1    +18.1 ps    5.0 ps    +8.8 ps
ungated to gated           +14.5 ps           3    +18.2 ps    4.8 ps    +1.4 ps
====================== ============ =========== =========== ========= ==========

Mean skew is the mean of its absolute value. Bare slack is the slack less the whole delay from the launching pin to SI,
an estimate of the slack with the pins joined directly. Nominal skew between
branches is small. What the cross-branch paths lose is the common path
credit: their clock paths part above the gates, at the clk_dec leaf that
drives them, so the 5% early and late derates apply to some 100 ps of
separate tree. Two paths from the final layout show it:

::

   same gate, same leaf (metric_entry[13][3] to [23][3]):
                -25.1  160.6   clock reconvergence pessimism
                         18.6   slack (MET)      no hold buffer
   window 0 gate to window 1 gate (metric_entry[25][10] to [11][3]):
                 -8.3  177.7   clock reconvergence pessimism
                         21.4   slack (MET)      hold10997, hold10998

Judgement
---------

- **Cross-branch shift paths.** The 2,668 SI paths between branches carry
  4,471 hold buffers, 1.68 a path against 0.37 on the same branch. Ordered
  by mux, then gate, then position, the chains would cross a branch about
  ten times instead of 2,668. At the same-branch rate those paths would need
  about 1,000 buffers, so re-ordering would save about 3,470 cells (17% of
  the growth, 24% of the hold buffers, 3.3% of placed cells) and about
  260 um2 (1.6% of cell area). Nearly all of the saving is in the flow's
  repair. The ECO put 2,355 of its 2,672 buffers on same-branch paths, so
  it would hardly change.
- **Clock domains.** Only two shift paths change domain, each through its
  lock-up latch, with 6 and 0 hold buffers. Nothing is to be gained there.
- **scan_en.** The flow constraints time scan_en against clk_dec with a
  500 ps input budget, so that it gets a buffer tree. Setup repair then
  added 355 cells (30 um2) inside that tree, although scan_en is constant in
  functional use and shifts on a 10 ns clock. A budget nearer the shift
  mode's would save most of them. The 1,158 cells of the tree itself are
  needed for its 22,798 sinks.
- **Macro inputs.** 1,765 hold buffers serve fakeram inputs alone and 561
  more serve a macro and a shift path. Their cause was not studied here.

Fix
---

The cost of a new layout was small against the rest of the closure work,
which reruns the whole sign-off anyway, so we made both changes:

- ``flow/scan_stitch.tcl`` orders each clock tree's flops by clock-gate
  branch (branches west to east by their mean x), then by x, before cutting
  the chains, and keeps each branch's flops together inside a chain.
- ``constraints/flow.sdc`` gives scan_en no input delay against clk_dec, so
  its tree is built for load and hold only. Sign-off's scan mode still
  times it with its 3.0 ns budget on clk_scan.

The flow was rebuilt from placement (commit 029c449, sign-off run
``layout-2`` on the new database, ``make report-growth`` on it):

======================================== ============== ==============
figure                                    before (eco-1)  after
======================================== ============== ==============
SI paths between clock branches                   2,668             10
hold buffers, flow at the tree stage             10,418          7,661
hold buffers, flow at global route                1,138            671
hold buffers, ECO                                 2,672          2,668
setup repair after the tree                         727            389
  of which on scan_en                               354              4
scan enable tree                                  1,158          1,268
placed cells (sign-off)                         104,306        101,000
cell area (sign-off)                       16,012.8 um2   15,719.8 um2
SLVT share                                         1.8%           0.5%
growth from synthesis                           +19,847        +16,541
hold, FF, worst SI path before the ECO           +8.5 ps       +12.8 ps
hold, FF, worst SI path after the ECO           +15.5 ps       +15.2 ps
hold, worst of both modes (sign-off)            +14.8 ps       +13.1 ps
setup, SS (sign-off)                            +61.1 ps      +170.7 ps
======================================== ============== ==============

The worst hold after the fix is no longer a shift path but a macro data
pin (``u_channel_memory.g_buffer[1].g_macro[0]`` ``wd_in[30]``, +13.1 ps
at FF), where the ECO's 15 ps margin in the router's own timer reads 2 ps
more than sign-off. Setup gained 110 ps because timing-driven placement
and repair no longer work around the cross-branch hold buffers, and the
router no longer carries them. The ECO still adds about 2,500 buffers on
same-branch shift paths, which its 15 ps margin asks for.

Not checked
-----------

- The saving assumes that re-ordered paths need hold buffers at the
  same-branch rate. Chains grouped by gate may have shorter or longer SI
  wires than now, which was not estimated.
- Bare slack takes the whole delay ahead of SI off the slack, wire
  included, so it is slightly low.
- The shift-mode figures come from OpenROAD with the scan mode's
  constraints, not from sign-off. The first copy of that mode, which held
  scan_en at 1, gave the timer no arrival at some SI pins; the scan mode
  now leaves scan_en free.
- The cause of the hold buffers at the macro inputs, and of the 2,760
  buffers that timing-driven placement kept, was not studied.
