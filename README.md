# scppm_slice: SCPPM decoder slice with ISI equalization

`scppm_slice` decodes one serially concatenated PPM codeword at a time for an
optical ground-terminal receiver: 1,680 8-PPM symbols of photon counts in,
2,520 decided bits out, after up to eight iterations of an equalizer SISO
(max-log BCJR over accumulator state and last-slot spill) and an outer SISO
(4-state rate-1/2 code), with CRC-32/MPEG-2 early stop. Bit 3 of the limit beat turns
early stop off, and bits 27:24 of each codeword's last beat give the number of
iterations that it took. The block is one flat layout in ASAP7 with `clk_dec`
at 1.0 GHz or, in its second grade, 1.25 GHz, `clk_in` and `clk_out` divided by
2 and 4 inside it, about 84,000 cells after synthesis and twelve
`fakeram_256x64` macros. The sizing parameter `WINDOWS` takes 1, 2 or 3, and
the layout is made at 2. Release 1.7 mends four faults of release 1.6's RTL
(the CRC is now CRC-32/MPEG-2, preset all ones; the pool is 7 credits, so
that every credit returns within 5 `clk_in` cycles; every clock gate is open
through reset; the interleaver macros' gates take the test enable), proves
equivalence with `golden_x` free, and lays out both grades anew from the
mended RTL. Earlier releases, their pictures and how to rebuild them are in
[SCPPM decoder slice: release history](doc/releases.rst).

![Routed layout, 1.0 GHz grade](doc/layout.jpg)

The picture is drawn by `make picture` with the spare islands highlighted,
from the 1.0 GHz layout of release 1.7 (the layout of `signoff-17`).

## Targets and results

Release 1.7's figures come from the recorded whole runs `signoff-17` (1.0
GHz) and `signoff-18` (1.25 GHz) on the layouts of the RTL of 9c2ae95 (records
on 80064a3), from the own checks, cell growth, interface and hand-off runs on
those layouts, from the run record `mend-1`, which also gives each mended
fault on the RTL before it (9c2ae95^), and from the release run
`release-1.7` on 69c1501, the release commit, which rebuilds the same
layouts. The row of the second window seam comes from the run record
`seam-1` on 9debdac, whose RTL is release 1.7's. Release 1.6's figures are those
of its recorded runs `signoff-14` and `signoff-16` and its release run on
421ba68.

