# scppm_slice: SCPPM decoder slice with ISI equalization

`scppm_slice` decodes one serially concatenated PPM codeword at a time for an
optical ground-terminal receiver: 1,680 8-PPM symbols of photon counts in,
2,520 decided bits out, after up to eight iterations of an equalizer SISO
(max-log BCJR over accumulator state and last-slot spill) and an outer SISO
(4-state rate-1/2 code), with CRC-32 early stop. Bit 3 of the limit beat turns
early stop off, and bits 27:24 of each codeword's last beat give the number of
iterations that it took. The block is one flat layout in ASAP7 with `clk_dec`
at 1.0 GHz or, in its second grade, 1.25 GHz, `clk_in` and `clk_out` divided by
2 and 4 inside it, about 84,000 cells after synthesis and twelve
`fakeram_256x64` macros. The sizing parameter `WINDOWS` takes 1, 2 or 3, and
the layout is made at 2. Release 1.6 lays out both grades anew from the trunk's
RTL, which now holds the iteration count that release 1.5 built as a metal-only
fix. Earlier releases, their pictures and how to rebuild them are in
[SCPPM decoder slice: release history](doc/releases.rst).

![Routed layout, 1.0 GHz grade](doc/layout.jpg)

The picture is drawn by `make picture` with the spare islands highlighted,
from the 1.0 GHz layout of the release run `release-1.6` on 421ba68 (the
layout of `signoff-14`).

## Targets and results

Release 1.6's figures come from the recorded whole runs `signoff-14` (1.0 GHz,
layout of a76e0b6) and `signoff-16` (1.25 GHz, layout of 67cb54a), from the
own checks on those layouts, from the layout record `fold-1`, and from the
release run on 421ba68, which rebuilds the same layouts. Release 1.5's figures come
from the recorded whole runs `eco-3` (1.0 GHz) and `eco-4` (1.25 GHz) on the ECO
layouts of 20d2c22 with the patched copy of 6f03f35, from the own checks on
those layouts, and from the release run `release-1.5` on db6df02, whose code
builds the same layouts. Rows that only an ECO layout has read "no ECO" for
release 1.6.

