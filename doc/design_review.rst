Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan added the cases R2-1 to R2-4, and writing the reference
model found R3-1. Each row gives the failing
case, the fix that the specification now carries, and the test or run that
covers it. The status column says whether that test has run on the design as
it stands (see the README for the figures and the run that made them).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Ten consecutive extrinsics of the writer's order stayed together in one
       word, so a (5,7) input difference of 1,1 changed only three PPM
       symbols: a low-weight error event in every third word.
     - serious
     - The inner writer collects a sub-window and writes it transposed (lane
       ``l`` of word ``j`` holds extrinsic ``j + 9 sigma_j(l)``, see R3-1) to
       the permuted address ``pi(9g + j)``; the permutation is defined bit
       for bit.
     - Model self-checks (permutation, round trip); bench runs ``clean`` and
       ``noisy`` compared bit for bit with the model.
   * - DR-2
     - At ``WINDOWS`` = 2 decided word 19 held bits of both windows; without a
       write mask the later write erased the other part, and two windows
       completed words on one macro in one cycle.
     - serious
     - Each window's decided bits start on a word boundary in its own macro
       pair; one word write per cycle per window.
     - Bench run ``clean`` (payload across the window seam, CRC passing);
       the RTL assertion of one request per macro per cycle.
   * - DR-3
     - The first iteration had no stored boundary metrics, and a serial
       acquisition of 10 steps added about 700 cycles a codeword.
     - serious
     - Equal metrics at every boundary in the first iteration, stored metrics
       from the second on, inside the cycle budget.
     - ``FIGURE codeword_cycles`` of the bench run ``workload`` against the
       18,000-cycle goal.
   * - DR-4
     - A 12-way maximum inside the inner recursion loop took about 1.9 ns at
       SS against 0.86 ns.
     - serious
     - The maximum over parallel branches is taken a stage ahead; the loop
       compares at most three candidates.
     - Placed timing at SS (within 5% of the period), then sign-off setup.
   * - DR-5
     - Packets for codeword B, arriving while A decoded, changed A's spill
       coefficient or stopped A early.
     - serious
     - Per-buffer copies taken when the 1,680th symbol arrives, loaded at
       decode start; stop when the count reaches the limit.
     - Bench run ``config``.
   * - DR-6
     - The neighbours could not tell which of two (``clk_in``) or four
       (``clk_out``) phases the block had after reset.
     - serious
     - ``clk_in_phase`` and ``clk_out_phase`` outputs on ``clk_dec``, with
       their budgets.
     - Bench phase checks in every run; RTL assertions of each phase output
       against its divider.
   * - DR-7
     - Domains entered reset at different times, so egress could present
       stale entries and ingress lose a beat or send spurious credits.
     - serious
     - All domains enter reset on one common edge (``E0`` + 5); ``clk_dec`` is
       released first; ``in_credit`` and ``out_valid`` stay low until all are
       out.
     - Bench run ``reset`` (mid-traffic, access in the first cycle after);
       the four-state simulation after reset.
   * - DR-8
     - Three windows in step on two single-port banks needed three accesses
       in one cycle.
     - serious
     - Staggered starts and read-ahead words at ``WINDOWS`` = 3. The RTL
       implements ``WINDOWS`` = 2 only, where the bank split is exact.
     - The RTL assertion of one access per bank per cycle at ``WINDOWS`` = 2.
   * - DR-9
     - One inner state is never entered, and with wrap-around metrics its
       value would leak into maxima.
     - minor
     - The trellis has three live states; the fourth is not built.
     - Bit-exact comparison with the model in every bench run.
   * - DR-10
     - With ``scan_en`` held at 0 the flow would not repair shift hold, and
       held at 1 no edge passes the clock gates.
     - minor
     - The flow's SDC holds only ``scan_mode``.
     - ``shift`` hold at both corners in sign-off; the scan shift simulation.
   * - DR-11
     - Without a codeword marker, a reset of one slice in mid-codeword
       misframed every later codeword.
     - minor
     - After the block's reset the front end drops its credits and restarts
       at a codeword boundary; ``in_valid`` is ignored until the first credit.
     - Bench run ``reset``.
   * - DR-12
     - The storage alone is about 13,000 scan flops, so 6,000 um2 of cells was
       low.
     - minor
     - Storage-first estimate, outline about 220 x 138 um.
     - The first synthesis's area and the outline at RTL freeze.
   * - DR-13
     - The ``in_credit`` budget is 0.64 ns, not 0.70, leaving about 120 ps for
       buffer and wire.
     - minor
     - Its flop and output buffer sit at the pin.
     - Sign-off output timing of ``in_credit`` at SS; the port-register skew
       check.
   * - R2-1
     - With the outer SISO writing transposed words, inner word 0 needs inner
       bits 0 to 9, which lie in nine different outer words and cannot come
       from one outer sub-window: from the second iteration the equalizer got
       the a-priori values of other bits.
     - serious
     - The outer SISO reads and writes whole words in its own order; the
       inner SISO writes transposed words to ``pi(9g + j)`` and reads the same
       addresses back, transposing again, so both directions share one map.
     - Model round-trip self-check; bench run ``noisy`` (several iterations,
       CRC passing) compared bit for bit.
   * - R2-2
     - Decided words kept per window gave the frame processor gaps of 20 bits
       (``WINDOWS`` = 2) or 56 bits (3) inside the codeword.
     - serious
     - Egress repacks 2,520 contiguous bits into 79 beats for any
       ``WINDOWS``, padding only the last beat.
     - Every bench run compares the 79 beats with the model.
   * - R2-3
     - A slice reset alone could restart its dividers one ``clk_dec`` cycle
       away from the other eleven slices and the shared front end.
     - serious
     - The phase after a reset depends only on the edge ``E0`` at which
       ``rst`` is sampled; the chip must assert ``rst`` at every slice on the
       same edge modulo four.
     - Bench run ``reset`` checks the common edges at ``E0`` + 5 + 4k after a
       pulse at each phase.
   * - R2-4
     - Scan capture (``scan_mode`` = 1, ``scan_en`` = 0) clocks ``clk_in``
       registers from ``clk_scan`` without the divider's delay, so a short
       ``clk_in`` to ``clk_dec`` path that meets hold in ``func`` fails in
       capture.
     - serious
     - A capture timing run with all registers on ``clk_scan``, repaired and
       checked for hold at both corners.
     - Sign-off's ``shift`` mode, which leaves ``scan_en`` free and so
       times capture at SS and FF (see C-1).
   * - R3-1
     - With lane ``l`` of every word holding inner offset ``j + 9l``, two outer
       words of one inner sub-window whose input errors sit at the same place
       in their words put their ten inner flips in pairs at most 8 bits
       apart: input bits 1,006 and 1,801 changed only 5 PPM symbols, 2,520
       input pairs lay at distance 5, and 23 of 50 noisy codewords failed.
     - serious
     - A per-word lane map ``sigma_j``, a fixed table of nine permutations;
       weight-2 minimum distance 12 (504 pairs), 5 of 50 noisy codewords
       failing.
     - Model check ``weight_two_distance`` (fails below 12); bench run
       ``noisy`` compared bit for bit.