| target | limit | 1.0 GHz, 1.7 | 1.25 GHz, 1.7 | run of 1.7 | 1.0 GHz, 1.6 | 1.25 GHz, 1.6 | run of 1.6 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| CRC with every slot value equal (lost or saturated link) | `out_crc_pass` 0 on every beat | 0 on all 474 beats of six codewords | the same | bench run `hard` (`dark` case) of `signoff-17`, `signoff-18` | 1 on every beat, after one iteration | the same | `mend-1`, on 9c2ae95^ |
| credit return while a channel buffer is free | within 5 `clk_in` cycles of acceptance | every credit of 12 runs within 5, after the grant, at full rate and after each stall | the same | bench of `signoff-17`, `signoff-18` | 6 cycles at full rate after the grant or a stall | the same | `mend-1`, on 9c2ae95^ |
| reset from a random power-up state, then a codeword | no assertion, every beat as the model's | 288 of 288 runs (12 modules, 8 seeds, `WINDOWS` 1 to 3) | the same RTL | own checks (`check-powerup`) | 258 of 288, 30 fail (`read_word_after_read`) | the same RTL | `mend-1`, on 9c2ae95^ |
| `scan_en` at 1 opens every clock gate | each gate rises once per `clk_scan` cycle | every gate, the 12 macros' included, at `WINDOWS` 1 to 3 | the same RTL | own checks (`check-scan-mode`) | the 4 interleaver macro gates fail | the same RTL | `mend-1`, on 9c2ae95^ |
| iteration count in bits 27:24 of beat 78 | every codeword, 1 to 8 | compared on every codeword of 12 runs | the same | `signoff-17`, `signoff-18` bench | compared on every codeword of 12 runs | the same | `signoff-14`, `signoff-16` bench |
| cycles a codeword, 8 iterations, `WINDOWS` = 2 | at most 18,000 | 17,612 | 17,612 | bench run `workload` of `signoff-17`, `signoff-18` | 17,612 | 17,612 | bench run `workload` of `signoff-14`, `signoff-16` |
| lock, design, bench, coverage, mutants | pass; mutants 85% / 70% | pass, 12 runs, 93.3 / 80% | pass, 12 runs, 93.3 / 80% | `signoff-17`, `signoff-18` | pass, 12 runs, 93.3 / 80% | the same | `signoff-14`, `signoff-16` |
| gate-level simulation, equivalence, structure, crossings | pass | pass | pass | `signoff-17`, `signoff-18` | pass | pass | `signoff-14`, `signoff-16` |
| equivalence of the final netlist to the RTL | proven with `golden_x` free | proven | proven | own checks | proven, but with `golden_x` taken as any value | the same | own checks, 421ba68 |
| decode control loads the second seam's inner backward metric in every cycle but its capture (`WINDOWS` = 3) | a run fails | bench run `seam` fails at codeword 0 beat 0 (`out_crc_pass` 0, expected 1); the run passes on the RTL at `WINDOWS` 1, 2 and 3 | the same RTL | `seam-1`, 9debdac (`make windows-faults`, `make windows-checkers`) | every run passes (no run had such codewords) | the same RTL | `seam-1`, a211356 |
| mutation survivors answered by assertions or the bench | fail the bench | 25 of 25 in the replay (m7-21 and m7-94 new), unmutated benches pass | the same | `mutants-6`, f51f82c | 23 of 23, unmutated benches pass | the same | own checks; `mutants-5`, 64c4d30 |
| spares in use | within the islands in reach | 0 of 2,952 | 0 of 2,832 | `make spare-list` | 0 of 2,952 | 0 of 3,042 | `fold-1` |
| cells after layout (logic, spares, no fill, taps or decap) | at most 100,000 | 95,300 | 97,448 | cell growth of `signoff-17`, `signoff-18` | 95,822 | 97,851 | `signoff-14`, `signoff-16` |
| die area (goal) | at most 40,810 um2 | 40,809 um2 | 40,809 um2 | `signoff-17`, `signoff-18` | 40,809 um2 | 40,809 um2 | `signoff-14`, `signoff-16` |
| cell area, logic + spares (1.0 GHz goal) | 15,100 um2 + release 1.4's spares, 293.8 um2 = 15,393.9 | 15,205.6 um2 | 15,635.2 um2 | `signoff-17`, `signoff-18` | 15,222.7 um2 | 15,691.7 um2 | `signoff-14`, `signoff-16` |
| setup slack at SS, `func` / `shift` (goal) | at least +20 ps each | +45.9 ps / +4.42 ns | +45.3 ps / +4.45 ns | `signoff-17`, `signoff-18` | +45.2 ps / +4.45 ns | +39.7 ps / +4.46 ns | `signoff-14`, `signoff-16` |
| hold slack, worst of both modes and corners | met | +8.6 ps (FF, a macro input) | +8.6 ps (FF) | `signoff-17`, `signoff-18` | +4.2 ps (FF, `shift`) | +8.3 ps (FF) | `signoff-14`, `signoff-16` |
| hold buffers | at most 4,000 | 2,585 | 2,290 | cell growth of `signoff-17`, `signoff-18` | 2,710 | 2,384 | `fold-1` |
| routing, LVS (metal to pins), antenna | clean | pass | pass | `signoff-17`, `signoff-18` | pass | pass | `signoff-14`, `signoff-16` |
| DRC | clean | 0 judged markers, 84 of 416 windows | the same | `signoff-17`, `signoff-18` | 0 judged markers, 84 of 416 windows | the same | `signoff-14`, `signoff-16` |
| insertion `clk_dec` / `clk_in` / `clk_out`, SS | 350 / 420 / 420 ps | 342.8 / 303.9 / 305.3 ps | 334.1 / 308.1 / 285.8 ps | own checks of `signoff-17`, `signoff-18` | 320.2 ps / no record / no record | 328.2 ps / no record / no record | own checks, 421ba68 |
| insertion `clk_dec` / `clk_in` / `clk_out`, FF | 350 / 420 / 420 ps | 198.9 / 174.6 / 170.3 ps | 198.0 / 177.7 / 164.9 ps | own checks of `signoff-17`, `signoff-18` | 188.5 ps / no record / no record | 203.6 ps / no record / no record | own checks, 421ba68 |
| skew within `clk_dec` / `clk_in` / `clk_out`, SS, macros counted | at most 80 ps | 58.5 / 6.6 / 0.7 ps | 50.8 / 5.9 / 3.6 ps | own checks of `signoff-17`, `signoff-18` | 57.9 ps / no record / no record | 48.6 ps / no record / no record | own checks, 421ba68 |
| skew within `clk_dec` / `clk_in` / `clk_out`, FF, macros counted | at most 80 ps | 31.0 / 5.7 / 0.9 ps | 33.5 / 5.3 / 4.4 ps | own checks of `signoff-17`, `signoff-18` | 32.4 ps / no record / no record | 36.6 ps / no record / no record | own checks, 421ba68 |
| crossing skew `clk_dec` with `clk_in` / `clk_out`, SS | at most 80 ps | 23.3 / -23.1 ps | 15.2 / 21.0 ps | own checks of `signoff-17`, `signoff-18` | no record | no record | |
| crossing skew `clk_dec` with `clk_in` / `clk_out`, FF | at most 80 ps | 18.2 / -16.5 ps | 11.3 / 16.1 ps | own checks of `signoff-17`, `signoff-18` | no record | no record | |
| SLVT share of cells | at most 28% | 0.1% | 2.7% | own checks | 0.0% | 2.1% | own checks, 421ba68 |
| scan chains | 16, equal within one flop | 1,424 to 1,425, flushed | the same | own checks | 1,424 to 1,425, flushed | the same | own checks, 421ba68 |
| control outputs known after reset | no X | pass | pass | own checks | pass | pass | own checks, 421ba68 |
| static IR drop | 1.0% block share of 3% | 0.344% | 0.427% | `signoff-17`, `signoff-18` | 0.344% | 0.430% | `signoff-14`, `signoff-16` |
| power, workload at TT | 1.0 GHz goal at most 84.0 mW | 67.98 mW | 85.25 mW | `signoff-17`, `signoff-18` | 67.91 mW | 85.61 mW | `signoff-14`, `signoff-16` |
| Liberty views against the flat layout, each port | within 2 ps | 0.59 ps | 0.56 ps | own checks | 1.20 ps | 0.58 ps | own checks, 421ba68 |
| LEF abstract | unchanged | outline and each pin's edge and layer kept; pins placed anew, not counted against release 1.6 (pin table committed) | the same | `release-1.7` hand-off, 69c1501 | outline and each pin's edge and layer kept; 106 of 113 pins moved along their edge against release 1.5, up to 96.7 um | 91 of 113 moved, up to 36.7 um | `release-1.6` hand-off, 421ba68 |
| standalone hand-off SDC against the sign-off SDC, each interface | equal within 0.01 ps | 56 of 56 | 56 of 56 | `release-1.7` hand-off, 69c1501 | 56 of 56 | 56 of 56 | `release-1.6` hand-off, 421ba68 |
| release run (`make signoff SIGNOFF_FLAGS=--release`, clean checkout, empty build) | `SIGNOFF PASS`, own checks pass | `SIGNOFF PASS` (29 passed), own checks 10 of 10, checkers 12 of 12, 5 broken copies caught, DEF byte for byte that of `signoff-17` | the same, DEF that of `signoff-18` | `release-1.7`, 69c1501 | `SIGNOFF PASS` (29 passed), own checks 9 of 9, checkers 12 of 12, 5 broken copies caught | the same | `release-1.6`, 421ba68 |
| continuous integration (`make ci`, fresh checkout, empty environment) | pass, about 20 minutes | pass in 24 min 1 s beside the release run, and in 27 min 49 s on 87249b9 with nothing else running, both grades; with the `seam` run, pass in 47 min 21 s on 9debdac, where a211356 took 43 min 58 s on the same later day, each with nothing else running | the same runs | `.ci/run`, 69c1501, 87249b9, 9debdac and a211356 | pass in 25 min 10 s beside the release run, and in 21 min 49 s on an idle machine on a227b17 | the same runs | `.ci/run`, 421ba68 and a227b17 |

