release-1.3: two speed grades, the release run
===============================================

Release 1.3 is commit 1243353: release 1.2's RTL in two grades from one
trunk, the 1.0 GHz grade (``GRADE=1g0``) and the 1.25 GHz grade
(``GRADE=1g25``, *SCPPM decoder slice: specification*, Speed grade at 1.25
GHz). We cloned it into a clean checkout, linked an empty build folder as
``build`` and ran

::

   make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8

which, for each grade in turn, synthesized the RTL, ran every layout stage
to GDS with the hold ECO, wrote the views, ran the whole sign-off with
``--release`` and the nine own checks. It took 86.5 minutes (5,191 s) and
exited 0.

The whole runs with ``--record`` that renewed ``runs/signoff.csv`` are
``signoff-8`` (1.25 GHz, layout of a4fac75) and ``signoff-9`` (1.0 GHz,
release 1.2's layout). The release commit still held ``signoff-7``'s row for
the 1.0 GHz grade, which was renewed by ``signoff-9`` in a later commit, so
the release run's record check of that grade compares with ``signoff-7``,
whose layout differs only in power recovery at the output ports.

Results
-------

The first release run, on 0d6e44d, signed off the 1.0 GHz grade (``SIGNOFF
PASS``, 29 passed, goals 7 of 7, record 15 of 15; own checks 9 of 9) and
rebuilt its final DEF byte for byte as release 1.2's. It then ran the 1.25
GHz grade's make in the 1.0 GHz grade's build folder, because the looping
make exported its ``BUILD`` and the grade's make only set ``BUILD`` where
none was given. Sign-off found no 1.25 GHz layout and failed (``SIGNOFF
FAIL``, 25 checks not run). Each grade's make now sets its own folder
(1243353), and CI from a fresh clone of 1243353 with an empty environment
ran both grades through placement, equivalence and the early run and passed
in 17 min 7 s.

The second release run, on 1243353, passed both grades
(``runs/excerpts/release-1.3-signoff.txt``,
``runs/excerpts/release-1.3-own-checks.txt``)::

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

Its final DEFs are byte for byte those of the working build: 362e4da6...
for the 1.0 GHz grade, which is release 1.2's, and 87bfd2d9... for the 1.25
GHz grade, the layout that ``signoff-8`` recorded.

``make handoff GRADE=1g0`` on the release checkout wrote the 1.0 GHz
grade's database, DEF, GDS, LEF, Liberty and SPEF at SS and FF, netlist,
both modes' SDC, the four standalone SDC files and the chain table, with
both modes' SDC equal to those that sign-off read, and ``make
check-handoff-sdc GRADE=1g0`` read the standalone SDC back: 56 of 56 slack
figures equal within 0.01 ps.``make handoff GRADE=1g25`` wrote the same set for the 1.25
GHz grade into ``build/1g25/handoff``, with ``func_1g25.sdc`` and
``shift.sdc`` equal to those that sign-off read, and ``make
check-handoff-sdc GRADE=1g25`` read its standalone SDC back: 56 of 56 slack
figures equal within 0.01 ps (``runs/excerpts/release-1.3-handoff.txt``).

Layouts
-------

The 1.0 GHz grade's final DEF and netlist are release 1.2's byte for byte
(sha256 362e4da6... and bb3089a3...) in the working build of every commit
since the grades came in and in the first release run. The 1.25 GHz
grade's layout of the working build is that of a4fac75, which
``signoff-8`` recorded.

Grades side by side
-------------------

The 1.0 GHz grade is release 1.2's layout (``signoff-9``, ``power-2``,
``growth-4``), the 1.25 GHz grade the release run's layout (``signoff-8``,
``make report-growth GRADE=1g25``, ``scripts/power_by_class.py``).

====================================== ============================ ============================
figure                                 1.0 GHz grade                1.25 GHz grade
====================================== ============================ ============================
``clk_dec`` period                     1.0 ns                       0.8 ns
cells after synthesis                  84,014                       85,854
placed cells                           92,934                       95,888
SLVT share of cells                    0.0%                         2.9%
cell area                              14,938.7 um2                 15,432.7 um2
hold buffers (at most 4,000)           3,410                        3,969
setup, ``func`` SS / TT / FF           +38.6 / +247.5 / +310.0 ps   +49.0 / +109.0 / +141.3 ps
setup, ``shift`` SS / FF               +4,442 / +4,565 ps           +4,452 / +4,567 ps
hold, ``func`` SS / FF                 +28.2 / +10.3 ps             +17.4 / +10.1 ps
hold, ``shift`` SS / FF                +28.2 / +10.3 ps             +28.5 / +10.1 ps
``power_mw``, workload at TT           67.98 mW                     85.05 mW
cells' power at TT, workload           31.98 mW                     40.05 mW
leakage at TT                          1.66 mW                      1.68 mW
static IR drop                         0.442%                       0.431%
====================================== ============================ ============================