Closure findings
----------------

Reading the signed-off repository against the requirements found the cases
C-1 to C-5 and H-1. The table gives each failing case, the fix and the test
or run that covers it. The README gives the figures and runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covered by
   * - C-1
     - The scan mode held ``scan_en`` at 1 and the capture constraints held it
       at 0, so the enable's paths from its port through its tree to about
       22,800 scan-enable pins and the clock gates' test enables were timed in
       no signed-off mode. A tree arriving after 10 ns less the 3.0 ns budget
       and 0.30 ns uncertainty at SS, or a capture hold miss at FF, passed.
     - ``shift`` keeps ``scan_mode`` at 1 and leaves ``scan_en`` free, so one
       mode times shift, capture and the enable at both corners. The own
       capture check is retired.
     - Sign-off runs ``shift-1`` (old layout) and the whole sign-off runs;
       ``make report-scan-timing`` gives the enable's latest arrival and the
       shift and capture slack apart.
   * - C-2
     - The static IR drop had no figure and no split of the 3% between the
       block and the chip's grid.
     - The specification gives the block 1.0% per rail and the chip 2.0%,
       with the M7 strap pins as ideal sources for the block's analysis.
     - Sign-off's ``ir`` check, figures per rail in the README and the
       integration notes.
   * - C-3
     - Sign-off's DRC drew 84 of the die's 416 windows of 10 um, so the
       channels between macro pairs, their mouths, the macro and pin edges
       and the densest logic were not all known to be checked.
     - Further draws with other seeds until each of those regions was drawn
       (at least four further draws), each marker a finding.
     - Runs ``drc2-s11`` to ``drc2-s14`` and the whole run's draw, mapped by
       ``scripts/drc_windows.py`` (run record ``drc-1``).
   * - C-4
     - Mutation survivors 12, 104 and 110 (reads or read-data loads that no
       unit uses), 15 (a bank's clock gate held open) and 29 (the ingress
       read pointer) changed nothing at the ports, so no test caught them.
     - The specification states the rules they break, and the memory
       wrapper, the clock gate wrapper, ingress and the channel memory
       assert them.
     - ``make check-survivors`` replays each mutant in the RTL and fails
       unless the bench fails through its assertion (run ``mutants-2``).
   * - C-5
     - Hold repair had grown the block from 84,459 to 104,306 cells, and shift
       paths between clock-gate branches took 1.7 hold buffers each against
       0.4 inside a branch, because the chains ignored the branches.
     - The stitch keeps each clock-gate branch whole inside a chain, and the
       flow gives ``scan_en`` no setup budget on ``clk_dec``.
     - ``make report-growth`` (run record ``growth-1``): cross-branch shift
       paths 2,668 to 10, routed cells 101,000.
   * - H-1
     - ``WINDOWS`` accepted only 2, where the requirements accept 1 to 3.
     - ``WINDOWS`` = 1 and 3 are built and decode bit for bit with the
       model. At 3 the windows start staggered, the inner windows take the
       interleaver by its 30-symbol groups, the two shared groups are
       written once, and the last inner sub-window has 20 symbols. At 2
       synthesis gives the signed-off netlist byte for byte.
     - ``make windows`` (clean, noisy, reset, workload, hard and config at
       1, 2 and 3, run ``windows-1``); the one-access-per-macro and per-bank
       assertions at every value.