The crossing skews and the divided clocks' insertion of release 1.6 were
given at SS only and stand in no committed run record, so they are left out
above. Release 1.7's figures of every domain and crossing at both corners
are in the own-check excerpts of `signoff-17` and `signoff-18` and in the
integration notes (*SCPPM decoder slice: integration notes*, Release 1.7).

## Using it

The project needs the machine's sign-off command `signoff`, the ASAP7 flow
(the OpenROAD flow scripts with the ASAP7 platform, named by `FLOW_HOME`),
Python 3 with NumPy, OpenROAD and OpenSTA, Verilator, Yosys and KLayout. The synthesis, place-and-route, simulation and equivalence tools, with
their versions and the steps that each one runs, are named in `tools/` and its
[README](tools/README.rst).

The test command, which CI runs (`.ci/run`), is

    make ci

It runs once the sign-off command's lock, design, bench, coverage and mutant
checks, the model's self-checks, the bench at `WINDOWS` 1, 2 and 3 with the
order check bound in, a broken copy of decode control that the `seam` run
at three windows must fail, the power-up runs and the scan-mode gate check. Then
for each grade it runs synthesis, the layout through placement, the
floorplan check, equivalence of the placed netlist to the RTL, the sign-off
command's early run on the placed DEF, and the bench with the order check and
the power-intent checks bound in, every run and their broken copies. The
1.25 GHz grade's bench runs at 0.8 ns.

