SCPPM decoder slice: integration notes
======================================

These notes are for the chip team that places twelve ``scppm_slice`` blocks.
Port behaviour is in the interface notes and the budgets in the
specification; this page gives what the chip must provide, what it gets,
and the block's figures from its final layout. Every figure names the run
that measured it, and the README gives the commit of that layout. The first
sections give what each release changed for the chip, newest first. Release
1.1 is the layout of release 1.0 with the fixed-iteration ECO (14 cells and
five hold buffers, *SCPPM decoder slice: ECOs and metal-only fixes*, Release
1.1: the fixed-iteration ECO). Release 1.2 is a new layout of release 1.1's
function with its area and power taken back (*SCPPM decoder slice: area and
power recovery plan*). Its ports, pins, outline and power grid are those of
release 1.1. Release 1.3 adds a 1.25 GHz grade of release 1.2's RTL in the
same outline and pins, and keeps release 1.2's layout as its 1.0 GHz grade.
The sections from Outline and pins on give the figures of releases 1.0 and
1.1 (sign-off runs ``signoff-6`` and ``eco-2``) unless a later release is
named.

Release 1.7: CRC preset, credit pool and reset flush
----------------------------------------------------

Release 1.7 mends four faults of release 1.6's RTL and lays out both grades
anew from the mended RTL. For the chip the port behaviour changes in two
places:

- The CRC is CRC-32/MPEG-2, preset all ones (*SCPPM decoder slice:
  specification*, CRC-32). A frame processor that checks the payload CRC
  itself must use the same definition. Input with every slot value equal,
  as from a lost or saturated link, now decodes to a codeword that fails its
  CRC at the iteration limit, with ``out_crc_pass`` at 0 on all 79 beats, in
  place of a passing frame of zeros after one iteration.
- After reset the slice grants 7 credits, not 8, and while a channel buffer
  is free each credit returns within 5 ``clk_in`` cycles of its beat's
  acceptance at the slice's pin, at full rate and after a stall alike
  (*SCPPM decoder slice: interface*, Beats and credits). A front end that
  counts credits needs no change. A front end that assumed 8 outstanding
  beats must take 7.

The other two mends change no port. Every clock gate is open through reset,
so reset flushes the macro wrappers' request and capture registers, and the
four interleaver macros' gates take ``scan_en`` as test enable, so that
``scan_en`` at 1 opens every clock gate as the rules below state.

What stays as in release 1.6:

- The outline, macro placement, power grid, and each pin's edge and layer.
- The spare plan and the chain plan, the constraints of both modes
  (``func.sdc``, ``shift.sdc`` and ``ports.tcl`` are unchanged since release
  1.4) and the port budgets.
- The beat formats, latency and cycle counts, and beat 78 with its
  iteration count.

What changes:

- The pin positions move again along their edges, since the pin placer
  places them after global placement of each new layout and no table holds
  them. The chip must take release 1.7's LEF abstract.
- Every standard cell is placed anew, so the final netlist, SPEF, Liberty
  views, GDS, routed database, chain table, spare list and standalone SDC
  files are new and hold only for release 1.7.

.. list-table:: Scan chains, release 1.6 against release 1.7
   :header-rows: 1

   * - grade
     - chains
     - release 1.6: flops, ``scan_out``
     - release 1.7: flops, ``scan_out``
   * - 1.0 GHz
     - 0 to 8, 10, 11
     - 1,425, inverted
     - 1,425, inverted
   * - 1.0 GHz
     - 9
     - 1,425, inverted
     - 1,425, inverted
   * - 1.0 GHz
     - 12
     - 1,424, true
     - 1,424, true
   * - 1.0 GHz
     - 13 to 15
     - 1,424, true
     - 1,424, true
   * - 1.25 GHz
     - 0 to 11
     - 1,425, inverted
     - 1,425, inverted
   * - 1.25 GHz
     - 12 to 15
     - 1,424, true
     - 1,424, true

Both grades hold 22,796 flops in their chains with one lock-up latch in
chain 0 and one in chain 15, as in release 1.6. The chain lengths and
polarities are release 1.6's, but the order of the flops follows the new
placement, so a tester program must take release 1.7's chain table.

.. list-table:: Spare islands, release 1.6 against release 1.7
   :header-rows: 1

   * - grade
     - release 1.6
     - release 1.7
   * - 1.0 GHz
     - 102 islands, 2,952 spares, 299.9 um2
     - 102 islands, 2,952 spares
   * - 1.25 GHz
     - 105 islands, 3,042 spares, 309.0 um2
     - 98 islands, 2,832 spares

No spare is in use. The grid islands follow each layout's own global
placement (``make spare-list`` on the final layouts).

Worst slack of each interface on the release 1.7 layouts (``make
report-ports``, the flow's extraction), ``func`` setup / hold in ps (run
record ``mend-1``):

.. list-table::
   :header-rows: 1

   * - interface
     - 1.0 GHz, SS
     - 1.0 GHz, FF
     - 1.25 GHz, SS
     - 1.25 GHz, FF
   * - west inputs (``in_data``, ``in_tag``, ``in_valid``)
     - +514.4 / +100.2
     - +593.4 / +86.3
     - +218.6 / +53.9
     - +251.2 / +54.3
   * - west outputs (``in_credit``, ``clk_in_phase``)
     - +230.8 / +186.6
     - +355.3 / +93.6
     - +130.0 / +114.5
     - +202.9 / +55.9
   * - east input (``out_ready``)
     - +1760.3 / +67.3
     - +1909.6 / +25.8
     - +715.3 / +86.4
     - +1011.2 / +32.1
   * - east outputs (``out_*``, ``clk_out_phase``)
     - +292.1 / +142.0
     - +370.0 / +78.7
     - +151.2 / +104.4
     - +212.8 / +49.3
   * - reset (``rst``)
     - +267.0 / +66.7
     - +360.9 / +30.8
     - +92.6 / +45.9
     - +175.1 / +21.2
   * - scan inputs (``scan_in``, ``scan_en``)
     - +183.8 / +53.9
     - +307.6 / +25.4
     - +44.7 / +29.1
     - +138.9 / +13.6
   * - scan outputs (``scan_out``)
     - +141.0 / +119.7
     - +299.3 / +55.9
     - +100.9 / +85.5
     - +186.5 / +43.5