ECO review
----------

The fixed-iteration ECO of release 1.1 changes the architecture, so its plan
(*SCPPM decoder slice: ECOs and metal-only fixes*, Release 1.1: the
fixed-iteration ECO) was reviewed with only the
requirements, the specification and the interface notes beside it. The
review worked streams with the bit set and cleared, setting beats while
both buffers are taken, resets between a beat and its codeword and in mid
decode, limit 1 with the bit set, the gate equations, the scan chains and
the goals. It found no fault in the function or the gate equations. The
findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covered by
   * - E-1
     - The interface notes still gave release 1.0: bit 3 of the limit beat
       ignored, no stop rule with the bit, no reset value. A bench written
       from them expects a clean codeword with limit 8 and the bit set out
       after one iteration, where 1.1 takes eight.
     - The notes give the bit in Beat formats, Configuration order,
       Decoding and Where requests meet, marked release 1.1.
     - Runs ``fixed`` and ``fixed_reset`` of the patched bench, written from
       the notes; both fail on the 1.0 RTL.
   * - E-2
     - A front end written for 1.0 that sets bit 3 (a limit packed as four
       bits, spare bits high) gets no early stop on 1.1, and up to 15,407
       more cycles of latency.
     - The notes tell such a front end to clear the bit; bits 31:4 stay
       ignored.
     - Run ``fixed``, whose ignored bits 31:4 are random.
   * - E-3
     - Nothing tells 1.0 from 1.1: ports, pins and outline are frozen.
     - A probe at the ports in the notes (limit beat 0x0000000F and a clean
       codeword: ready 17,942 or 2,535 cycles after its last symbol), and
       the hand-off manifest names its release.
     - Run ``fixed`` (codeword 0) checks the 1.1 figure to the cycle;
       ``make handoff``.
   * - E-4
     - The plan said every net it reads follows from the limit registers'
       cones, but bit 3 reaches none. Had the FIFO held a mapped bit, a
       table write would set fixed iterations with bit 3 at 0.
     - The plan says how the net was found and why it is the raw bit (only
       symbols are mapped, at ingress).
     - ``equiv`` of the ECO sign-off proves the ECO's netlist equal to the
       changed RTL.
   * - E-5
     - The stage stopped only at six buffers at one end, while the goals
       allow 12 hold buffers in all: 16 buffers would pass the stage and
       fail sign-off.
     - The stage stops at three buffers an end and 12 in all.
     - The ECO stage's log (5 buffers, at most 3 at one end).
   * - E-6
     - The latency of a codeword was not given, and with fixed iterations it
       is known in advance.
     - The notes give it (Latency), with the model's rule.
     - The bench checks every codeword's ``out_last`` cycle in runs
       ``fixed`` and ``fixed_reset`` against the model.
   * - E-7
     - Four chains grow from 1,424 to 1,425 flops, so a tester program of
       1.0 fails on them: ``scan_out`` changes polarity.
     - The notes name chains 4, 5, 6 and 10; the hand-off carries the 1.1
       chain table.
     - The scan flush of the ECO's own checks, which reads the new table.
   * - E-8
     - The plan's net table listed ``rst_dec`` itself, which no new cell
       reads, against a count of 13.
     - ``rst_dec`` left the table and the script.
     - ``nets_rerouted`` in the ECO sign-off.
   * - E-9
     - The placement rule had no order: the flops' nets reach only new
       cells.
     - The plan gives the order: gates, then inverters and flops, then the
       chain places.
     - The ECO stage's placement log.
   * - E-10
     - The stop path's slack and the new flops' slack were only asserted.
     - The stage prints the worst setup and hold slack through each new
       cell, and the run record gives them.
     - Run record *Fixed-iteration ECO*.
   * - E-11
     - The new cells' threshold flavour was not named.
     - The plan names LVT (``_L``) for every new cell.
     - ``make check-vt`` on the ECO layout.

