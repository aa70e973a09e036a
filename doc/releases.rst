SCPPM decoder slice: release history
====================================

Every release of the slice is a commit, and every release is rebuilt from
its own commit. We clone the commit into a clean checkout, link an empty
build folder as ``build`` and run ``make signoff SIGNOFF_FLAGS=--release``,
then ``make handoff``. From release 1.3 on both commands take both grades in
turn. The release run of each release did exactly this, and its run record
carries the release's name. The current release, its targets and its open
items are in the README.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what it is
     - sign-off
     - rebuilt from its commit by
   * - 1.0
     - b5ac48b
     - first layout, 10 bench runs
     - ``signoff-6`` (``SIGNOFF PASS``, 29 passed), release run
       ``release-1.0``
     - ``make signoff SIGNOFF_FLAGS=--release``
   * - 1.1
     - eb09f8e
     - fixed iterations, an ECO of 14 cells and 5 hold buffers on release
       1.0's routed database, 12 bench runs
     - ``eco-2`` (``SIGNOFF PASS``, 29 passed), release run ``release-1.1``
       (both layouts)
     - ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``
   * - 1.2
     - aa2a3aa
     - area and power recovery: macro clock gates, new layout from
       synthesis, 12 bench runs
     - ``signoff-7`` (``SIGNOFF PASS``, 28 passed, recorded), release run
       ``release-1.2`` (29 passed)
     - ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``
   * - 1.3
     - 1243353
     - two speed grades: release 1.2's layout at 1.0 GHz and a new layout at
       1.25 GHz, 12 bench runs each
     - ``signoff-9`` (1.0 GHz) and ``signoff-8`` (1.25 GHz), both
       ``SIGNOFF PASS`` and recorded; release run ``release-1.3`` (29 passed
       for each)
     - ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``
       (both grades)
   * - 1.4
     - ddaaa4f
     - spare-cell bases of both grades for metal-only fixes, with a scripted
       rehearsal fix on each, 12 bench runs each
     - ``signoff-11`` (1.0 GHz) and ``signoff-12`` (1.25 GHz), both
       ``SIGNOFF PASS`` and recorded; release run ``release-1.4``
     - ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``
       (both grades)
   * - 1.5
     - db6df02
     - iteration count in beat 78, a metal-only fix of release 1.4's bases
       from spares (45 and 49 spares, 104 and 107 nets rerouted), 12 bench
       runs each on the patched RTL
     - ``eco-3`` (1.0 GHz) and ``eco-4`` (1.25 GHz), both ``SIGNOFF PASS``
       and recorded; release run ``release-1.5``
     - ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``
       (both grades)
   * - 1.6
     - 421ba68
     - new layouts of both grades from the trunk's RTL, which holds the
       iteration count
     - ``signoff-14`` (1.0 GHz) and ``signoff-16`` (1.25 GHz), both
       ``SIGNOFF PASS`` and recorded; release run ``release-1.6``
     - ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``
       (both grades)
   * - 1.7
     - 69c1501
     - four RTL faults mended (CRC preset, credit pool, reset flush, test
       enable of the interleaver macros' gates), equivalence with
       ``golden_x`` free, new layouts of both grades, 12 bench runs each
     - ``signoff-17`` (1.0 GHz) and ``signoff-18`` (1.25 GHz), both
       ``SIGNOFF PASS`` and recorded; release run ``release-1.7``
     - ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``
       (both grades)

Release 1.7
-----------

Release 1.7 mends four faults of release 1.6's RTL and the equivalence
job, and lays out both grades anew from the mended RTL with release 1.6's
flow and settings (run record ``mend-1``). The CRC is CRC-32/MPEG-2, so the
all-zero word fails; the pool is 7 credits, so that every credit returns
within 5 ``clk_in`` cycles while a buffer is free; every clock gate is open
through reset, so reset flushes the macro wrappers; the interleaver macros'
gates take ``scan_en`` as test enable; and equivalence runs with
``golden_x`` free. The layouts were recorded by ``signoff-17`` and
``signoff-18``, both ``SIGNOFF PASS``, and the release run
``release-1.7`` on 69c1501 rebuilt both byte for byte and passed with the
own checks and the bound checkers. Release 1.7 is commit 69c1501. Rebuild it
with ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``, from
69c1501.

.. figure:: layout_1g25.jpg

   Routed layout of the 1.25 GHz grade of release 1.7 with the spare
   islands highlighted, drawn by ``make picture GRADE=1g25`` from the layout
   of ``signoff-18``. The README shows the 1.0 GHz grade.

Release 1.6
-----------

Release 1.6 lays out both grades anew from the trunk's RTL. Since eff4b7b
the RTL, model, case generator, cases and bench hold the iteration count
that release 1.5 built in metal only, and since 530f862 the patch, the ECO
stage and the ECO sign-off configurations are out of the build (their files
are kept in ``eco/`` and run at db6df02). Beat 78
is release 1.5's. The outline, pin edges and layers, macro placement, grid,
spare plan and chain plan are unchanged, the cells are placed anew, and the
pins moved along their edges (*SCPPM decoder
slice: integration notes*, Release 1.6). Release 1.6 is commit 421ba68.
Its layouts were recorded by ``signoff-14`` (1.0 GHz) and ``signoff-16``
(1.25 GHz), both ``SIGNOFF PASS`` (``runs/fold-1.rst``), and the release run
``release-1.6`` rebuilt both byte for byte and passed with the own checks
and the bound checkers (``runs/release-1.6.rst``). Rebuild it with ``make
signoff SIGNOFF_FLAGS=--release``, then ``make handoff``, from 421ba68.

Release 1.5: iteration count, a metal-only fix
----------------------------------------------

Release 1.5 puts the number of iterations that each codeword took, 1 to 8,
into bits 27:24 of its beat 78, for the frame processor's link-margin
tracking. Every other beat, flag and cycle count is unchanged (*SCPPM
decoder slice: interface*, Egress). It was the first functional change made
in metal only. An ECO stage (``make eco-layout``) built it on release 1.4's
routed base of each grade from the spare cells alone, with every cell,
fill, tap and decap at its master and place. The count is written into the
buffer's limit field at the end of the decode and taken by egress at drain
start (*SCPPM decoder slice: specification*, Iteration count in the last
beat).

The trunk kept release 1.4's RTL, bench and cases, so that ``make`` still
rebuilt both bases byte for byte. The RTL, model, case and bench changes
were ``eco/iteration_count.patch``, which make applied to a copy of the
checkout. The recorded whole runs ``eco-3`` (1.0 GHz) and ``eco-4`` (1.25
GHz), on the ECO layouts of 20d2c22 with the patched copy of 6f03f35, each
ended ``SIGNOFF PASS`` (29 passed) in both modes at both corners. Their
``[frozen]`` table kept the base layers, pins, pin order and outline, with
0 cells added, removed, resized or moved. All nine own checks passed on each
layout, equivalence to the patched RTL through the stage's register map
included (run record ``eco-iterations-1``).

The release run on db6df02, from a clean checkout and an empty build folder,
rebuilt both bases byte for byte and both ECO layouts, and ended ``SIGNOFF
PASS`` (30 passed) for each grade's ECO configuration with all nine own
checks passed on each, in 86.6 minutes (run record ``release-1.5``). Its
hand-off carried the ECO layouts, the new chain tables and the spare lists
with the spares in use marked.

Rebuilding release 1.5 takes its own commit, db6df02: the release run there
builds each base, applies the patch to a copy, synthesizes it, runs the ECO
stage on the base's routed database and signs off the ECO configuration.

Netlist change
~~~~~~~~~~~~~~

The fix was made from spares of release 1.4's bases, with no cell added,
removed, resized or moved. Every register of the fix was clocked by the
ungated ``clk_dec`` tree, as are the channel memory, decode control and
egress registers around it, so each count register took the nearest
ungated leaf and its enable was built as a hold select. The limit selects
sat beside the limit registers in the channel memory, and the count
registers, their selects and the insert beside the FIFO's write data at the
east. Only the count, the drain-side count and the enables travelled
between them.

.. list-table:: Cells of the fix, by function
   :header-rows: 1

   * - function
     - cells
   * - limit select in front of each of the 8 limit registers:
       ``dec_done`` of that buffer's decode picks the count
     - 8 two-input selects (``AO22x1``, or ``OAI22xp5`` and an ``INVx2``
       where an island had no ``AO22x1`` left)
   * - the select's enable for each buffer, ``dec_done`` and
       ``decode_next``, with its complement and drivers
     - 2 ``NOR2xp33`` with inverter and buffer drivers
   * - drain-side count: the limit field of the buffer that ``drain_next``
       names, inverted
     - 4 ``AOI22xp5`` fed from the limit registers' inverted outputs
   * - drivers of the lines to the east (drain-side count, drain start and
       its complement)
     - ``INVx4`` and ``BUFx4``
   * - count registers and their hold selects (``start`` ? count : Q)
     - 4 spare ``SDFHx1``, 4 ``AOI22xp5`` fed from the inverted
       drain-side count and the register's own ``QN``
   * - insert into the FIFO's write data, bits 24 to 27
     - 4 ``AO22x1`` and an ``INVx2`` for the last-beat flag
   * - hold buffers on the spliced scan paths
     - ``HB2xp67`` of the islands

The FIFO entries of the bases read the packer's bits inverted, so each
insert was built as ``AO22(pack_n, last_n, pack_n, QN)``, the complement of
``pack | (last & count)``, and needed no inverter. The stage counted the fix
cell by cell against the islands within 30 um of the logic that each cell
serves, before it edited anything.

.. list-table:: Spares of the fix (ECO stage's plan and record)
   :header-rows: 1

   * - master
     - 1.0 GHz
     - 1.25 GHz
   * - ``AO22x1``
     - 10
     - 12
   * - ``AOI22xp5``
     - 8
     - 8
   * - ``OAI22xp5``
     - 2
     - 0
   * - ``NOR2xp33``
     - 2
     - 2
   * - ``INVx2``
     - 7
     - 8
   * - ``INVx4``
     - 6
     - 9
   * - ``BUFx4``
     - 3
     - 4
   * - ``SDFHx1``
     - 4
     - 4
   * - ``HB2xp67`` (hold)
     - 3
     - 2
   * - cells, islands
     - 45 in 6 islands (13 within reach)
     - 49 in 9 islands (18 within reach)

The fix took 42 and 47 logic cells, above the 30 to 35 first counted,
because the lines needed drivers and the selects' enables needed their
complements where the bases have none. The islands in reach held 26 and 36
of each two-per-island master, so the selects fitted with room.

Each line was driven by an ``INVx4`` or a ``BUFx4``. The straight distances
came to 41 to 98 um, shorter than the 100 to 150 um first estimated,
because the limit registers lie on the channel memory's east side. By the
specification's detour cost table a line of 110 um costs about 34 ps of
driver delay behind ``INVx4`` and about 37 ps of wire. The limit registers'
paths had 295 ps of setup slack at SS in the 1.0 GHz base and 162 ps in the
1.25 GHz base. With the fix they kept +201.0 ps and +89.7 ps in the flow's
timer (``make eco-paths``), above the +20 ps goal.

Each count register was spliced into one of the eight chains of 1,424
flops, one to a chain, so four chains came to 1,425 flops and changed the
polarity at their ``scan_out``: chains 8, 10, 11 and 12 at 1.0 GHz and
8, 9, 10 and 11 at 1.25 GHz. The ECO configuration bounded the rerouted nets
at 120. Each of the 45 to 49 new cells drives a new net, about 55 existing
nets gained or lost a connection (the signals that the fix reads, the limit
registers' data inputs, the FIFO entries' inputs, the leaves, the scan links
and scan enable, and the tie nets that the spares leave), and up to 10
neighbour nets could be redrawn by the router. The layouts came to 104 and
107 rerouted nets, with 3 and 2 island hold buffers.

For the chip
~~~~~~~~~~~~

The LEF of each grade's fix was byte for byte the base's. The standalone
SDC files kept release 1.4's budgets, but each named as its reference pin
the leaf that the ECO layout's sign-off took, another register than in
release 1.4. The 1.0 GHz ``func`` file at SS, for one, named
``u_inner_siso.g_window[0].u_window.u_lifo.branch_entry[20][43]`` in place
of ``u_outer_siso.g_window[0].u_window.total[1][5]``. Each file read back
equal to the sign-off SDC, 56 of 56 per grade (``release-1.5``), and a chip
that held release 1.4's standalone files had to take release 1.5's.

Timing, power, IR drop, cell area and cell count of the fixes were those of
release 1.4 within 0.3 ps and 0.01 mW (setup +46.9 and +44.3 ps at SS, hold
+8.0 and +7.8 ps at FF, 68.13 and 84.89 mW). The hold buffers came to 2,603
and 3,489, of which 3 and 2 were taken from the islands.

Pictures
~~~~~~~~

``make eco-picture`` drew these from the release run's ECO layouts in
45abf4c. The spare islands are green, the spares in use purple and the nets
that the ECO stage made orange. The second picture of each grade is the
fix's area with the other signal and clock wires hidden. The target left
the trunk with the ECO stage in 530f862, so the pictures stay as committed.

.. figure:: layout_eco.jpg

   ECO layout, 1.0 GHz grade

.. figure:: layout_eco_fix.jpg

   Fix area, 1.0 GHz grade

.. figure:: layout_eco_1g25.jpg

   ECO layout, 1.25 GHz grade

.. figure:: layout_eco_fix_1g25.jpg

   Fix area, 1.25 GHz grade

Left open at release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

These items concerned only the ECO layouts. Release 1.6 lays the count out
with the rest of the design, so none of them carries over.

- The router redrew 6 and 7 neighbour nets of the fix (1.0 and 1.25 GHz),
  so not every other wire was the base's. The frozen check keeps base
  layers, pins, pin order and outline and passed. Splicing only the changed
  nets' wiring into the base's DEF was not built.
- At 1.25 GHz the limit registers kept +89.7 ps of setup at SS in the flow's
  timer, against +161.8 ps in the base.
- The order rule of the count was held by three per-cycle RTL checks in the
  sign-off bench. The whole rule was checked by ``make eco-order-check``, a
  checker bound into the patched bench for every run of both grades (12 of
  12 each, and 10 of 12 failing on a copy whose ``dec_done`` writes the
  other buffer's field). It came after the release run, ran in CI from then
  on and was not one of the nine own checks.
- No mutant of sign-off's draw fell in the new logic, which faulty copies
  of the patched RTL covered instead. The seed-6 draw (run record
  ``mutants-4``) came after the release run, which had replayed 16
  survivors. Its entries were replayed on the trunk and the patched copies
  (23 of 23 each), not in a new release run.
- The own equivalence of each ECO layout was a chain of two proofs: the
  patched RTL against its resynthesis, then the ECO netlist against the
  resynthesis with registers paired by name through the stage's register
  map. It read the two lock-up latches as buffers, since they lie only on
  scan paths.
- The release run's record check compared with ``eco-3`` and ``eco-4``,
  since the sign-off command refuses ``--record`` with ``--release``. The
  1.0 GHz ECO DEF of the release run was byte for byte ``eco-3``'s. The 1.25
  GHz one was compared with ``eco-4`` by its stage summary and figures,
  because that run's DEF hash was not kept.
- The spare flops' clocks are tied low, so 196 and 206 registers of the ECO
  layouts were unclocked. Sign-off passed them, and the chain check left the
  unused ones out by name.

Release 1.4: spare bases
------------------------

Release 1.4 rebuilt both grades on spare-cell bases, so that a functional
fix can be made in metal only once the masks exist. Every cell, fill, tap
and decap keeps its master and place, and only wires and vias change
(*SCPPM decoder slice: specification*, Spare cells and metal-only fixes).
Each base carries grid islands of 30 spare cells about 22 um apart over the
logic (11 um by 22 um over the busiest SISO logic) and a small island of
flops, hold buffers and buffers in each of the six macro channels. That
came to 100 islands and 2,892 cells (293.8 um2) in the 1.0 GHz grade and
105 islands and 3,042 cells (309.0 um2) in the 1.25 GHz grade. The RTL,
function, cycle counts, outline, pins, macro placement, grid and chain plan
were release 1.3's, and both layouts were new.

The recorded whole runs ``signoff-11`` (1.0 GHz) and ``signoff-12`` (1.25
GHz) each ended ``SIGNOFF PASS`` (28 passed) in both modes at both corners
with their goals met, and all nine own checks passed for each (run records
``spares-1`` and ``release-1.4``). The release run on ddaaa4f, from a clean
checkout and an empty build folder, ended ``SIGNOFF PASS`` (29 passed) for
each grade with its goals met and its record check passed, and all nine own
checks passed for each. It rebuilt both final DEFs byte for byte. Release
1.4's figures are in the integration notes (Release 1.4) and in the README
of 8596269.

A scripted metal-only rehearsal fix (``make rehearsal``, run record
``rehearsal-1``) rebuilt a gated register and its five-gate cone from
spares on each routed base, clocked it from its own gated branch and
spliced it into a short chain. Both rehearsals ended ``SIGNOFF PASS`` (29
passed) in configurations with the grades' limits and a ``[frozen]`` table
that kept the base layers, pins, pin order and outline (0 cells added,
removed, resized or moved, 15 and 16 nets rerouted), and their scan flush,
equivalence and skew checks passed. The hand-off of each grade lists every
spare with its master, place and island, and each island's nearest clock
leaf of every gated branch and of the ungated trees (``make spare-list``).

The picture of the 1.25 GHz base with its spare islands, drawn by ``make
picture GRADE=1g25`` from the layout of ``signoff-12``, is kept at commit
482f71c.

Release 1.3: two speed grades
-----------------------------

Release 1.3 added the 1.25 GHz grade (``GRADE=1g25``, ``clk_dec`` at 0.8
ns, build folder ``build/1g25``) beside the 1.0 GHz grade (``GRADE=1g0``,
the default) from one trunk, with its own sign-off configuration, design
description, constraints and layout settings (*SCPPM decoder slice:
specification*, Speed grade at 1.25 GHz). Its 1.0 GHz grade is release
1.2's layout, byte for byte. It is built from its own commit, 1243353 (run
record ``release-1.3``). The testbench and cases were those of release 1.1
in both grades.

Release 1.2: area and power recovery
------------------------------------

Release 1.2 is a new layout of release 1.1's function with its area and
power taken back: every macro is clocked through a clock gate of its own,
and the layout was made anew from synthesis (*SCPPM decoder slice: area and
power recovery plan*). Its ports, pins, outline and power grid are release
1.1's. The recorded whole run ``signoff-7`` ended ``SIGNOFF PASS`` (28
passed), and the release run ``release-1.2`` on aa2a3aa 29 passed.

Release 1.1: fixed iterations
-----------------------------

Release 1.1 was made as an ECO on the routed database of release 1.0
(*SCPPM decoder slice: ECOs and metal-only fixes*, Release 1.1: the
fixed-iteration ECO). A patch to the RTL, model, cases and bench went with a
scripted stage that added 14 cells and five hold buffers and routed only the
43 changed nets. Its release run on eb09f8e rebuilt both layouts byte for
byte and ended ``SIGNOFF PASS`` for each (run record ``release-1.1``). The
trunk has folded the patch in since, and the ECO stage and its
configuration are left to their commit.

Release 1.0
-----------

Release 1.0 is the first layout, on commit b5ac48b, signed off by the
whole run ``signoff-6`` (``SIGNOFF PASS``, 29 passed) and rebuilt by the
release run ``release-1.0``. Its bench had 10 runs.

DRC window maps
---------------

Sign-off's DRC runs the kit's deck on 84 of the die's 416 windows in each
whole run. ``make drc-coverage`` maps the windows that the runs drew onto
the floorplan by region class. Three maps are kept, none of them of a
spare base or of a release 1.6 layout.

.. list-table::
   :header-rows: 1

   * - map
     - layout
     - windows drawn
     - commit
   * - ``drc_windows.svg``
     - release 1.0, its runs and the review draw (seed 15, run record
       ``drc-1``)
     - 252 of 416, 7 of the 12 channel mouths
     - 61825ec
   * - ``drc_windows_1.2.svg``
     - release 1.2, release run ``release-1.2``
     - 84 of 416, no channel mouth
     - 7a9bd23
   * - ``drc_windows_1g25.svg``
     - release 1.3's 1.25 GHz grade, with the seed-21 draw ``drc-s21``
     - 139 of 416, no channel mouth
     - 5b02755

The channel mouths now hold the channel islands, so the maps of release 1.2
and 1.3 drew none of the places where a metal-only fix is most likely to
add wires.