| target | limit | 1.0 GHz, 1.6 | 1.25 GHz, 1.6 | run, commit of 1.6 | 1.0 GHz, 1.5 | 1.25 GHz, 1.5 | run, commit of 1.5 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| iteration count in bits 27:24 of beat 78 | every codeword, 1 to 8 | compared on every codeword of 12 runs | the same | `signoff-14`, `signoff-16` bench | compared on every codeword of 12 runs | the same | `eco-3`, `eco-4` bench, 6f03f35 |
| cycles a codeword, 8 iterations, `WINDOWS` = 2 | at most 18,000 | 17,612 | 17,612 | bench run `workload` of `signoff-14`, `signoff-16` | 17,612 | 17,612 | bench run `workload` of `eco-3`, `eco-4` |
| lock, design, bench, coverage, mutants | pass; mutants 85% / 70% | pass, 12 runs, 93.3 / 80% | pass, 12 runs, 93.3 / 80% | `signoff-14`, `signoff-16` | pass, 12 runs, 93.3 / 80% | pass, 12 runs, 93.3 / 80% | `eco-3`, `eco-4`, 20d2c22 |
| gate-level simulation, equivalence, structure, crossings | pass | pass | pass | `signoff-14`, `signoff-16` | pass | pass | `eco-3`, `eco-4`, 20d2c22 |
| frozen: base layers, pins, pin order, outline | 0 cells added, removed, resized or moved | no ECO | no ECO | | 0, 104 nets rerouted (at most 120) | 0, 107 nets rerouted (at most 120) | `eco-3`, `eco-4`, 20d2c22 |
| equivalence of the final netlist to the RTL | proven | proven | proven | own checks | proven through the resynthesis, registers paired by the ECO stage's map | the same | own checks, 20d2c22 |
| mutation survivors answered by assertions or the bench | fail the bench | 23 of 23, unmutated benches pass | the same | own checks; `mutants-5`, 64c4d30 | 16 of 16, unmutated benches pass; 20 of 20 with the seed-6 entries | the same | own checks, 20d2c22; `mutants-4`, c1c8e0d |
| spares in use (logic, island hold buffers) | within the islands in reach | 0 of 2,952 | 0 of 3,042 | `fold-1` | 45 (42, 3) of 2,892 | 49 (47, 2) of 3,042 | `eco-iterations-1`, 20d2c22 |
| cells after layout (logic, spares, no fill, taps or decap) | at most 100,000 | 95,822 | 97,851 | `signoff-14`, `signoff-16` | 95,338 | 98,242 | `eco-3`, `eco-4`, 20d2c22 |
| die area (goal) | at most 40,810 um2 | 40,809 um2 | 40,809 um2 | `signoff-14`, `signoff-16` | 40,809 um2 | 40,809 um2 | `eco-3`, `eco-4`, 20d2c22 |
| cell area, logic + spares (1.0 GHz goal) | 15,100 um2 + release 1.4's spares, 293.8 um2 = 15,393.9 | 15,222.7 um2 | 15,691.7 um2 | `signoff-14`, `signoff-16` | 15,196.5 um2 | 15,693.2 um2 | `eco-3`, `eco-4`, 20d2c22 |
| setup slack at SS, `func` / `shift` (goal) | at least +20 ps each | +45.2 ps / +4.45 ns | +39.7 ps / +4.46 ns | `signoff-14`, `signoff-16` | +46.9 ps / +4.44 ns | +44.3 ps / +4.45 ns | `eco-3`, `eco-4`, 20d2c22 |
| setup slack of the fix paths at SS (flow's timer) | at least +20 ps | no ECO | no ECO | | +201.0 ps | +89.7 ps | `eco-iterations-1`, 20d2c22 |
| hold slack, worst of both modes and corners | met | +4.2 ps (FF, `shift`) | +8.3 ps (FF) | `signoff-14`, `signoff-16` | +8.0 ps (FF) | +7.8 ps (FF) | `eco-3`, `eco-4`, 20d2c22 |
| hold buffers, flow's and islands' | at most 4,000 | 2,710 | 2,384 | `fold-1` | 2,603 (2,600 + 3) | 3,489 (3,487 + 2) | `eco-iterations-1`, 20d2c22 |
| routing, LVS (metal to pins), antenna | clean | pass | pass | `signoff-14`, `signoff-16` | pass | pass | `eco-3`, `eco-4`, 20d2c22 |
| DRC | clean | 0 judged markers, 84 of 416 windows | the same | `signoff-14`, `signoff-16` | 0 judged markers, 84 of 416 windows | the same | `eco-3`, `eco-4`, 20d2c22 |
| clock skew within `clk_dec`, SS / FF, macros counted | at most 80 ps | 57.9 / 32.4 ps | 48.6 / 36.6 ps | own checks | 60.4 / 37.5 ps | 42.2 / 26.8 ps | own checks, 20d2c22 |
| clock skew `clk_dec` with `clk_in` / `clk_out`, SS | at most 80 ps | 23.5 / 16.1 ps | -39.7 / -25.5 ps | own checks | -6.0 / -18.0 ps | 39.7 / -7.2 ps | own checks, 20d2c22 |
| insertion `clk_dec` / `clk_in` / `clk_out`, SS | 350 / 420 / 420 ps | 320.2 / 297.9 / 294.0 ps | 328.2 / 329.7 / 315.2 ps | own checks | 334.0 / 301.3 / 303.7 ps | 336.5 / 346.3 / 310.3 ps | own checks, 20d2c22 |
| SLVT share of cells | at most 28% | 0.0% | 2.1% | own checks | 0.0% | 3.1% | own checks, 20d2c22 |
| scan chains | 16, equal within one flop | 1,424 to 1,425, flushed | the same | own checks | 1,424 to 1,425, flushed with the new table | the same | own checks, 20d2c22 |
| control outputs known after reset | no X | pass | pass | own checks | pass | pass | own checks, 20d2c22 |
| static IR drop | 1.0% block share of 3% | 0.344% | 0.430% | `signoff-14`, `signoff-16` | 0.378% | 0.579% | `eco-3`, `eco-4`, 20d2c22 |
| power, workload at TT | 1.0 GHz goal at most 84.0 mW | 67.91 mW | 85.61 mW | `signoff-14`, `signoff-16` | 68.13 mW | 84.89 mW | `eco-3`, `eco-4`, 20d2c22 |
| Liberty views against the flat layout, each port | within 2 ps | 1.20 ps | 0.58 ps | own checks | 1.30 ps | 0.94 ps | own checks, 20d2c22 |
| LEF abstract | unchanged | outline and each pin's edge and layer kept; 106 of 113 pins moved along their edge, up to 96.7 um | 91 of 113 moved, up to 36.7 um | `release-1.6` hand-off, 421ba68 | byte for byte the base's | the same | `release-1.5` hand-off, db6df02 |
| standalone hand-off SDC against the sign-off SDC, each interface | equal within 0.01 ps | 56 of 56 | 56 of 56 | `release-1.6` hand-off, 421ba68 | 56 of 56 | 56 of 56 | `release-1.5` hand-off, db6df02 |
| release run (`make signoff SIGNOFF_FLAGS=--release`, clean checkout, empty build) | `SIGNOFF PASS`, own checks pass | `SIGNOFF PASS` (29 passed), own checks 9 of 9, checkers 12 of 12, 5 broken copies caught | the same | `release-1.6`, 421ba68 | `SIGNOFF PASS` (30 passed), own checks 9 of 9 | the same | `release-1.5`, db6df02 |
| continuous integration (`make ci`, fresh checkout, empty environment) | pass, about 20 minutes | pass in 25 min 10 s beside the release run, and in 21 min 49 s on an idle machine on a227b17, both grades | the same runs | `.ci/run`, 421ba68 and a227b17 | pass in 16 min 37 s, both grades | the same run | `.ci/run`, db6df02 |

## Using it

The project needs the machine's sign-off command `signoff`, the ASAP7 flow
(the OpenROAD flow scripts with the ASAP7 platform, named by `FLOW_HOME`),
Python 3 with NumPy, OpenROAD and OpenSTA, Verilator, Yosys and KLayout. The synthesis, place-and-route, simulation and equivalence tools, with
their versions and the steps that each one runs, are named in `tools/` and its
[README](tools/README.rst).

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
and the model's self-checks once, then for each grade synthesis, the layout
through placement, the floorplan check, equivalence of the placed netlist to
the RTL, the sign-off command's early run on the placed DEF, and the bench
with the order check and the power-intent checks bound in, every run and
their broken copies; the 1.25 GHz grade's bench runs at 0.8 ns. The order
case runs at `WINDOWS` 1, 2 and 3 once.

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
| `signoff SIGNOFF_FLAGS=--release` | every stage to GDS and the hand-off views, then the whole sign-off in both modes at both corners and the own checks; a release passes `--release` |
| `handoff` | routed database, GDS, LEF, Liberty and SPEF at SS and FF, final netlist, chain table, spare list, both modes' SDC and the standalone SDC of each mode and corner, with a manifest; the SDC is checked against the last whole sign-off run |
| `own-checks` | skew with the macros as sinks, threshold share, scan flush, four-state reset, scan-mode bench, replay of the mutation survivors, comparator proofs, equivalence of the final netlist to the RTL and the views read back against the flat layout |
| `rehearsal` | a scripted metal-only fix on the grade's routed layout, its sign-off and own checks |
| `spare-list` | every spare of the routed layout with its master, place and island, and each island's nearest clock leaves |
| `picture` | `doc/layout.jpg`, or `doc/layout_1g25.jpg` with `GRADE=1g25` |
| `equivalence-mapped` | equivalence of a metal-only fix's netlist to a synthesis of the fixed RTL through a register map (`MAPPED_NETLIST`, `MAPPED_MAP`) |

## Open items

- Pins: the release 1.6 layouts keep the outline and each pin's edge and
  layer, but not the pin positions or their order along each edge, because
  the pin placer places the pins after global placement of each new layout
  and no table holds them to release 1.5's places (106 of 113 pins moved at
  1.0 GHz, up to 96.7 um; 91 at 1.25 GHz, up to 36.7 um; `release-1.6`
  hand-off). The chip must take the new LEF abstract. Holding the pins needs
  the placer to take release 1.5's positions from a table and a new layout
  of both grades; it was not done. The two grades' LEF abstracts differ from
  each other too, as in releases 1.3 to 1.5, so a slot that takes either
  grade holds for the outline and pin edges only.