Recovery review
---------------

The area and power recovery of release 1.2 changes the RTL (a clock gate in
front of every macro) and the flow's margins, so its plan (*SCPPM decoder
slice: area and power recovery plan*) was reviewed with only the
requirements, the specification and the plan beside it. The review worked a
macro's first access after reset and after an idle stretch, both buffers
taken, reset in mid decode, scan shift, ``WINDOWS`` 1 and 3, hold at FF with
the new margin, the macro clock's arrival against the read and input paths,
and IR drop. Its findings, with what was done and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covered by
   * - A-1
     - The plan's 20.8 mW for the macro gates did not follow from its own
       figures: 1.345 pJ an edge on the stated clock rates gives about
       10 mW.
     - The plan derives the gain from each macro's internal power as the
       power check measured it (2.03 and 2.54 mW for the channel buffers'
       macros at 75% and 94% of edges, 1.54 and 1.50 mW for the banks), the
       share of its edges without an access taken off. ``power_mw`` holds
       the specification's 36 mW for the macros beside the view's figure.
     - Power check of ``signoff-7``: 89.13 to 67.97 mW.
   * - A-2
     - Only an edge without a request was asserted, not a request without
       an edge, so a lost write or read would have shown only through the
       beats.
     - Assertion ``macro_clock_at_request``: a request registered at one
       edge must see a macro edge at the next. It fails when the gate is
       enabled for reads only.
     - All 12 bench runs, among them ``fifo`` and ``credits`` (both buffers
       busy, then released) and ``make windows``.
   * - A-3
     - Reset in mid decode might leave a request registered, taken at the
       first edge after reset.
     - None needed: the request flop loads at every edge of its branch, and
       each branch's gate stays open for the edges after a request (a
       buffer's gate through reset and its hold cycles, a bank's gate for
       three cycles after each request), so the flop is cleared before its
       gate closes.
     - Bench runs ``reset`` and ``fixed_reset`` with both assertions; the
       four-state reset check (no X on the control outputs).
   * - A-4
     - The enable of each new gate launches at a leaf and is captured two
       levels higher, so its setup loses that difference; the plan named no
       check of it.
     - The gates' enable pins are timed as every other endpoint.
     - ``slack`` and ``constrained`` of ``signoff-7``: setup met everywhere
       (+38.8 ps worst at SS), no endpoint unconstrained.
   * - A-5
     - Against the flow's 17 ps the macro inputs miss by 24 to 44 ps, more
       than the advance, so "most" of their buffers would not go.
     - The plan says "in part". Macro inputs keep 678 hold buffers in the
       new layout, against about 2,300.
     - Cell growth count ``growth-3``.
   * - A-6
     - No skew or insertion figure was given with the macros as sinks.
     - The skew check counts the twelve macro clock pins as ``clk_dec``
       sinks.
     - ``make check-skew``: ``clk_dec`` skew 61.5 ps at SS and 37.9 ps at
       FF, insertion 334.3 ps (limits 80 and 350).
   * - A-7
     - The 9 ps margin rests on the timer's error measured on the release
       1.0 layout, with 1.6 ps to spare.
     - Sign-off, not the margin, decides: hold is met at SS and FF in both
       modes.
     - ``signoff-7``: hold +10.2 ps worst (FF). The per-endpoint
       correlation was not repeated on the new layout (open).
   * - A-8
     - The scan-mode pass of the hold ECO had no stated uncertainty.
     - It reads the scan mode's constraints with the flow's 17 ps.
     - ``signoff-7`` hold in shift mode, and the scan flush of all 16
       chains on the placed and final netlists (``make check-scan``).
   * - A-9
     - The hold cells HB1xp67 to HB4xp67 were freed without knowing why the
       platform barred them, and they are weak.
     - Power recovery may not use them, so they stand only on hold paths.
     - ``electrical``, ``drc`` and ``lvs`` of ``signoff-7``.
   * - A-10
     - The 30 ps setup margin of power recovery rests on one worst-slack
       pair, not on each endpoint, and hold after recovery was not named.
     - The hold repair runs after the recovery, in both modes.
     - ``signoff-7``: setup +38.8 ps at SS (goal 20 ps), hold met. A
       per-endpoint setup correlation was not made (open).
   * - A-11
     - The targets were not netted: 11,005 less 7,000 leaves 4,005 hold
       buffers, and the area is close to its target.
     - The run record gives each measure's effect.
     - ``growth-3`` (3,410 hold buffers), ``signoff-7`` (14,934.9 um2).
   * - A-12
     - The specification said in one place that the RTL implements
       ``WINDOWS`` 1 and 2 and in another 1, 2 and 3.
     - The specification now says the RTL decodes at every value.
     - ``make windows`` at 1, 2 and 3 with the new assertions.
   * - A-13
     - IR drop: the macros now draw current in bursts, which a static
       analysis cannot show.
     - None. Static drop is checked as before; dynamic drop is not run.
     - ``ir`` of ``signoff-7`` (0.44%, 3.09 mV). Dynamic drop is open.
   * - A-14
     - The function's equality across the change rests on the macro
       model's behaviour without an edge; mutants of the gate enable change
       no port.
     - The specification's clock gate section carries the rule, and the two
       assertions answer mutants of the enable in the survivor replay.
     - ``equiv`` and ``rtl`` of ``signoff-7`` and ``make
       equivalence-final`` prove the netlist equal to the RTL; the default
       mutation draw met its bars (93.3% and 80%).