The layouts of release 1.7 need no ECO. The scripts, patches and sign-off
configurations of the two earlier functional ECOs are kept in `eco/`, outside
the build and CI, and run from a checkout of their release commits: eb09f8e
for release 1.1's fixed-iteration ECO and db6df02 for release 1.5's
metal-only iteration count ([eco/README.rst](eco/README.rst)).

Every target takes `GRADE=1g0` (the default, build folder `build`) or
`GRADE=1g25` (`build/1g25`). `make signoff` and `make handoff` take both grades
in turn unless `GRADE` is given. `make help` lists the other targets.

| target | what it does |
| --- | --- |
| `ci` | the test command above |
| `function` | the sign-off command's lock, design, bench, coverage and mutant checks |
| `sim` | every bench run of the grade's design description at the grade's clock |
| `windows` | the bench at `WINDOWS` 1, 2 and 3 against the model's cases for each value |
| `sim-checkers`, `windows-checkers`, `checker-faults` | the bench with the order check and the power-intent checks bound in: every run, the `WINDOWS` runs with the order case, and broken copies that each check must fail |
| `windows-faults` | broken copies whose run is a `WINDOWS` run (the second seam's inner backward metric, `seam` at three windows) |
| `signoff SIGNOFF_FLAGS=--release` | every stage to GDS and the hand-off views, then the whole sign-off in both modes at both corners and the own checks; a release passes `--release` |
| `handoff` | routed database, GDS, LEF, Liberty and SPEF at SS and FF, final netlist, chain table, spare list, both modes' SDC and the standalone SDC of each mode and corner, with a manifest; the SDC is checked against the last whole sign-off run |
| `own-checks` | skew and insertion of every domain and crossing with the macros as sinks, threshold share, scan flush, four-state reset, reset from random power-up states, scan-mode bench with every clock gate, replay of the mutation survivors, comparator proofs, equivalence of the final netlist to the RTL and the views read back against the flat layout |
| `rehearsal` | a scripted metal-only fix on the grade's routed layout, its sign-off and own checks |
| `spare-list` | every spare of the routed layout with its master, place and island, and each island's nearest clock leaves |
| `picture` | `doc/layout.jpg`, or `doc/layout_1g25.jpg` with `GRADE=1g25` |
| `equivalence-mapped` | equivalence of a metal-only fix's netlist to a synthesis of the fixed RTL through a register map (`MAPPED_NETLIST`, `MAPPED_MAP`) |

## Open items

- Pins: each new layout keeps the outline and each pin's edge and layer,
  but not the pin positions or their order along each edge, because the pin
  placer places the pins after global placement and no table holds them.
  Release 1.6 moved 106 of 113 pins at 1.0 GHz (up to 96.7 um) and 91 at
  1.25 GHz against release 1.5, and release 1.7 places them anew again. No
  LEF of release 1.6 was kept in the repository, so release 1.7's moves
  against it were not counted; release 1.7's pin tables are committed
  (`runs/excerpts/pins-1.7-1g0.tsv`, `pins-1.7-1g25.tsv`, written by
  `scripts/lef_pins.py` from the hand-off LEF) so that the next release can
  be compared. The chip must take the new LEF abstract. The two grades' LEF
  abstracts differ from each other too, so a slot that takes either grade
  holds for the outline and pin edges only.
- CI took 24 min 1 s on 69c1501 beside the release run and 27 min 49 s on
  87249b9 with nothing else running (release 1.6: 25 min 10 s and 21 min
  49 s), against about 20 minutes asked; the bench at every `WINDOWS` value with the
  bound checkers, the power-up runs and the bound checkers of each grade add
  about 5 minutes. On a later day the same machine took 43 min 58 s on
  a211356 and 47 min 21 s on 9debdac, which adds the `seam` run at three
  values and its broken copy, each with nothing else running; the sign-off
  command's mutant check alone took 482 s and 591 s in them
  (`runs/excerpts/ci-seam-1.txt`).
- The metal-only rehearsal was not run on the release 1.7 layouts, neither
  its stage, its own checks nor its sign-off. Its stage and own checks last
  passed on release 1.6's layouts (`rehearsal-2`).
- Release runs cannot write the record, because the sign-off command refuses
  `--record` with `--release`. A release run's record check therefore compares
  with the last recorded whole runs of each grade.
- The views carry no derate on their delay arcs, while setup and hold arcs do,
  so a top applies the block's 5% cell derates to the block's arcs. The
  read-back compares only the worst edge of each port and no clock arcs, and
  reads the flat layout without the arcs that case analysis disables. Read as
  sign-off reads it, release 1.2's layout was 2.26 ps off at SS, so a top sees
  the `clk_out` registers up to about 1.5 ps earlier than the block's sign-off
  does (`views-3`).
- `WINDOWS` 1 and 3 are simulated against the model but not laid out,
  equivalence-checked or signed off.
- Cells: about 84,000 after synthesis (84,149 and 86,240 in the release 1.7
  syntheses) against about 50,000 in the requirements. The planned size was
  corrected to the measured one (`synth-1`). After layout the release 1.7
  layouts have 95,300 cells at 1.0 GHz and 97,448 at 1.25 GHz against the
  limit of 100,000 (cell growth of `signoff-17` and `signoff-18`). A 1.25 GHz
  layout of the release 1.6 RTL once had 99,677, of which 4,210 hold buffers
  (`fold-1`).
- The 1.0 GHz cell area goal takes release 1.4's spares (2,892 cells, 293.8
  um2) on top of 15,100 um2. The 1.0 GHz layouts of releases 1.6 and 1.7
  place 2,952 spares (299.9 um2), so their logic keeps 6.1 um2 less than
  15,100 um2.