- CI took 25 min 10 s on 421ba68 beside the release run and 21 min 49 s on
  an idle machine on a227b17, against about 20 minutes asked; the order case
  at every `WINDOWS` value and the bound checkers add about 4 minutes.
- The rehearsal's sign-off was not run on the release 1.6 layouts; its stage
  and own checks were (`rehearsal-2`).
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
- Cells: about 84,000 after synthesis (84,105 and 86,229 in the release 1.6
  syntheses) against about 50,000 in the requirements. The planned size was
  corrected to the measured one (`synth-1`). After layout the release 1.6
  layouts have 95,822 cells at 1.0 GHz and 97,851 at 1.25 GHz against the
  limit of 100,000 (`signoff-14`, `signoff-16`). The first 1.25 GHz layout had
  99,677, of which 4,210 hold buffers (`fold-1`).
- The 1.0 GHz cell area goal takes release 1.4's spares (2,892 cells, 293.8
  um2) on top of 15,100 um2. The first release 1.6 layout places 2,952 spares
  (299.9 um2), so its logic keeps 6.1 um2 less than 15,100 um2.
- Pending, tool: the sign-off command refuses a bind in its bench (its
  `bench/inside` item), because its gate-level and mutant checks build the
  same bench on netlists, so the order checker and the power-intent checks
  are not in the sign-off bench and count in none of its mutation figures.
  The smallest own check stands in: `make sim-checkers` and `checker-faults`
  run after the own checks in each grade's `make signoff` and in `make ci`,
  and `make windows-checkers` in `make ci`. In sign-off itself the order rule
  is held by three per-cycle RTL checks and the `backpressure` run.