Speed grade review
------------------

The 1.25 GHz grade (specification, Speed grade at 1.25 GHz) was reviewed
twice with only the requirements, the specification and the grade's plan.
The first review gave SG-1 to SG-3, which shaped the grade's limits and the
plan. The second hunted failing cases at the new period by arithmetic from
the same documents and gave G-1 to G-10. Runs named here are those of the
grade's run record.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covered by
   * - SG-1
     - At the 1.0 GHz grade's 1.30 ns, ``in_credit`` would have 0.25 ns,
       less than the ``clk_in`` insertion alone.
     - Every port keeps its 1.0 GHz delays, and ``in_credit`` alone gets
       1.04 ns because the chip retimes the credit return
       (``func_1g25.sdc``).
     - Sign-off port timing of the grade at SS and FF, and the interface
       slacks in the integration notes.
   * - SG-2
     - The phase outputs and the scan ports in ``func`` keep 0.50 ns from
       the mean ``clk_dec`` arrival, and ``clk_out_phase`` would miss by
       about 54 ps with its register at the south.
     - The plan and the configuration state these budgets, and both phase
       registers (with the credit register) are placed beside their pins.
     - Sign-off timing of ``clk_*_phase`` and the placed-timing table of
       ``runs/grade-1.rst``.
   * - SG-3
     - A grade that shared the design description with the 1.0 GHz grade
       would run the bench and power check at 1.0 ns, or sign off the other
       grade's layout.
     - Each grade has its own design description (``design_1g25.json``),
       build folder, constraints and layout settings.
     - The grade's whole sign-off run, whose power check takes the workload
       at 0.8 ns.
   * - G-1
     - ``in_credit`` fails if ``clk_in`` insertion reaches the 420 ps
       target: 0.512 - 0.441 - 0.075 ns leaves nothing.
     - The credit register sits at its pin. ``clk_in`` insertion is
       measured, not taken from the target.
     - ``make check-skew GRADE=1g25`` (``clk_in`` insertion 334.5 ps at SS)
       and sign-off's port timing of ``in_credit``.
   * - G-2
     - ``scan_in`` and ``scan_out`` in ``func`` have 0.276 ns, and chains are
       stitched by location.
     - Seen on trial-1 (-12.5 ps at ``scan_in[1]``, port skew 107 ps). Fixed
       at its cause: a macro gate no longer hangs on its branch's clock gate
       output, and the flow's extra 15 ps of hold at ``scan_in`` is left to
       the shift-mode ECO. No head or tail register was added, so the chains
       keep the 1.0 GHz grade's plan.
     - Sign-off setup and port skew of the grade's whole run.
   * - G-3
     - A combinational path from ``out_ready`` to an ``out_*`` output would
       need 3.60 ns against 3.104 ns.
     - None needed: such a path would fail setup by at least 0.49 ns in
       ``func``, and the grade's sign-off setup passes.
     - Sign-off setup at SS in ``func`` of the grade's whole run.
   * - G-4
     - Crossing budgets must include the capture clock's uncertainty, and
       ``clk_dec`` to ``clk_out`` is the tightest (0.624 ns before skew
       derate).
     - The SDC carries each clock's own uncertainty, so sign-off times each
       pair with it. The crossings were not planned by hand: the trees came
       within 44.2 ps at SS.
     - Sign-off setup and hold of the grade at SS and FF, and the crossing
       skews of ``make check-skew`` (-44.2 ps ``clk_dec``/``clk_in``, 25.1 ps
       ``clk_dec``/``clk_out`` at SS).
   * - G-5
     - In shift and capture the divided trees lose the divider's path, and
       hold cells for shift lengthen ``func`` crossings.
     - The clock tree stage delays ``clk_scan`` at the divided muxes (12
       cells), and the hold ECO repairs in shift mode as well as ``func``.
     - Sign-off hold in ``shift`` at SS and FF, the scan shift simulation of
       the routed netlist (``make check-scan``) and ``make report-growth``.
   * - G-6
     - The macro clock arrival has no target, and the macro's own gate
       delays it.
     - The macros arrive with their registers: 286 to 303 ps at SS against
       a register mean of 283 ps. Read paths are outside the 3,889 worst
       endpoints at SS.
     - ``make check-skew GRADE=1g25`` with the macros as sinks, sign-off's
       clock checks (pulse width included), and the cone table of
       ``runs/grade-1.rst``.
   * - G-7
     - Every ``clk_dec`` path under +194 ps at 1.0 GHz fails at 0.8 ns, not
       only the worst cone.
     - The grade was synthesized at 0.8 ns rather than timed on release
       1.2's netlist, so every cone was built for the new period.
     - Cone table of ``runs/grade-1.rst`` and the grade's sign-off setup.
   * - G-8
     - The block's IR share is 1.0% (7 mV) while the limit is 3%, and the
       current rises by at least 1.25.
     - None needed: the grade reads 0.43% (3.0 mV) in trial-2.
     - Sign-off IR of the grade's whole run, read against the block's 7 mV.
   * - G-9
     - The locked limits carry no budget for the phase outputs, the scan
       ports or the shift mode.
     - The grade's configuration adds them, as the 1.0 GHz grade's does.
     - Sign-off's ``constrained`` and ``sdc`` checks of the grade.
   * - G-10
     - The chip's credit register adds one ``clk_in`` cycle for the front
       end.
     - The integration notes state that the five cycles count at the block
       pin and that the chip's register comes on top.
     - The integration notes of release 1.3. No bench case with the credit
       return delayed was built, because the locked bench has none.