- Pending, tool: the sign-off command refuses a bind in its bench (its
  `bench/inside` item), because its gate-level and mutant checks build the
  same bench on netlists, so the order checker and the power-intent checks
  are not in the sign-off bench and count in none of its mutation figures.
  The smallest own check stands in: `make sim-checkers` and `checker-faults`
  run after the own checks in each grade's `make signoff` and in `make ci`,
  and `make windows-checkers` in `make ci`. In sign-off itself the order rule
  is held by three per-cycle RTL checks and the `backpressure` run. Tried
  again on 4435048 with both checker files in the bench's file list: the
  design check still fails (`bench/inside`, 3 places).
- The bench checks each fixed codeword's `out_last` cycle against the model's
  latency rule, whose 334-cycle term was measured on this RTL. A fault that
  reads the current setting in place of the buffered copy cannot be seen at
  the ports.
- The chip's credit register adds one `clk_in` cycle for the front end
  (*SCPPM decoder slice: integration notes*, Release 1.3), but no bench run
  delays the credit return.
- Mutation: sign-off's mutants are made in a flat netlist without assertions,
  so its draws keep listing survivors that the RTL assertions or the scan-mode
  bench answer, which `make check-survivors` shows failing (22 entries).
  Three seed-6 entries fail power-intent checks that are bound into the RTL
  by the replay and `make sim-checkers`, not in the sign-off bench. On the
  mended RTL of 9c2ae95 sign-off's draw catches 28 of 30 and 16 of 20 in both
  grades. Its two new survivors, 21 (a window gate held open) and 94 (a
  strobe's reset value inverted), are caught by bound checks in the replay
  (m7-21, m7-94), which catches 25 of 25; six comparator bits are proved
  (`make check-comparators`), and survivors 92, s3-12, s3-17 and s3-103 keep
  written arguments (`mutants-5`, `mutants-6`). The reset strobe check runs
  only in the replay, not in the checker targets, and covers the SISOs' own
  strobe registers, not the delayed copies at `WINDOWS` 3.
- Sign-off's `rtl` check leaves about 40 of 69,940 compare points on 20,000
  random cycles, not on a proof. The own equivalence proves the final netlist
  equal to the RTL at every point with `scan_en` held at 0 (`make
  equivalence-final`).
- Spare reach: most of ingress and about half of the interleaver sit in the
  edge channels, where a cell has its channel's three islands within 30 um and
  no fourth, so an 8-register fix there reaches farther than 30 um (*SCPPM
  decoder slice: specification*, Spare cells and metal-only fixes, Reach).
  This was measured on release 1.4's bases.
- Detour cost: the specification's figures come from the SS Liberty tables
  with one averaged wire RC and one receiving stage, not from a timed layout.
  At 10 um only an `INVx4` fits within the +20 ps setup goal.
- Hold targets rest on one layout per grade. The 1.25 GHz targets were taken
  from its first release 1.6 layout (14.5 and 15 ps, `margin-3`). The same
  table on the 1.0 GHz release 1.6 layout asked 14.5 and 15 ps, but the 1.0
  GHz grade keeps release 1.4's 15.5 and 16 ps. The table was not read on
  the release 1.7 layouts (2,585 and 2,290 hold buffers, hold +8.6 ps in
  both).
- In release 1.4's 1.25 GHz base the power recovery of the hold ECO ended
  2 ps under its aim and was taken back by the router, so that grade kept its
  repaired sizes (3.1% SLVT, 84.88 mW).
- The spare flops' clocks are tied low, so 204 and 196 registers of the
  release 1.7 layouts are unclocked. Sign-off passes them, and the chain check
  leaves the unused ones out by name.
- Scan ports in `func` have 0.276 ns at 1.25 GHz. No head or tail register was
  added at the scan pins, so a chain that starts or ends on a late branch can
  use up that budget. The release 1.7 layout keeps +44.7 ps at SS on the scan
  inputs (`make report-ports`, `mend-1`).
- Clock gates for the 1,203 ungated registers that hold most cycles (1.2 to
  1.7 mW by the study) were not built.
- IR drop is checked static only. The macros' current comes in bursts, and no
  dynamic analysis was run.
- Macro inputs kept 717 hold buffers at 1.0 GHz and 862 at 1.25 GHz in
  release 1.4's bases, because the macro clock is taken two tree levels above
  its registers' leaf.
- DRC: each whole sign-off run draws 84 of the 416 windows. No window map was
  made of a spare base or a release 1.6 or 1.7 layout, and the maps of releases 1.2
  and 1.3 drew none of the 12 channel mouths, which now hold the channel
  islands.
- The router's own timer times a gate whose inputs share a net as if they
  switch together, so the flow's repairs are somewhat pessimistic against
  sign-off on such paths.
- The SISO window gates are held open while `rst` is high, as every gate in
  front of registers that reset does not set. No run shows a difference: the
  power-up runs with the window modules in a random state pass on the RTL
  before the change too, because the schedule loads every window register
  before it is read.
- The power-up runs count the design's assertions from `Er`. Earlier, during
  reset, the first edges that flush the wrappers' request and capture
  registers compare with power-up samples and would fire
  `read_word_after_read` on any RTL.
- Credit timing in the bench: the credits of beats that waited through a
  stall and return before the buffer is seen free are not timed (5 of 7 per
  stall in `workload`), and an extra credit would make later credits look
  early; the credit counts catch that case, not the timing check.
- The `dark` case runs at the reset table and at spill 0 and 3 only.
- Second window seam (`WINDOWS` = 3): the `seam` case is chosen with the
  model's variant of one fault, a wrong inner backward metric carried to
  symbol 1,120 (that of symbol 1,660). It fails that fault through weak
  codewords that react to it, not through a property of every wrong metric.
  The model shows no change of its output when that metric is carried as 0,
  and other wrong metrics (symbols 1,150 and 1,630) change two of its four
  codewords each. A probe with the same inversion on the seam's other three
  captures: the `seam` run fails the outer forward and outer backward ones
  and passes the inner forward one, and whether any output can show that
  one was not examined (`seam-1`). The first seam was not part of this
  work.