- The bench checks each fixed codeword's `out_last` cycle against the model's
  latency rule, whose 334-cycle term was measured on this RTL. A fault that
  reads the current setting in place of the buffered copy cannot be seen at
  the ports.
- The chip's credit register adds one `clk_in` cycle for the front end
  (*SCPPM decoder slice: integration notes*, Release 1.3), but no bench run
  delays the credit return.
- Mutation: sign-off's mutants are made in a flat netlist without assertions,
  so its draws keep listing survivors that the RTL assertions or the scan-mode
  bench answer, which `make check-survivors` shows failing (20 entries).
  Three seed-6 entries fail power-intent checks that are bound into the RTL
  by the replay and `make sim-checkers`, not in the sign-off bench. On the
  folded RTL sign-off's draw catches 28 of 30 and 16 of 20 in both grades,
  the replay catches 23 of 23 per grade, six comparator bits are proved
  (`make check-comparators`), and survivors 92, s3-12, s3-17 and s3-103 keep
  written arguments (`mutants-5`).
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
  again from its first release 1.6 layout (14.5 and 15 ps, `margin-3`). The
  same table on the 1.0 GHz layout asks 14.5 and 15 ps, but that layout keeps
  release 1.4's 15.5 and 16 ps, with which it was recorded before the table
  was read (2,710 hold buffers, hold +4.2 ps). The table was not read again
  on the final 1.25 GHz layout.
- In release 1.4's 1.25 GHz base the power recovery of the hold ECO ended
  2 ps under its aim and was taken back by the router, so that grade kept its
  repaired sizes (3.1% SLVT, 84.88 mW).
- The spare flops' clocks are tied low, so 204 and 210 registers of the first
  release 1.6 layouts are unclocked. Sign-off passes them, and the chain check
  leaves the unused ones out by name.
- Scan ports in `func` have 0.276 ns at 1.25 GHz. No head or tail register was
  added at the scan pins, so a chain that starts or ends on a late branch can
  use up that budget. Release 1.3's layout passed with +47.8 ps at SS.
- Clock gates for the 1,203 ungated registers that hold most cycles (1.2 to
  1.7 mW by the study) were not built.
- IR drop is checked static only. The macros' current comes in bursts, and no
  dynamic analysis was run.
- Macro inputs kept 717 hold buffers at 1.0 GHz and 862 at 1.25 GHz in
  release 1.4's bases, because the macro clock is taken two tree levels above
  its registers' leaf.
- DRC: each whole sign-off run draws 84 of the 416 windows. No window map was
  made of a spare base or a release 1.6 layout, and the maps of releases 1.2
  and 1.3 drew none of the 12 channel mouths, which now hold the channel
  islands.
- The router's own timer times a gate whose inputs share a net as if they
  switch together, so the flow's repairs are somewhat pessimistic against
  sign-off on such paths.