Spare cell review
-----------------

The spare-cell plan (specification, Spare cells and metal-only fixes) was
reviewed with the requirements, the plan, release 1.3's README and run
record, the flow and sign-off configurations and the sign-off command's
notes on frozen designs and ECOs. The review gave SP-1 to SP-5. Runs named
here are those of ``runs/spares-1.rst``, ``runs/rehearsal-1.rst`` and
``runs/release-1.4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covered by
   * - SP-1
     - Sign-off's cell area counts the spares, so the 1.0 GHz grade's
       15,100 um2 goal, set for release 1.2's 14,938.7 um2 of logic, would
       fail with any growth of the rebuild.
     - The goal keeps 15,100 um2 for the logic and takes the spares' own
       Liberty area on top (293.816 um2 for 2,892 spare cells, so 15,393.9
       um2), stated with its derivation in the grade's configuration.
     - The goals check of the 1.0 GHz base's whole sign-off runs, and the
       split of logic and spare area in the base record (``make
       report-growth``). The first spare base failed it at 15,217 um2
       under the old goal, and a second at 15,399 um2 under the new one,
       which led to the power recovery fix.
   * - SP-2
     - Reordering the chains after the tree would not remove the shift-path
       hold buffers, which buy the last few ps of a uniform 17 ps target,
       and would move chain ends away from the scan pins.
     - The chain order stays. The repair's hold target is set per class of
       capturing cell from the measured difference of the flow's timer to
       sign-off on each grade's first spare base, with a 2 ps cushion
       (1.0 GHz 15.5 and 16 ps, 1.25 GHz 16.5 and 15.5 ps).
     - ``make margin`` on both first spare bases
       (``runs/excerpts/margin-2-1g0.txt``, ``margin-2-1g25.txt``), the hold
       buffer count of each grade at global route and at the end (``make
       report-growth``), and sign-off hold of the bases at SS and FF.
   * - SP-3
     - Behind the island's fractional-drive cells a 30 um detour costs 40 to
       80 ps at SS, more than the room above the +20 ps goal, and the macro
       channels had no island.
     - Islands carry ``INVx4`` and ``BUFx4``. The specification gives the
       cost of a detour per driver and the slack that a fix needs, and each
       channel gets a small island of flops, hold buffers and buffers.
     - The rehearsal's fix paths against those figures, and the bases'
       global route with the channel islands in (no overflow).
   * - SP-4
     - A fix register on the nearest leaf of its domain would often take
       another gated branch or the ungated tree, which equivalence fails,
       and would lose up to about 17 ps of common-path credit on hold.
     - A fix register takes a leaf of its RTL register's own gated branch,
       or an ungated leaf with a hold select from spares. The hand-off spare
       list gives each island's nearest leaf of every branch.
     - The rehearsal's equivalence (sign-off's and the own check) and its
       hold at SS and FF, with a gated register.
   * - SP-5
     - A ``dont_touch`` spare flop stops the tree builder, the stitch takes
       every cell with scan pins, and the chain check requires every scan
       flop in a chain.
     - Spare flops are placed fixed without ``dont_touch``, kept from the
       stitch by name and from repair by name after the tree, and left out
       of the chain check by name with the reason. A fix splices each spare
       flop that it uses into one of the shortest chains.
     - The tree stage of both bases, the floorplan check's chain item on
       both bases, and the rehearsal's chain check and scan shift.

