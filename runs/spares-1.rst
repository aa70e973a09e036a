spares-1: the spare bases of both grades
========================================

Both grades were rebuilt from release 1.3's RTL, outline, pins, macros and
grid with spare islands for metal-only fixes (specification, Spare cells and
metal-only fixes). The islands are placed fixed after timing-driven global
placement (``flow/spares.tcl``, sourced from ``flow/post_global_place.tcl``),
so each grade's islands follow its own placement. Three bases were built
before the one that was signed off, and each was judged at global route or
by a whole sign-off run.

Bases
-----

.. list-table::
   :header-rows: 1

   * - base
     - change
     - 1.0 GHz
     - 1.25 GHz
   * - first
     - islands, grid islands dropped in the channels, uniform 17 ps hold
       target
     - 88 islands, 2,532 cells; sign-off ``base1``: 28 passed, cell area
       15,217 um2 fails the 15,100 um2 goal; 3,680 hold buffers
     - 93 islands, 2,682 cells; 4,171 hold buffers, over 4,000; sign-off
       ``base1``: setup +27.0 ps, hold +8.2 ps
   * - second
     - grid islands kept in the channels; hold targets by class (``make
       margin`` on the first bases)
     - 100 islands, 2,892 cells; 2,600 hold buffers; sign-off
       ``signoff-10``: cell area 15,399 um2 fails the new 15,393.9 um2 goal
     - 105 islands, 3,042 cells; 3,459 hold buffers at global route, 3,487
       at the end
   * - third
     - power recovery aims 1 ps above the repair margin
     - logic 14,902.7 um2, 13 SLVT cells; ``signoff-11``
     - unchanged (its recovery is still taken back); ``signoff-12``

The first base's spares cost no function check: sign-off's structure,
equivalence, crossings, constrained and clock checks passed with the spare
flops' clocks tied low, and the floorplan check failed only its chain item
(22,792 of 22,968 scan flops chained) until unused spare flops were left out
of it by name.

Hold buffers
------------

On its first spare base the 1.25 GHz grade needed 4,171 hold buffers
(2,976 on shift paths, 1,028 at macro inputs), 171 over its limit, against
3,969 in release 1.3. The repair aimed everywhere at 17 ps, sign-off's 8 ps
and a 9 ps margin from release 1.0. We measured the flow's timer against
sign-off's own endpoint lists on both first bases (``make margin``, one
session a mode and corner on sign-off's extraction, which matched sign-off's
lists to 0.01 ps)::

   1.0 GHz, flow constraints as built and the shift-mode repair
   class                        ends   worst   near worst near  margin
   shift, same branch          45504     4.3  43398        3.5     5.3
   macro input                  1776     5.6   1086        5.6     6.6
   functional                  45030     5.2   4666        3.5     6.2
   1.25 GHz
   shift, same branch          45486     6.3  42852        3.8     7.3
   macro input                  1776     5.1    732        5.1     6.1
   functional                  45058     5.9   4638        3.1     6.9
   scan enable                  1990     5.0      0       none     6.0

The repair's target is now 8 ps plus the worst difference of the capturing
cell's classes plus 2 ps, rounded up to 0.5 ps, set on the clocks for the
registers and on the macros' clock pins (``flow/hold_targets.tcl``). A
session on the first 1.0 GHz base showed that a hold uncertainty on a
macro's clock pin replaces the clock's for that pin (17 to 30 ps moved the
required time by 13 ps). The chain order stayed as stitched.

.. list-table:: Hold buffers by stage and endpoint
   :header-rows: 1

   * - stage and endpoint
     - 1.0 GHz, first
     - 1.0 GHz, final
     - 1.25 GHz, first
     - 1.25 GHz, final
   * - after the tree
     - 49
     - 29
     - 74
     - 81
   * - global route
     - 3,623
     - 2,566
     - 4,066
     - 3,378
   * - hold ECO
     - 8
     - 5
     - 31
     - 28
   * - shift paths
     - 2,663
     - 1,545
     - 2,976
     - 2,493
   * - macro inputs
     - 791
     - 717
     - 1,028
     - 862
   * - functional
     - 224
     - 326
     - 166
     - 129
   * - total (at most 4,000)
     - 3,680
     - 2,600
     - 4,171
     - 3,487

A trial of the 1.25 GHz grade at 15.5 ps for its registers, below what its
measurement supports, read 2,867 at global route; the grade keeps 16.5 ps.

Cell area
---------

The second 1.0 GHz base had 15,105.6 um2 of logic, 145.9 um2 more than the
first. The setup repair after the tree had started 4 ps under its 30 ps
margin and resized 4,368 cells (723 to SLVT), reaching +144.8 ps, and the
power recovery of the hold ECO, which should take that back, was itself
taken back::

   3f |  0 | 8344 | 0 | 0 | 0 | -0.8% | 29.952 | -0.0 | 1 | ...class_total[2][0][0][10]$_DFF_P_/D
   [INFO RSZ-9930] The repair is taken back (WNS 29.952, TNS -0.0, area -1.3%): it saved no area, or it cost slack.

One endpoint 0.05 ps under the margin undid 8,344 resizes. The recovery now
aims 1 ps above the repair margin (31 ps), ends at +32.5 ps and keeps its
8,417 resizes, which leaves 14,902.7 um2 of logic and 13 SLVT cells (a
trial in a copy of the second base first, then both grades rebuilt from the
ECO). The 1.25 GHz grade's recovery still ends 2 ps under its aim (WNS
28.97 ps, 11 endpoints) and is taken back, so that grade keeps its repaired
sizes and 3,063 SLVT cells (3.1%).

Not checked
-----------

- The hold targets rest on one layout per grade, the first spare base. The
  final bases were not measured again; their sign-off hold is the check.
- The 1.25 GHz grade's power recovery is not in effect.