Every interface meets its budget in ``shift`` at both corners in both
grades (worst hold +13.0 ps, the 1.25 GHz scan inputs at FF).

Clock insertion and skew of each domain and crossing on the release 1.7
layouts, with the macros counted as sinks (``make check-skew``, the flow's
extraction, in ps; run records ``signoff-17`` and ``signoff-18``). A crossing's
skew is the worst over the register pairs that cross (4,102 between
``clk_dec`` and ``clk_in``, 1,471 between ``clk_dec`` and ``clk_out``), with
its sign taken as capture minus launch arrival. The limits are the
specification's (insertion 350 ps for ``clk_dec`` and 420 ps for the divided
clocks, skew 80 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz, SS
     - 1.0 GHz, FF
     - 1.25 GHz, SS
     - 1.25 GHz, FF
   * - ``clk_dec`` insertion / skew
     - 342.8 / 58.5
     - 198.9 / 31.0
     - 334.1 / 50.8
     - 198.0 / 33.5
   * - ``clk_in`` insertion / skew
     - 303.9 / 6.6
     - 174.6 / 5.7
     - 308.1 / 5.9
     - 177.7 / 5.3
   * - ``clk_out`` insertion / skew
     - 305.3 / 0.7
     - 170.3 / 0.9
     - 285.8 / 3.6
     - 164.9 / 4.4
   * - crossing ``clk_dec`` with ``clk_in``
     - 23.3
     - 18.2
     - 15.2
     - 11.3
   * - crossing ``clk_dec`` with ``clk_out``
     - -23.1
     - -16.5
     - 21.0
     - 16.1

The 1.0 GHz ``clk_dec`` insertion at SS, 342.8 ps, is 7.2 ps under its
limit, at an interleaver wrapper's request register.

Release 1.6: new layouts with the iteration count
-------------------------------------------------

Release 1.6 gives the same function as release 1.5, beat 78 with its
iteration count included (*SCPPM decoder slice: interface*, Egress), from
new layouts of both grades. The trunk's RTL now holds the count, so both
grades are placed and routed anew from it in place of carrying release
1.5's metal-only fix (*SCPPM decoder slice: specification*, Iteration count
in the last beat).

What stays as in release 1.5:

- The outline, macro placement and power grid, and each pin's edge and
  layer.
- The spare plan and the chain plan. The spare islands follow the same
  rules, and the 16 chains are stitched by tree, branch and place and are
  equal within one flop.
- The constraints of both modes and the port budgets. ``func.sdc``,
  ``shift.sdc`` and ``ports.tcl`` are unchanged since release 1.4.
- The beat formats, handshakes, latency and cycle counts.

What changes:

- The pin positions. The pin placer places each edge's pins after global
  placement, beside the logic that they serve, and no table holds them to
  release 1.5's places. In the release 1.6 LEF 106 of the 113 pins of the
  1.0 GHz grade moved along their edge, by up to 96.7 um, and 91 of the 1.25
  GHz grade's, by up to 36.7 um, and the order along each edge changed. The
  chip must take release 1.6's LEF abstract and route to the new places.
- Every standard cell is placed anew, so the final netlist, SPEF, Liberty
  views, GDS, routed database and chain table are new, and the figures of
  the release 1.4 section below are measured again below. The sign-off
  figures of release 1.6 are in the README (Targets and results).
- The standalone SDC files name the reference pins that the new layout's
  sign-off takes, so they hold only for release 1.6.
- The spare list is new. It lists every spare of the new layout with its
  master, place and island, and each island's nearest clock leaves. No
  spare is in use.
- The chain table is new. The order of the flops follows the new placement
  in every chain, so a tester program must take release 1.6's table, and
  at 1.0 GHz two chains change length and polarity (below).

The chains and spares below are read from the first release 1.6 layouts of
each grade, made from the trunk's RTL of eff4b7b, the 1.25 GHz one with the
port-register walk of 0b884b7. The chains are those of the stitch's chain
table, and the islands are counted in the routed DEF. The released layouts
(``signoff-14`` and ``signoff-16``) changed only after placement, at the
clock tree and at global routing, so they keep these chains and islands. The
hand-off's chain table and spare list are the ones to use.

.. list-table:: Scan chains, release 1.5 against release 1.6
   :header-rows: 1

   * - grade
     - chains
     - release 1.5: flops, ``scan_out``
     - release 1.6: flops, ``scan_out``
   * - 1.0 GHz
     - 0 to 8, 10, 11
     - 1,425, inverted
     - 1,425, inverted
   * - 1.0 GHz
     - 9
     - 1,424, true
     - 1,425, inverted
   * - 1.0 GHz
     - 12
     - 1,425, inverted
     - 1,424, true
   * - 1.0 GHz
     - 13 to 15
     - 1,424, true
     - 1,424, true
   * - 1.25 GHz
     - 0 to 11
     - 1,425, inverted
     - 1,425, inverted
   * - 1.25 GHz
     - 12 to 15
     - 1,424, true
     - 1,424, true

Both grades hold 22,796 flops in their chains, as in release 1.5: release
1.4's 22,792 and the four count registers. In release 1.6 synthesis makes
the count registers and the stitch places them like any other flop. Each
grade has two lock-up latches, in chains 0 and 15.