Iteration count review
----------------------

The plan of release 1.5 (*SCPPM decoder slice: specification*, Iteration
count in the last beat) was reviewed with the requirements, the RTL of the
channel memory, decode control and egress, the spare bases' records and the
rehearsal. The review gave IC-1 to IC-4. Release 1.5 built the count in
metal only and release 1.6 has it in the trunk's RTL, so each row names what
covers it in the trunk, and then what covered it in release 1.5 (run records
``eco-iterations-1`` and ``release-1.5``). The trunk's runs are those of
release 1.6 (``signoff-14``, ``signoff-16``, ``fold-1``, ``release-1.6``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covered by
   * - IC-1
     - A count kept per buffer and selected by the drain pointer reaches
       beat 78 after the channel memory has freed the buffer and turned
       ``drain_next``, so every codeword would leave with the other
       buffer's count. The inverted pointer fails under back-pressure,
       when a third codeword refills the first buffer and ends its decode
       before the first codeword's beat 78 leaves.
     - Egress takes the count into 4 registers at drain start, beside the
       CRC flag. Until then the buffer's limit field keeps it, written at
       ``dec_done``, since nothing reads the field between decode start and
       drain start and the next fill begins only after drain start.
     - Trunk: the bench compares every beat with the model's, so bits 27:24
       of every beat 78 are checked in each of the 12 runs, and the
       ``backpressure`` run plays the ``order`` case first. It lets codeword
       0 out beat by beat until codeword 2's beats get credits (71 beats at
       one and two windows, 72 at three), while codeword 2 fills buffer 0
       and ends its decode. The RTL checks ``count_kept_at_fill``,
       ``count_kept_while_draining`` and ``done_while_draining`` act in
       every run. The order checker (``tests/order_check.sv``) runs beside
       sign-off, which refuses a bind in its bench: in every bench run
       (``make sim-checkers``), in the ``WINDOWS`` runs at 1, 2 and 3 with
       the order case (``make windows-checkers``), and on a copy whose
       ``dec_done`` writes the other buffer's field, which must fail it
       (``make checker-faults``). In the release run on 421ba68 and in CI
       on the same commit every bench run passed with the checker bound in
       in both grades, the ``backpressure`` run saw one decode end before
       beat 78 of its buffer's previous codeword left, and all five broken
       copies failed; ``make windows-checkers`` passed 27 of 27 in CI.
       Release 1.5: on the patched copy each RTL check was seen to fire on a
       broken copy, the drain-pointer copy failed 10 of 12 runs and the
       inverted-pointer copy the ``backpressure`` and ``fifo`` runs, the
       order checker passed 12 of 12 runs of both grades and failed 10 of 12
       on a copy whose ``dec_done`` writes the other buffer's field, and the
       ``WINDOWS`` runs passed 24 of 24.
   * - IC-2
     - The fix was first counted as about 20 gates. The scan flop has only
       an inverted output, each hold select needs the register's true value,
       and the lines need drivers, so the fix is nearer 30 to 35 cells with
       12 to 16 two-input selects.
     - The ECO stage counted the fix cell by cell against the islands within
       reach before it edited, and used ``AOI22xp5`` fed from inverted
       outputs where that saved an inverter.
     - Trunk: synthesis builds the count from the RTL, so the count of cells
       no longer limits it. Equivalence of the placed netlist to the RTL
       passed in CI on 421ba68, of the final netlist in the own checks of
       both layouts, and sign-off's ``equiv`` check in ``signoff-14`` and
       ``signoff-16``; ``fold-1`` gives the count's cells as synthesized.
       Release 1.5: the
       stage's plan and its master table (45 and 49 spares, of 13 and 18
       islands in reach, *SCPPM decoder slice: release history*, Release
       1.5), and the frozen check of the whole runs with 0 cells added,
       removed, resized or moved.
   * - IC-3
     - The list of changed views left out the scan chain table, although
       each spliced flop lengthens its chain and can flip the polarity at
       its ``scan_out``.
     - The chain table is a changed view, and the integration notes give
       each changed chain's length and polarity.
     - Trunk: the integration notes give each chain's length and polarity
       in the first release 1.6 layouts against release 1.5 (*SCPPM decoder
       slice: integration notes*, Release 1.6). The scan flush with each
       layout's chain table passed in the own checks of both grades, and the
       release 1.6 hand-off carries the chain tables. Release 1.5: the scan
       flush of each ECO
       layout with its new chain table and the hand-off manifest of release
       1.5.
   * - IC-4
     - The rehearsal took a gated register with large slack and one
       island. This fix puts every register on the ungated ``clk_dec`` tree
       behind a hold select, with lines of about 100 um.
     - The ECO stage built the hold selects, took ungated leaves, drove
       the lines from ``INVx4`` and ``BUFx4``, and reported each fix path's
       setup and hold at SS and FF against the specification's figures.
     - Trunk: the count registers and their paths are placed and timed with
       the rest of the layout, so the whole sign-off runs of both grades
       cover them (``signoff-14``, ``signoff-16``, both ``SIGNOFF PASS``).
       ``make report-count`` gives +258.5 and +205.9 ps of setup at SS into
       the limit fields (``fold-1``). Release 1.5: the
       fix-path tables of the ECO record (+201.0 and +89.7 ps of setup at SS
       on the limit registers) and the whole sign-off runs ``eco-3`` and
       ``eco-4``.