Cells by unit and threshold (``scripts/cells_by_unit.py`` on the final
netlists):

======================== =============== =============== ================ ===============
unit                     cells, 1.0 GHz  SLVT, 1.0 GHz   cells, 1.25 GHz  SLVT, 1.25 GHz
======================== =============== =============== ================ ===============
``u_inner_siso``         53,063          0.0%            54,349           2.4%
``u_outer_siso``         19,029          0.0%            19,497           3.5%
``u_channel_memory``     4,773           0.0%            5,047            0.6%
``u_interleaver``        2,143           0.0%            2,154            0.3%
``u_egress``             1,597           0.0%            1,581            9.7%
``u_ingress``            1,643           0.0%            1,624            0.1%
``u_decode_control``     597             0.0%            598              2.2%
``u_clock_reset``        20              0.0%            20               10.0%
top level (flow cells)   10,081          0.0%            11,030           5.5%
total                    92,946          0.0%            95,900           2.9%
======================== =============== =============== ================ ===============

The totals count the 12 macros, which the placed counts leave out.

Power at TT on the workload by class (``scripts/power_by_class.py``; the
macros' 3 and 3.75 mW of the specification come on top in ``power_mw``):

================================== ============= =============
class                               1.0 GHz       1.25 GHz
================================== ============= =============
macros                                  5.27 mW       6.20 mW
flops behind clock gates               13.94 mW      17.41 mW
ungated flops                           1.74 mW       2.18 mW
clock tree                              6.39 mW       7.71 mW
logic                                   3.45 mW       4.80 mW
repair buffers                          1.02 mW       1.56 mW
hold buffers                            0.08 mW       0.10 mW
clock gates                             0.06 mW       0.07 mW
================================== ============= =============

By unit in the 1.25 GHz grade: inner SISO 13.53 mW, flow cells (tree,
repair and hold buffers) 9.53, outer SISO 6.76, channel memory 4.79,
interleaver 4.05, egress 0.59, ingress 0.45, decode control 0.31. Every
class grows by about the clock ratio of 1.25. Logic grows by 1.39 and
repair buffers by 1.53, since synthesis at 0.8 ns built faster cones and
repair added 3,761 rebuffer cells. The SLVT share costs little leakage:
1.68 mW at TT against 1.66 mW in the 1.0 GHz grade.

Clock skew and insertion (``make check-skew``, macros counted as ``clk_dec``
sinks), SS / FF, in ps:

=================================== ================ ================
figure                               1.0 GHz          1.25 GHz
=================================== ================ ================
skew ``clk_dec`` (limit 80)          61.6 / 37.9      40.4 / 25.6
skew ``clk_in``                      11.1 / 8.5       5.1 / 3.6
skew ``clk_out``                     2.4 / 2.5        0.7 / 1.0
``clk_dec`` with ``clk_in``          -9.5 / -7.6      -43.9 / -20.2
``clk_dec`` with ``clk_out``         -19.7 / -8.6     25.1 / -4.9
insertion ``clk_dec`` (limit 350)    334.3 / 191.3    324.4 / 193.4
insertion ``clk_in`` (limit 420)     303.4 / 175.7    334.3 / 190.3
insertion ``clk_out`` (limit 420)    307.7 / 171.5    311.0 / 173.1
=================================== ================ ================

The 1.25 GHz grade's ``clk_dec`` skew is lower, because its macro gates no
longer hang on a branch's clock gate output (``runs/grade-1.rst``).

Hold buffers by stage and endpoint (``make report-growth``):

================================ ============= =============
stage and endpoint                1.0 GHz       1.25 GHz
================================ ============= =============
after the clock tree             58            44
global route                     3,334         3,883
post-route hold ECO              18            42
scan shift paths                 2,481         2,960
macro inputs                     678           907
functional                       241           102
mixed                            10
================================ ============= =============

Not run or not met
------------------

- DRC: each grade's release run draws 84 of the 416 windows. For the 1.25
  GHz grade a second draw (``drc-s21``, seed 21) brought it to 139, still
  with none of the 12 channel mouths (``doc/drc_windows_1g25.svg``), so the
  map's own check fails for both grades.
- The lower margins that ``runs/margin-1.rst`` supports (16 ps hold
  uncertainty, 25 ps setup repair margin) were not built.
- Dynamic IR drop was not analysed.
- ``WINDOWS`` 1 and 3 are simulated but laid out in neither grade.
- No bench run delays the credit return by the chip's register.
