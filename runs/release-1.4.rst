release-1.4: spare bases of both grades, the release run
========================================================

Release 1.4 is commit ddaaa4f: release 1.3's RTL in both grades on new
layouts with spare islands (*SCPPM decoder slice: specification*, Spare
cells and metal-only fixes, and ``runs/spares-1.rst`` for how the bases
came about). We cloned it into a clean checkout, linked an empty build
folder as ``build`` and ran

::

   make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8

which, for each grade in turn, synthesized the RTL, ran every layout stage
to GDS with the spare islands and the hold ECO, wrote the views, ran the
whole sign-off with ``--release`` and the nine own checks.

The whole runs with ``--record`` that renewed ``runs/signoff.csv`` are
``signoff-11`` (1.0 GHz) and ``signoff-12`` (1.25 GHz), on the layouts of
4a59bdd, whose code builds the same layouts as ddaaa4f.

Results
-------

The release run on ddaaa4f passed both grades
(``runs/excerpts/release-1.4-signoff.txt``,
``runs/excerpts/release-1.4-own-checks.txt``)::

   == signoff, grade 1g0
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS scppm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 9 passed, 0 failed
   == signoff, grade 1g25
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS scppm_slice_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 9 passed, 0 failed

It took 96.7 minutes (5,804 s) and exited 0. Its final DEFs are byte for byte those of the
working build and of ``signoff-11`` and ``signoff-12``: cfa810f3... for
the 1.0 GHz grade and dfc30b33... for the 1.25 GHz grade. During the run a
rehearsal sign-off ran beside it in the working build, and the kernel ended
that run for lack of memory (the release run's processes were left alone);
the rehearsal was run again afterwards (``runs/rehearsal-1.rst``).

CI from a fresh clone of ddaaa4f with an empty environment ran both grades
through placement, the floorplan check, placed equivalence and the early
run, and the 1.25 GHz bench: pass in 1,302 s (21 min 42 s), with the
release run and a rehearsal sign-off loading the machine at the same time.
On bfc05bb, with the records and the rehearsal's settings, it passed in
1,070 s (17 min 50 s) on an idle machine.

``make handoff`` on the release checkout, brought to 05c92a5 (which adds the
spare lists to the manifest and changes no layout), wrote each grade's
database, DEF, GDS, LEF, Liberty and SPEF at SS and FF, netlist, both modes'
SDC, the four standalone SDC files, the chain table and the spare lists
(``spares.tsv``, ``spare_leaves.tsv``), with both modes' SDC equal to those
that the release run's sign-off read. ``make check-handoff-sdc`` read the
standalone SDC back for each grade: 56 of 56 slack figures equal within
0.01 ps (``runs/excerpts/release-1.4-handoff.txt``).

Grades side by side
-------------------

Release 1.4's figures are from ``signoff-11`` and ``signoff-12`` with their
own checks (``runs/excerpts/own-checks-7.txt``, ``own-checks-8.txt``),
growth reports (``growth-6-1g0.txt``, ``growth-6-1g25.txt``) and power by
class (``power-4-1g0.txt``, ``power-4-1g25.txt``). Release 1.3's are from
``runs/release-1.3.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz, 1.4
     - 1.0 GHz, 1.3
     - 1.25 GHz, 1.4
     - 1.25 GHz, 1.3
   * - cells after synthesis
     - 84,014
     - 84,014
     - 85,854
     - 85,854
   * - placed cells, logic and spares
     - 95,338
     - 92,934
     - 98,242
     - 95,888
   * - spare islands (grid, channel) and cells
     - 100 (94, 6), 2,892
     - none
     - 105 (99, 6), 3,042
     - none
   * - cell area, logic / spares
     - 14,902.7 / 293.8 um2
     - 14,938.7 um2
     - 15,384.2 / 309.0 um2
     - 15,432.7 um2
   * - SLVT share of cells
     - 0.0% (13 cells)
     - 0.0%
     - 3.1%
     - 2.9%
   * - hold buffers (at most 4,000)
     - 2,600
     - 3,410
     - 3,487
     - 3,969
   * - setup, func SS / TT / FF, ps
     - +46.9 / +233.2 / +299.6
     - +38.6 / +247.5 / +310.0
     - +44.0 / +106.5 / +138.3
     - +49.0 / +109.0 / +141.3
   * - setup, shift SS / FF
     - +4,436 / +4,560 ps
     - +4,442 / +4,565 ps
     - +4,455 / +4,573 ps
     - +4,452 / +4,567 ps
   * - hold, both modes SS / FF, ps
     - +27.9 / +8.0
     - +28.2 / +10.3
     - +25.1 / +7.8
     - +17.4 / +10.1
   * - power_mw, workload at TT
     - 68.12 mW
     - 67.98 mW
     - 84.88 mW
     - 85.05 mW
   * - leakage at TT, all cells / spares
     - 1.66 / 0.003 mW
     - 1.66 mW
     - 1.69 / 0.003 mW
     - 1.68 mW
   * - static IR drop
     - 0.378%
     - 0.442%
     - 0.579%
     - 0.431%

Cells by unit (``scripts/cells_by_unit.py`` on the final netlists; the
spares are top-level cells, which also hold the tree, repair and hold
buffers):

======================== ============== ============= =============== ==============
unit                     cells, 1.0 GHz SLVT, 1.0 GHz cells, 1.25 GHz SLVT, 1.25 GHz
======================== ============== ============= =============== ==============
``u_inner_siso``         53,060         0.0%          54,388          2.7%
``u_outer_siso``         19,042         0.0%          19,529          3.4%
``u_channel_memory``     4,772          0.0%          5,047           0.7%
``u_interleaver``        2,144          0.0%          2,155           0.2%
``u_egress``             1,597          0.0%          1,581           10.9%
``u_ingress``            1,643          0.0%          1,628           0.4%
``u_decode_control``     596            0.0%          598             2.0%
``u_clock_reset``        20             0.0%          20              10.0%
top level (flow, spares) 12,476         0.0%          13,308          5.0%
total                    95,350         0.0%          98,254          3.1%
======================== ============== ============= =============== ==============

Power at TT on the workload by class (``scripts/power_by_class.py``; the
macros' 3 and 3.75 mW of the specification come on top in ``power_mw``):

================================== ============= =============
class                               1.0 GHz       1.25 GHz
================================== ============= =============
macros                                  5.27 mW       6.20 mW
flops behind clock gates               13.94 mW      17.46 mW
ungated flops                           1.74 mW       2.18 mW
clock tree                              6.53 mW       7.50 mW
logic                                   3.43 mW       4.83 mW
repair buffers                          1.05 mW       1.51 mW
hold buffers                            0.06 mW       0.09 mW
spares                                  0.003 mW      0.003 mW
================================== ============= =============

Clock skew and insertion (``make check-skew``, macros counted as ``clk_dec``
sinks), SS / FF, in ps:

=================================== ================ ================
figure                               1.0 GHz          1.25 GHz
=================================== ================ ================
skew ``clk_dec`` (limit 80)          60.4 / 37.5      42.2 / 27.3
skew ``clk_in``                      8.4 / 6.1        11.5 / 8.5
skew ``clk_out``                     1.4 / 1.4        0.9 / 1.0
``clk_dec`` with ``clk_in``          -6.3 / -5.6      39.7 / -21.6
``clk_dec`` with ``clk_out``         -17.9 / -7.1     -8.2 / -10.1
insertion ``clk_dec`` (limit 350)    334.0 / 191.1    336.4 / 201.5
insertion ``clk_in`` (limit 420)     301.3 / 171.9    346.2 / 199.4
insertion ``clk_out`` (limit 420)    303.5 / 169.3    310.3 / 172.9
=================================== ================ ================

Hold buffers by stage and endpoint (``make report-growth``):

================================ ============= =============
stage and endpoint                1.0 GHz       1.25 GHz
================================ ============= =============
after the clock tree             29            81
global route                     2,566         3,378
post-route hold ECO              5             28
scan shift paths                 1,545         2,493
macro inputs                     717           862
functional                       326           129
mixed and output                 12            3
================================ ============= =============

The hold targets by class (``flow/hold_targets.tcl``) took 810 buffers out
of the 1.0 GHz grade and 482 out of the 1.25 GHz grade against release 1.3,
mostly on shift paths, and cost about 2 ps of hold at FF in each.

Not run or not met
------------------

- DRC: each whole run draws 84 of the 416 windows; no window map was made
  for the spare bases.
- The hold targets were measured on the first spare bases only.
- The 1.25 GHz grade's power recovery is taken back by the router.
- Dynamic IR drop was not analysed.
- ``WINDOWS`` 1 and 3 are simulated but laid out in neither grade.