Release 1.7 faults
------------------

Four faults of the released RTL and one weakened proof were found after
release 1.6 and mended together for release 1.7 (run record ``mend-1``).
Each row gives the case that showed it, the mend, and the check that fails
on the RTL before the mend (9c2ae95^) and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covered by
   * - RF-1
     - With the CRC register preset to 0 the all-zero word is a codeword.
       When every slot value is equal (a lost link counts 0 in every slot,
       a saturated detector 15) every branch ties, ties decide 0, and the
       slice sends a frame of zeros with ``out_crc_pass`` at 1 after one
       iteration.
     - The CRC is CRC-32/MPEG-2 (preset all ones). Window 0 clears its
       syndrome share to 0xE5E59769, the preset's share over 2,518 bits.
       Specification, model, cases and RTL changed together.
     - The ``hard`` run plays the ``dark`` case first (1,680 symbols of
       0x00000000, 0xFFFFFFFF and 0xF0000000 at reset settings and again at
       spill 3) and fails on any expected or received beat with
       ``out_crc_pass`` at 1. On 9c2ae95^ it fails at codeword 0 beat 0.
       The model's known answer is the MPEG-2 check value, and a model test
       requires the all-zero and all-one words to fail.
   * - RF-2
     - With a pool of 8 credits on one credit line, the reset grant or the
       credits of the beats that waited through a stall keep the line busy,
       so at full rate every later credit comes 6 ``clk_in`` cycles after
       its beat, against the requirement's 5. The interface notes and the
       bench allowed a credit "in the cycle after the credit before it".
     - A pool of 7 credits. The interface and integration notes state the
       requirement's rule with no exception for a busy line.
     - The bench checks every counted credit against its own beat's
       acceptance plus 5 cycles, after the grant, at full rate and after
       each stall (``fifo``, ``workload``, ``hard`` and the other runs time
       between 1,674 and 8,370 beats each). On 9c2ae95^ all 12 runs fail at
       the first beat (credit in cycle 8, due by 7). The four-state bench
       checks the grant of 7.
   * - RF-3
     - The interleaver's bank gates were shut through reset, so the
       wrappers' request and capture registers kept their power-up values
       and the first bank edge of the first decode gave the macro a stale
       access and loaded ``rdata`` without a read
       (``read_word_after_read``).
     - Every gate is open through reset: the bank gates through reset and
       three edges after, the SISO window gates while ``rst`` is high, as
       the buffer gates already were.
     - ``make check-powerup``: one reset from a random power-up state of
       each of 12 modules, seeds 1 to 8, at ``WINDOWS`` 1, 2 and 3, then a
       codeword checked beat by beat. On 9c2ae95^ 30 of the 288 runs fail
       (every ``sram_256x64`` seed and two ``interleaver`` seeds at each
       ``WINDOWS`` value); none fails after the mend. The hold-open of the
       SISO window gates changes no run: with the window modules random,
       9c2ae95^ passes as well.
   * - RF-4
     - The four interleaver wrappers had no test enable, so in shift their
       macros were clocked only while a shifted request register held 1.
     - The wrappers take ``scan_en`` as test enable, as the channel
       memory's do.
     - ``make check-scan-mode``: in shift every clock gate, the twelve
       macros' included, must rise once per ``clk_scan`` cycle with its
       functional enable forced to 0. On 9c2ae95^ every shift run fails at
       the four interleaver macros.
   * - RF-5
     - The equivalence job set ``golden_x`` to ``dont_care`` whenever the
       reference named an undriven or x net. The only such lines were RF-4's
       four undriven pins, so every proof since release 1.2 accepted any
       value there.
     - ``golden_x`` is free, and an undriven net in the reference fails the
       target before the proof.
     - A reference written from 9c2ae95^ fails the target on its four
       undriven lines; the synthesized, placed and final netlists of both
       release 1.7 layouts are proved with ``golden_x`` free (``mend-1``).