.. list-table:: Spare islands, release 1.5 against release 1.6
   :header-rows: 1

   * - grade
     - release 1.5 (release 1.4's base)
     - release 1.6, first layout
   * - 1.0 GHz
     - 100 islands (94 grid, 6 channel), 2,892 spares, 293.8 um2; 45 in use
     - 102 islands (96 grid, 6 channel), 2,952 spares, 299.9 um2; none in
       use
   * - 1.25 GHz
     - 105 islands (99 grid, 6 channel), 3,042 spares, 309.0 um2; 49 in use
     - 105 islands (99 grid, 6 channel), 3,042 spares, 309.0 um2; none in
       use

The grid islands follow each layout's own global placement, so the 1.0 GHz
grade gained two. The spares hold 204 and 210 flops. Their clocks are tied
low, so they stay unclocked registers until a fix uses them.

Worst slack of each interface on the released layouts (``make
report-ports``, the flow's extraction, on the layouts of ``signoff-14`` and
``signoff-16``), ``func`` setup / hold in ps:

.. list-table::
   :header-rows: 1

   * - interface
     - 1.0 GHz, SS
     - 1.0 GHz, FF
     - 1.25 GHz, SS
     - 1.25 GHz, FF
   * - west inputs (``in_data``, ``in_tag``, ``in_valid``)
     - +522.7 / +91.6
     - +600.5 / +77.4
     - +191.8 / +53.3
     - +241.5 / +51.0
   * - west outputs (``in_credit``, ``clk_in_phase``)
     - +327.1 / +119.5
     - +399.8 / +55.6
     - +135.5 / +111.9
     - +211.2 / +49.6
   * - east input (``out_ready``)
     - +1643.3 / +162.0
     - +1858.6 / +64.2
     - +1038.2 / +71.8
     - +1156.4 / +26.1
   * - east outputs (``out_*``, ``clk_out_phase``)
     - +280.7 / +153.0
     - +365.2 / +85.3
     - +137.9 / +111.4
     - +216.5 / +46.0
   * - reset (``rst``)
     - +269.5 / +54.3
     - +359.9 / +27.4
     - +95.8 / +33.8
     - +178.0 / +18.3
   * - scan inputs (``scan_in``, ``scan_en``)
     - +167.0 / +72.7
     - +297.6 / +29.0
     - +39.8 / +27.6
     - +144.6 / +13.8
   * - scan outputs (``scan_out``)
     - +222.4 / +107.6
     - +326.1 / +54.8
     - +118.3 / +87.8
     - +185.9 / +43.3

Every interface meets its budget in ``shift`` at both corners in both
grades. The 1.25 GHz scan inputs keep +39.8 ps at SS against +47.8 ps in
release 1.3's layout.

Release 1.5: iteration count, a metal-only fix
----------------------------------------------

Release 1.5 put the number of iterations that each codeword took into bits
27:24 of its beat 78 (*SCPPM decoder slice: interface*, Egress). It was a
metal-only fix of release 1.4's layouts in both grades: every cell, fill
cell, tap and decap kept its master and place, and the fix was built from
spare cells by new wires and vias. A slice of release 1.5 gives a count of
1 to 8 in bits 27:24 of every beat 78, and a slice of release 1.4 or
earlier gives 0 there.

What changed for the chip from release 1.4:

- The beat: bits 27:24 of beat 78. No other beat, flag, handshake, latency
  or cycle count changed.
- The scan chains: four chains gained the count registers and held 1,425
  flops in place of 1,424, and each of them ended inverted at its
  ``scan_out``. A tester program of release 1.4 fails on these four chains.
- The views: the netlist, SPEF, Liberty views, GDS, the chain table and the
  spare list (which marks the spares in use) were new.

Nothing changed at the pins or the outline, and the LEF abstract, the port
budgets and the constraints were those of release 1.4. Which spares the fix
took, its sign-off figures and the standalone SDC's new reference pins are
in *SCPPM decoder slice: release history*, Release 1.5.

.. list-table:: Scan chains that changed (ECO stage's chain table)
   :header-rows: 1

   * - grade
     - chains
     - flops, 1.4 to 1.5
     - ``scan_out``, 1.4 to 1.5
   * - 1.0 GHz
     - 8, 10, 11, 12
     - 1,424 to 1,425
     - true to inverted
   * - 1.25 GHz
     - 8, 9, 10, 11
     - 1,424 to 1,425
     - true to inverted

Chains 0 to 7 kept 1,425 flops and ended inverted, and the chains not named
kept 1,424 flops and ended true. ``scan_out`` is "true" where the chain has
an even number of inversions from ``scan_in``.

Release 1.4: spare bases
------------------------

Release 1.4 rebuilds both grades' layouts with spare islands, so that a
functional fix can be made in metal only after the masks are made
(*SCPPM decoder slice: specification*, Spare cells and metal-only fixes).
Nothing changes at the ports: RTL, function, cycle counts, outline, pins,
port budgets, macro placement, power grid and scan chain plan are release
1.3's. Both layouts are new, so every figure below is measured again, on
the recorded whole runs ``signoff-11`` (1.0 GHz) and ``signoff-12`` (1.25
GHz) and their own checks.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz grade
     - 1.25 GHz grade
   * - spare islands (grid, channel)
     - 100 (94, 6), 2,892 cells
     - 105 (99, 6), 3,042 cells
   * - cell area, logic and spares
     - 15,196.5 um2, of which 293.8 um2 spares
     - 15,693.2 um2, of which 309.0 um2 spares
   * - worst setup, SS, ``func`` / ``shift``
     - +46.9 ps / +4.44 ns
     - +44.0 ps / +4.45 ns
   * - worst hold, FF
     - +8.0 ps
     - +7.8 ps
   * - ``clk_dec`` insertion, SS / FF (limit 350)
     - 334.0 / 191.1 ps
     - 336.4 / 201.5 ps
   * - ``clk_in`` / ``clk_out`` insertion, SS (limit 420)
     - 301.3 / 303.5 ps
     - 346.2 / 310.3 ps
   * - ``clk_dec`` skew, SS / FF, macros counted (limit 80)
     - 60.4 / 37.5 ps
     - 42.2 / 27.3 ps
   * - power at TT on the workload
     - 68.12 mW (spares' leakage 0.003 mW)
     - 84.88 mW (spares' leakage 0.003 mW)
   * - static IR drop
     - 0.378% (2.65 mV)
     - 0.579% (4.05 mV)
   * - hold buffers (at most 4,000)
     - 2,600
     - 3,487
   * - spare list
     - ``spares.tsv`` and ``spare_leaves.tsv`` in the hand-off
     - the same, of the grade's own layout

The hold figures are lower than release 1.3's (+10.3 and +10.1 ps) because
the flow's hold repair now aims per class of capturing cell at what
sign-off needs (specification, Hold targets). The port budgets are
release 1.3's and are met in both grades in sign-off's port timing, and the
timing views are written from the new layouts.

Making a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~

- Synthesize the changed RTL and take the changed registers' fan-in cones
  from it. Map each gate to a spare of the same function within about
  30 um (``spares.tsv``), driving wires longer than about 10 um from
  ``INVx4`` or ``BUFx4``. The specification gives the slack that a fix path
  needs per detour and driver.
- Clock each fix register from the nearest leaf of its RTL register's own
  gated branch (``spare_leaves.tsv``), or from an ungated leaf with its
  enable rebuilt as a hold select from spares.
- Splice each spare flop into one of the shortest chains, with its scan
  input from the chain, its scan enable from the nearest scan-enable net and
  its hold buffers from its island. Release 1.4's bases had eight chains of
  1,424 flops, and release 1.6's first layouts have four (chains 12 to 15).
  Hand the tester the new chain table.
- Reconnect in the routed database, destroy the wires of every touched
  net, route incrementally and sign off in a configuration with the same
  limits and a ``[frozen]`` table that keeps ``base_layers``, ``pins``,
  ``pin_order`` and ``outline``. Equivalence is then against the
  resynthesized RTL. Hold buffers taken from islands count against the
  grade's 4,000.
- ``make rehearsal`` and ``make rehearsal GRADE=1g25`` run such a fix on
  each grade's routed layout (run record ``rehearsal-1``). The method is
  given in full in *SCPPM decoder slice: ECOs and metal-only fixes*.

Release 1.3: two speed grades
-----------------------------

The chip can take either grade into the same slot: both have the same RTL,
function, cycle counts, outline (255.312 x 159.840 um), pins, macro
placement and power grid. The 1.0 GHz grade's layout is release 1.2's, byte
for byte. The 1.25 GHz grade is its own layout (*SCPPM decoder slice:
specification*, Speed grade at 1.25 GHz). Figures of the 1.25 GHz grade are
from the recorded whole run ``signoff-8`` and its own checks, those of the
1.0 GHz grade from ``signoff-9`` on release 1.2's layout.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz grade
     - 1.25 GHz grade
   * - ``clk_dec`` / ``clk_in`` / ``clk_out``
     - 1.0 / 2.0 / 4.0 ns
     - 0.8 / 1.6 / 3.2 ns
   * - setup uncertainty (3%)
     - 30 / 60 / 120 ps
     - 24 / 48 / 96 ps
   * - ``in_credit`` output budget
     - 1.30 ns
     - 1.04 ns: the chip retimes the credit return with a register of its
       own, which adds one ``clk_in`` cycle for the front end. The block's
       credit latency of at most five ``clk_in`` cycles counts at its pin.
   * - other port budgets
     - west 0.10 to 1.30 ns, east 1.80 ns, ``rst``, phase and scan ports
       0.50 ns from the mean ``clk_dec`` arrival
     - the same
   * - registers at their pins
     - ``in_credit`` where placement put it
     - ``in_credit``, ``clk_in_phase`` and ``clk_out_phase`` beside their
       pins
   * - ``clk_dec`` insertion, SS / FF (limit 350)
     - 334.3 / 191.3 ps
     - 324.4 / 193.4 ps
   * - ``clk_in`` / ``clk_out`` insertion, SS (limit 420)
     - 303.4 / 307.7 ps
     - 334.3 / 311.0 ps
   * - ``clk_dec`` skew, SS / FF, macros counted (limit 80)
     - 61.6 / 37.9 ps
     - 40.4 / 25.6 ps
   * - crossings ``clk_dec`` with ``clk_in`` / ``clk_out``, SS
     - -9.5 / -19.7 ps
     - -43.9 / +25.1 ps
   * - worst setup, SS, ``func`` / ``shift``
     - +38.6 ps / +4.44 ns
     - +49.0 ps / +4.45 ns
   * - worst hold, FF
     - +10.3 ps
     - +10.1 ps
   * - hold repair margin in the flow
     - 9 ps over the 8 ps uncertainty
     - the same, measured again on the grade (7.4 ps needed)
   * - power at TT on the workload, macros at the specification's figure
     - 67.98 mW (3 mW a macro)
     - 85.05 mW (3.75 mW a macro)
   * - static IR drop
     - 0.442%
     - 0.431% (3.02 mV)
   * - SLVT share of cells
     - 0.0%
     - 2.9%
   * - scan chains
     - 16 of 1,424 or 1,425 flops
     - the same plan, in the grade's own order: a tester program takes the
       chain table of the grade's hand-off
   * - hand-off
     - ``make handoff GRADE=1g0``
     - ``make handoff GRADE=1g25``, into ``build/1g25/handoff``

Worst slack of each interface of the 1.25 GHz grade (``make report-ports
GRADE=1g25``, the flow's extraction), in ps:

.. list-table::
   :header-rows: 1

   * - interface
     - ``func`` SS setup / hold
     - ``func`` FF setup / hold
   * - west inputs (``in_data``, ``in_tag``, ``in_valid``)
     - +188.9 / +49.1
     - +238.0 / +58.2
   * - west outputs (``in_credit``, ``clk_in_phase``)
     - +136.0 / +110.5
     - +204.1 / +56.3
   * - east input (``out_ready``)
     - +957.5 / +140.6
     - +1126.9 / +60.8
   * - east outputs (``out_*``, ``clk_out_phase``)
     - +136.2 / +108.7
     - +199.1 / +56.8
   * - reset (``rst``)
     - +106.4 / +35.1
     - +184.3 / +13.2
   * - scan inputs (``scan_in``, ``scan_en``)
     - +47.8 / +31.6
     - +140.4 / +12.0
   * - scan outputs (``scan_out``)
     - +111.3 / +94.0
     - +183.5 / +43.9

In ``shift`` every interface of the 1.25 GHz grade meets its budget at both
corners with at least 11.6 ps of hold. The standalone SDC of each grade
names reference pins of its own layout, so a grade's files hold only for
that grade. The timing views of both grades read each port within 2 ps of
the flat layout once the arcs that case analysis disables are left out.
With them, sign-off's own reading puts the ``clk_out`` registers up to
1.5 ps later at SS, which is pessimism of the held clock-mux inputs.

Release 1.2
-----------

What changes for the chip:

- Macro clock gating. Every macro is clocked through a clock gate of its
  own (``u_macro_gate`` in each ``sram_256x64``, an ICGx8DC), enabled by the
  registered request, so a macro sees a clock edge only in the cycles in
  which it is accessed. In shift ``scan_en`` opens every gate, and the
  macros are clocked by ``clk_scan`` as before. A chip-level power or IR
  analysis must use the block's own activity: the macros' current comes in
  bursts.
- Clock insertion and skew. The macros are clocked 10 to 15 ps before the
  mean of their registers. With the macros counted as ``clk_dec`` sinks,
  insertion is 334.3 ps at SS and 191.3 ps at FF (limit 350), and skew
  within ``clk_dec`` 61.6 and 37.9 ps (limit 80). ``clk_in`` and ``clk_out``
  insertion is 303.4 and 307.7 ps at SS (limit 420), and the crossings
  between ``clk_dec`` and them -9.5 and -19.7 ps at SS, -7.6 and -8.6 ps at
  FF (``make check-skew`` in the release run ``release-1.2``).
- Hold. Hold is repaired in the flow to 9 ps beyond the 8 ps uncertainty,
  where release 1.1 aimed 15 ps beyond it. The block's worst hold slack at
  sign-off is +10.3 ps at FF (``release-1.2``), against +13.1 ps. A top that
  times the block flat should expect its own hold to be a few ps worse
  than the block's alone.
- Power. ``power_mw`` at TT on the workload is 67.98 mW, against 89.13 mW,
  the specification's 36 mW for the macros included (``release-1.2``).
- Chains. The 16 chains hold 1,424 or 1,425 flops, 22,792 in all, as in
  release 1.1, but their order follows the new placement. A tester program
  must use release 1.2's chain table (``scppm_slice_scan_chains.tsv`` of
  its hand-off).
- The reference pins of the standalone SDC differ, since the tree is new.
  The hand-off's files hold only for release 1.2.

Worst slack of each interface on the layout of aa2a3aa (``make
report-ports``, the flow's extraction):

.. list-table::
   :header-rows: 1

   * - interface
     - ``func`` SS setup / hold, ps
     - ``func`` FF setup / hold, ps
   * - west inputs (``in_data``, ``in_tag``, ``in_valid``)
     - +539.1 / +73.8
     - +606.9 / +69.8
   * - west outputs (``in_credit``, ``clk_in_phase``)
     - +277.9 / +160.6
     - +376.8 / +74.7
   * - east input (``out_ready``)
     - +1781.5 / +79.7
     - +1909.6 / +33.4
   * - east outputs (``out_*``, ``clk_out_phase``)
     - +140.0 / +221.6
     - +312.0 / +130.4
   * - reset (``rst``)
     - +263.1 / +38.9
     - +361.3 / +24.1
   * - scan inputs (``scan_in``, ``scan_en``)
     - +213.6 / +59.9
     - +309.7 / +27.1
   * - scan outputs (``scan_out``)
     - +227.4 / +121.0
     - +340.7 / +57.7

In ``shift`` every interface meets its budget at both corners with at least
5.9 ns of setup and 38 ps of hold slack at SS.

Outline and pins
----------------

The block is 255.312 x 159.840 um (40,809 um2), long edge east-west, with
2.16 um between die and core on every side. Pins are on M4 and M5:

- west: ``in_data``, ``in_tag``, ``in_valid``, ``in_credit``, ``clk_in_phase``
- east: ``out_data``, ``out_last``, ``out_crc_pass``, ``out_valid``,
  ``out_ready``, ``clk_out_phase``
- south: ``rst``, ``clk_dec`` (near the middle), ``clk_scan``, ``scan_mode``,
  ``scan_en``, ``scan_in``, ``scan_out``

Signals and clocks use M1 to M7. M8 and M9 are free for the chip's grid.

Clocks
------

The chip supplies ``clk_dec`` (1.0 GHz) and ``clk_scan`` (100 MHz, test
only). ``clk_in`` (500 MHz) and ``clk_out`` (250 MHz) are divided inside the
block, so the chip cannot balance them to the front end or the frame
processor. The west and east budgets therefore count from the ``clk_dec``
pin and already include the divided trees' insertion delay.
``clk_in_phase`` and ``clk_out_phase`` tell the neighbours which ``clk_dec``
edges are divided edges.

Clock figures from the final layout (run ``own-checks-6``, ``make
check-skew``), at SS and FF. Insertion is the latest arrival at a register
or macro clock pin from the ``clk_dec`` pin. Skew within a domain is the
spread of the arrivals over its sinks. Skew between two domains is the worst
difference in arrival over the register pairs that a path joins, with the
sign of the path's capture minus launch.

.. list-table::
   :header-rows: 1

   * - domain or crossing
     - sinks or pairs
     - insertion SS / FF (ps)
     - skew SS / FF (ps)
     - limits (ps)
   * - ``clk_dec``
     - 22,373 sinks
     - 305.3 / 182.2
     - 38.4 / 27.0
     - insertion 350, skew 80
   * - ``clk_in``
     - 388 sinks
     - 307.2 / 178.5
     - 10.0 / 6.1
     - insertion 420, skew 80
   * - ``clk_out``
     - 39 sinks
     - 287.3 / 157.9
     - 2.6 / 1.6
     - insertion 420, skew 80
   * - ``clk_dec`` with ``clk_in``
     - 4,031 pairs
     - 305.3 and 307.2 / 182.2 and 178.5
     - 31.1 / 16.7
     - skew 80
   * - ``clk_dec`` with ``clk_out``
     - 1,471 pairs
     - 305.3 and 287.3 / 182.2 and 157.9
     - 15.1 / -8.1
     - skew 80

In ``shift`` every register is on ``clk_scan``. Its mean arrival at the
registers is 269 ps at SS and 163 ps at FF, and the dividers' own flops,
which are clocked ahead of the tree, are the earliest at 34 and 19 ps
(sign-off run ``signoff-6``, ``clocks`` items).

Interfaces
----------

Each interface's budget is the time that the chip's side may take, counted
as the SDC counts it. The slack is the block's worst at that interface,
from the extracted final layout with the sign-off constraints.

Figures from ``make report-ports`` on the final layout, with the
extracted parasitics at each corner. Every interface meets its budget in
both modes at both corners.

.. list-table:: ``func``
   :header-rows: 1

   * - interface
     - budget
     - setup SS / FF (ps)
     - hold SS / FF (ps)
   * - west inputs (``in_data``, ``in_tag``, ``in_valid``)
     - input 0.10 to 1.30 ns from the ``clk_dec`` pin, on ``clk_in``
     - +527.6 / +600.7
     - +104.1 / +82.1
   * - west outputs (``in_credit``, ``clk_in_phase``)
     - ``in_credit`` output 0 to 1.30 ns on ``clk_in``; ``clk_in_phase`` 0 to 0.50 ns from the mean ``clk_dec`` arrival
     - +340.1 / +407.3
     - +106.8 / +50.1
   * - east input (``out_ready``)
     - input 0 to 1.80 ns from the ``clk_dec`` pin, on ``clk_out``
     - +1728.9 / +1891.5
     - +124.3 / +60.9
   * - east outputs (``out_*``, ``clk_out_phase``)
     - output 0 to 1.80 ns on ``clk_out``; ``clk_out_phase`` 0 to 0.50 ns from the mean ``clk_dec`` arrival
     - +285.6 / +369.8
     - +160.6 / +82.2
   * - reset (``rst``)
     - input 0 to 0.50 ns from the mean ``clk_dec`` arrival
     - +281.3 / +362.5
     - +56.6 / +28.6
   * - scan inputs (``scan_in``, ``scan_en``)
     - ``scan_in`` input 0 to 0.50 ns from the mean ``clk_dec`` arrival; ``scan_en`` held at 0
     - +187.6 / +301.1
     - +64.8 / +32.4
   * - scan outputs (``scan_out``)
     - output 0 to 0.50 ns from the mean ``clk_dec`` arrival
     - +241.2 / +363.2
     - +95.1 / +42.9

.. list-table:: ``shift``
   :header-rows: 1

   * - interface
     - budget
     - setup SS / FF (ps)
     - hold SS / FF (ps)
   * - west inputs (``in_data``, ``in_tag``, ``in_valid``)
     - input or output 0 to 3.0 ns from the mean ``clk_scan`` arrival
     - +6438.7 / +6568.3
     - +87.8 / +38.4
   * - west outputs (``in_credit``, ``clk_in_phase``)
     - input or output 0 to 3.0 ns from the mean ``clk_scan`` arrival
     - +6560.3 / +6620.3
     - +104.8 / +49.5
   * - east input (``out_ready``)
     - input or output 0 to 3.0 ns from the mean ``clk_scan`` arrival
     - +6275.6 / +6462.4
     - +122.7 / +68.8
   * - east outputs (``out_*``, ``clk_out_phase``)
     - input or output 0 to 3.0 ns from the mean ``clk_scan`` arrival
     - +6470.9 / +6584.7
     - +153.8 / +78.9
   * - reset (``rst``)
     - input or output 0 to 3.0 ns from the mean ``clk_scan`` arrival
     - +6511.6 / +6592.3
     - +58.1 / +29.1
   * - scan inputs (``scan_in``, ``scan_en``)
     - input or output 0 to 3.0 ns from the mean ``clk_scan`` arrival
     - +6110.1 / +6355.6
     - +66.3 / +32.9
   * - scan outputs (``scan_out``)
     - input or output 0 to 3.0 ns from the mean ``clk_scan`` arrival
     - +6469.4 / +6589.3
     - +93.1 / +42.2

Rules for the chip
------------------

- Reset phase. The twelve slices and their neighbours must share one
  divided-clock phase. A reset realigns a slice's dividers to the edge
  ``E0`` at which ``rst`` is first sampled high, so the chip must assert
  ``rst`` at every slice on an edge with the same phase modulo four
  ``clk_dec`` cycles, also when it resets one slice alone.
- Beats after a reset. When the chip resets a slice, the frame processor
  must discard the beats taken from it since its last ``out_last``, the one
  at ``E0`` + 5 included, because the reset drops the codeword that was
  leaving (interface notes, Reset).
- Credits after a reset. After a slice's reset the front end must drop the
  credits it held for that slice and restart at a codeword boundary. After
  reset the slice grants 7 credits, one per ``clk_in`` cycle, and while a
  channel buffer is free each credit returns within 5 ``clk_in`` cycles of
  its beat's acceptance at the slice's pin (interface notes, Beats and
  credits).
- Test pins. In functional use ``scan_mode`` and ``scan_en`` must be held
  at 0 and ``clk_scan`` may be held at either level. ``scan_mode`` at 1
  moves every register onto ``clk_scan``, and ``scan_en`` at 1 opens every
  clock gate and turns every flop into a shift stage.

Power
-----

The block's grid has M1 and M2 rails and straps on M5, M6 and M7. Its pins
are the M7 straps, 0.544 um wide at a pitch of 10.8 um: VSS at
x = 4.16 + 10.8k um and VDD at x = 9.56 + 10.8k um in die coordinates. The
chip's M8 straps land on these.

The static IR-drop limit is 3% of 0.7 V per rail, split as the
specification's power section gives it: 1.0% (7 mV) for the block, from the
M7 strap pins to every cell and macro pin, and 2.0% (14 mV) for the chip's
bumps, M9 and M8 straps and the vias down to the block's M7 straps. The
block is analysed with its M7 strap pins as ideal sources, at the
workload's activity and 3 mW per macro (sign-off run ``signoff-6``):

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop
     - share of the block
     - left to the chip
     - worst point
   * - VDD
     - 0.495% (3.46 mV)
     - 1.0% (7 mV)
     - 2.0% (14 mV)
     - macro ``u_channel_memory.g_buffer[1].g_macro[2]`` at (80.6, 23.3) um
   * - VSS
     - 0.515% (3.61 mV)
     - 1.0% (7 mV)
     - 2.0% (14 mV)
     - macro ``u_channel_memory.g_buffer[1].g_macro[3]`` at (97.4, 22.9) um

The workload's power is 89.1 mW at TT (``signoff-6``), with 6.3 mW in the
clock trees and 1.7 mW of leakage. The activity comes from a zero-delay
run, so glitch power is left out, and the macros' power is an estimate from
their views.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, of 1,424 or
1,425 flops (22,788 in all in release 1.0, 22,792 in release 1.1, where
chains 4, 5, 6 and 10 gained a flop each and their ``scan_out`` changed
polarity). They are stitched after the first placement,
by clock tree, then by clock-gate branch, then by location, so that a chain
changes branch only a few times. Two lock-up latches (``DLLx1``) sit where a
chain crosses from one clock tree to another. The kit's scan flop has only
an inverted output, so a chain inverts at every flop. The stitching stage
writes the ordered list, with each flop's inversion and tree, as
``scan_chains.tsv`` beside the placed netlist in the flow's results folder,
and release 1.1's ECO stage wrote its own list in the ECO's results folder. The
hand-off carries the list of its release as ``scppm_slice_scan_chains.tsv``;
a tester program of release 1.0 fails on the four chains that changed.

Constraints
-----------

Sign-off reads two modes, ``func`` (``constraints/func.sdc``) and ``shift``
(``constraints/shift.sdc``), at SS and FF. Both source
``constraints/ports.tcl`` for the port drivers and loads, and both take the
mean clock arrival at the registers from the sign-off tool's own SDC helper
for the budgets that count from it. The chip cannot read that helper, so it
reads the standalone SDC of each mode and corner instead (below). The tables
list every case analysis, disabled arc and timing exception with its reason.

.. list-table:: ``func``
   :header-rows: 1

   * - constraint
     - object
     - reason
   * - case analysis 0
     - ``scan_mode``
     - Functional use holds it low, so every clock mux passes ``clk_dec`` or
       its divided clock.
   * - case analysis 0
     - ``scan_en``
     - Functional use holds it low, so every scan flop loads its functional
       input and every clock gate follows its enable.
   * - case analysis 0
     - ``clk_scan``
     - It reaches only the idle inputs of the clock muxes. Holding it low
       cuts no path and leaves no input without a delay.
   * - generated clocks
     - ``clk_in`` (divide by 2), ``clk_out`` (divide by 4)
     - Defined at the outputs of their clock muxes, with ``clk_dec`` as
       source. They are not exceptions.

.. list-table:: ``shift``
   :header-rows: 1

   * - constraint
     - object
     - reason
   * - case analysis 1
     - ``scan_mode``
     - In scan every clock mux passes ``clk_scan``, so every register and
       macro is on one root.
   * - case analysis 0
     - ``clk_dec``
     - It reaches only the idle input of its clock mux in scan. Holding it
       low cuts no path.
   * - none
     - ``scan_en``
     - Left free, so that one mode times shift (``scan_en`` high), capture
       (low) and the enable itself from its port, with its 3.0 ns budget,
       to every scan flop and clock gate.

Neither mode has a disabled timing arc, a false path, a multicycle path, a
min or max delay, or a clock group. ``clk_dec``, ``clk_in`` and ``clk_out``
come from one root and are timed against each other as synchronous clocks
in both directions. Both modes carry the same derates (5% early and late on
cells and nets, 10% on the macros, which have a typical view only) and the
specification's uncertainties.

The constraints that the flow uses for placement, the tree and repair
(``constraints/flow.sdc``) are not handed off. They time scan paths on
``clk_dec`` so that the flow repairs them, and leave ``scan_en`` free.

Standalone SDC
~~~~~~~~~~~~~~

The chip times the block with one standalone SDC per mode and corner from
the hand-off folder: ``scppm_slice_func_slow.sdc``,
``scppm_slice_func_fast.sdc``, ``scppm_slice_shift_slow.sdc`` and
``scppm_slice_shift_fast.sdc``. Each contains its mode's sign-off SDC with
the port drivers and loads of ``ports.tcl`` inlined, and every budget that
counts from the mean clock arrival is given against one register clock pin
by name (``-reference_pin``). Each file also propagates the clocks, as the
helper does. They need no other file.

The reference pin is the one that the helper chooses on the final layout,
in a session with only that corner loaded and the parasitics that sign-off
extracted, which is how sign-off times it. The SS and FF pins differ, so a
file must only be used at its own corner. With the flow's own
``6_final.spef`` in place of sign-off's parasitics, the helper chooses other
pins in both modes at both corners.

.. list-table:: Reference pins
   :header-rows: 1

   * - release
     - mode
     - clock
     - SS
     - FF
   * - 1.0
     - ``func``
     - ``clk_dec``
     - ``u_inner_siso.g_window[0].u_window.u_backward_branch.branch[200]$_DFF_P_/CLK``
     - ``u_inner_siso.g_window[0].u_window.reader_array[1][203]$_DFFE_PP_/CLK``
   * - 1.0
     - ``shift``
     - ``clk_scan``
     - ``u_outer_siso.g_window[1].u_window.u_lifo.metric_entry[1][15]$_DFFE_PP_/CLK``
     - ``u_outer_siso.g_window[1].u_window.beta_start[3][1]$_DFFE_PP_/CLK``
   * - 1.1
     - ``func``
     - ``clk_dec``
     - ``u_outer_siso.g_window[1].u_window.forward_options[2]$_DFF_P_/CLK``
     - ``u_inner_siso.g_window[0].u_window.u_backward_branch.scaled[0][2]$_DFF_P_/CLK``
   * - 1.1
     - ``shift``
     - ``clk_scan``
     - ``u_outer_siso.g_window[1].u_window.u_lifo.metric_entry[20][15]$_DFFE_PP_/CLK``
     - ``u_inner_siso.g_window[1].u_window.u_lifo.branch_entry[20][27]$_DFFE_PP_/CLK``
   * - 1.2
     - ``func``
     - ``clk_dec``
     - ``u_outer_siso.g_window[0].u_window.u_crc_syndrome.syndrome[23]$_DFF_P_/CLK``
     - ``u_inner_siso.g_window[0].u_window.backward_edge[2][2][2]$_DFF_P_/CLK``
   * - 1.2
     - ``shift``
     - ``clk_scan``
     - ``u_inner_siso.g_window[1].u_window.u_lifo.branch_entry[4][46]$_DFFE_PP_/CLK``
     - ``u_inner_siso.g_window[1].u_window.u_lifo.metric_entry[10][20]$_DFFE_PP_/CLK``

Release 1.1's ECO added four sinks, which moved the mean arrival by a
fraction of a picosecond, enough for the helper to choose other registers.
Each new layout or fix moves it as well, so each release's files hold only
for that release.

``make handoff`` writes the four files with ``scripts/handoff_sdc.tcl`` from
the last whole sign-off run's parasitics, and fails when a pin differs from
the one in that run's record of its constraints. ``make check-handoff-sdc``
times the final layout with each standalone file and with its sign-off SDC,
and fails when any interface's worst setup or hold slack differs by more
than 0.01 ps (run ``handoff-sdc-1``; 56 of 56 equal for release 1.2 in
``release-1.2``).

Hand-off views
--------------

``make handoff`` builds everything below for the trunk's layout of each
grade, release 1.6, into ``build/handoff`` (``build/1g25/handoff`` for the
1.25 GHz grade) with a list of the files, their hashes, the
release and the commit that made them, and fails when a mode's SDC differs
from the one that the last whole sign-off run read. It takes that run's
parasitics for the standalone SDC, so it must follow the sign-off run.
Earlier releases are handed off from their own commits (*SCPPM decoder
slice: release history*).

.. list-table::
   :header-rows: 1

   * - file
     - view
     - corner and session
   * - ``scppm_slice.odb``, ``scppm_slice.def``
     - routed database after the hold ECO and fill (in release 1.1 also the
       fixed-iteration ECO, in release 1.5 also the iteration-count fix), and
       its DEF
     - not corner-specific
   * - ``scppm_slice.gds``
     - GDS with every cell's layout. The ``fakeram_256x64`` macros have no
       layout in the kit and stay empty cells, to be replaced at the top.
     - not corner-specific
   * - ``scppm_slice.lef``
     - abstract: pins on M4 and M5, supply pins on M7, every layer up to M7
       blocked over the core
     - written in the SS session
   * - ``scppm_slice_slow.lib``, ``scppm_slice_fast.lib``
     - Liberty timing view in ``func`` mode
     - one session per corner with only that corner loaded, SS with maximum
       and FF with minimum RC
   * - ``scppm_slice_slow.spef``, ``scppm_slice_fast.spef``
     - parasitics extracted from the final layout
     - the same sessions
   * - ``scppm_slice.v``
     - final netlist, scan stitched, hold buffers included
     - not corner-specific
   * - ``scppm_slice_func_slow.sdc``, ``scppm_slice_func_fast.sdc``,
       ``scppm_slice_shift_slow.sdc``, ``scppm_slice_shift_fast.sdc``
     - standalone SDC of each mode, which the chip reads
     - one file per corner, reference pins from a session with only that
       corner loaded
   * - ``func.sdc``, ``shift.sdc``, ``ports.tcl``
     - the two sign-off modes and the port drivers and loads, for reference.
       They need the sign-off tool's helper.
     - the files that sign-off read, byte for byte
   * - ``scppm_slice_scan_chains.tsv``
     - scan chains: every bit's chain, place, clock tree and inversion
     - not corner-specific
   * - ``spares.tsv``, ``spare_leaves.tsv``
     - spare cells with master, place and island; each island's nearest
       clock leaf of every gated branch and of the ungated trees (from
       release 1.4)
     - not corner-specific

Conventions of the timing views:

- The port driving cell of ``ports.tcl`` is left out when the views are
  written, so that no arc carries a driver. The top adds its own.
- Delay arcs carry no derate, while setup and hold arcs do. A top must
  apply the block's 5% early and late cell derates to the block's arcs.
- The views are read back against the flat layout at a one-instance top by
  ``make check-views``, which compares the worst edge at each port. Clock
  arcs are not compared.
