# scppm_slice: SCPPM decoder slice with ISI equalization

`scppm_slice` decodes one serially concatenated PPM codeword at a time for
an optical ground-terminal receiver: 1,680 8-PPM symbols of photon counts
in, 2,520 decided bits out, after up to eight iterations of an equalizer
SISO (max-log BCJR over accumulator state and last-slot spill) and an outer
SISO (4-state rate-1/2 code), with CRC-32 early stop. Bit 3 of the limit
beat turns early stop off, so a codeword decodes exactly its limit of
iterations. It is one flat block in ASAP7 with `clk_dec` at 1.0 GHz or, in
its second grade, 1.25 GHz, `clk_in` and `clk_out` divided by 2 and 4 inside
it, about 84,000
cells after synthesis and twelve `fakeram_256x64` macros. The sizing
parameter `WINDOWS` takes 1, 2 or 3; the layout is made at 2.

![Routed layout, 1.0 GHz grade](doc/layout.jpg)

![Routed layout, 1.25 GHz grade](doc/layout_1g25.jpg)

**Release 1.5** puts the number of iterations that each codeword took, 1
to 8, into bits 27:24 of its beat 78, for the frame processor's link-margin
tracking; every other beat, flag and cycle count is unchanged (*SCPPM
decoder slice: interface*, Egress). It is the first functional change made
in metal only: an ECO stage (`make eco-layout`) builds it on release 1.4's
routed base of each grade from the spare cells alone, with every cell,
fill, tap and decap at its master and place (*SCPPM decoder slice:
specification*, Iteration count in the last beat, a metal-only fix). The
count is written into the buffer's limit field at the end of the decode and
taken by egress at drain start, so it reaches beat 78 of its own codeword
under back-pressure too. The fix takes 45 spares in the 1.0 GHz grade and
49 in the 1.25 GHz grade, 4 of them spare flops spliced into four scan
chains, and about 105 rerouted nets. The trunk keeps release 1.4's RTL,
bench and cases, so `make` still rebuilds both bases byte for byte; the
RTL, model, case and bench changes are `eco/iteration_count.patch`, which
make applies to a copy. Both grades' ECO layouts are **signed off**: the
recorded whole runs `eco-3` (1.0 GHz) and `eco-4` (1.25 GHz) each ended
`SIGNOFF PASS` (29 passed) in both modes at both corners, with `[frozen]`
keeping the base layers, pins, pin order and outline (0 cells added,
removed, resized or moved), and all nine own checks passed on each,
equivalence to the patched RTL through the stage's register map included
(`runs/eco-iterations-1.rst`). The release run on commit db6df02, from a clean checkout and an empty
build folder, rebuilt both bases byte for byte and both ECO layouts and
ended `SIGNOFF PASS` (30 passed) for each grade's ECO configuration, with
all nine own checks passed on each ECO layout, in 86.6 minutes
(`runs/release-1.5.rst`). Four scan chains of
each grade now hold 1,425 flops and end inverted; the integration notes
list them.

The iteration-count fix of release 1.5 on each grade's base (`make
eco-picture`, ECO layouts of the release run on db6df02): spare islands in
green, the spares in use in purple, the nets that the ECO stage made in
orange; the second picture of each grade is the fix's area with the other
signal and clock wires hidden.

![ECO layout, 1.0 GHz grade](doc/layout_eco.jpg)

![Fix area, 1.0 GHz grade](doc/layout_eco_fix.jpg)

![ECO layout, 1.25 GHz grade](doc/layout_eco_1g25.jpg)

![Fix area, 1.25 GHz grade](doc/layout_eco_fix_1g25.jpg)

**Release 1.4** rebuilt both grades on spare-cell bases, so that a
functional fix can be made in metal only once the masks exist: every cell,
fill, tap and decap keeps its master and place, and only wires and vias
change (*SCPPM decoder slice: specification*, Spare cells and metal-only
fixes). Each base carries grid islands of 30 spare cells about 22 um apart
over the logic (11 um by 22 um over the busiest SISO logic) and a small
island of flops, hold buffers and buffers in each of the six macro
channels: 100 islands and 2,892 cells (293.8 um2) in the 1.0 GHz grade and
105 islands and 3,042 cells (309.0 um2) in the 1.25 GHz grade. The RTL,
function, cycle counts, outline, pins, macro placement, grid and chain plan
are release 1.3's, and both layouts are new. Both grades are **signed
off**: the recorded whole runs `signoff-11` (1.0 GHz) and `signoff-12`
(1.25 GHz) each ended `SIGNOFF PASS` (28 passed) in both modes at both
corners with their goals met, and all nine own checks passed for each
(`runs/spares-1.rst`, `runs/release-1.4.rst`). The release run on commit ddaaa4f, from a clean checkout and an empty build folder, ended `SIGNOFF PASS` (29 passed) for each grade, with its goals met and its record check passed, and all nine own checks passed for each; it rebuilt both final DEFs byte for byte.
A scripted metal-only rehearsal fix (`make rehearsal`, `runs/rehearsal-1.rst`) rebuilds a gated register and its five-gate cone from spares on each routed base, clocks it from its own gated branch and splices it into a short chain; both rehearsals ended `SIGNOFF PASS` (29 passed) in configurations with the grades' limits and a `[frozen]` table that kept the base layers, pins, pin order and outline (0 cells added, removed, resized or moved; 15 and 16 nets rerouted), and their scan flush, equivalence and skew checks passed. The hand-off of each grade lists every spare with its
master, place and island, and each island's nearest clock leaf of every
gated branch and of the ungated trees (`make spare-list`).

Release 1.3 added the 1.25 GHz grade (`GRADE=1g25`, `clk_dec` at 0.8 ns,
build folder `build/1g25`) beside the 1.0 GHz grade (`GRADE=1g0`, the
default), from one trunk, with its own sign-off configuration, design
description, constraints and layout settings (*SCPPM decoder slice:
specification*, Speed grade at 1.25 GHz). It is built from its own
commit, 1243353 (`runs/release-1.3.rst`), which this release leaves as it
was. The testbench and cases are those of release 1.1 in both grades.

## Releases

| release | commit | what it is | sign-off | rebuilt from its commit by |
| --- | --- | --- | --- | --- |
| 1.0 | b5ac48b | first layout, 10 bench runs | `signoff-6` (`SIGNOFF PASS`, 29 passed), release run `release-1.0` | `make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | eb09f8e | fixed iterations, an ECO of 14 cells and 5 hold buffers on release 1.0's routed database, 12 bench runs | `eco-2` (`SIGNOFF PASS`, 29 passed), release run `release-1.1` (both layouts) | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff` |
| 1.2 | aa2a3aa | area and power recovery: macro clock gates, new layout from synthesis, 12 bench runs | `signoff-7` (`SIGNOFF PASS`, 28 passed, recorded), release run `release-1.2` (29 passed) | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff` |
| 1.3 | 1243353 | two speed grades: release 1.2's layout at 1.0 GHz and a new layout at 1.25 GHz, 12 bench runs each | `signoff-9` (1.0 GHz) and `signoff-8` (1.25 GHz), both `SIGNOFF PASS` and recorded; release run `release-1.3` (29 passed for each) | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff` (both grades) |
| 1.4 | ddaaa4f | spare-cell bases of both grades for metal-only fixes, with a scripted rehearsal fix on each, 12 bench runs each | `signoff-11` (1.0 GHz) and `signoff-12` (1.25 GHz), both `SIGNOFF PASS` and recorded; release run `release-1.4` | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff` (both grades) |
| 1.5 | db6df02 | iteration count in beat 78, a metal-only fix of release 1.4's bases from spares (45 and 49 spares, 104 and 107 nets rerouted), 12 bench runs each on the patched RTL | `eco-3` (1.0 GHz) and `eco-4` (1.25 GHz), both `SIGNOFF PASS` and recorded; release run `release-1.5` | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff` (both grades) |

Release 1.1 was made as an ECO on the routed database of release 1.0
(*SCPPM decoder slice: fixed-iteration ECO*): a patch to the RTL, model,
cases and bench, and a scripted stage that added 14 cells and five hold
buffers and routed only the 43 changed nets. Its release run on eb09f8e
rebuilt both layouts byte for byte and ended `SIGNOFF PASS` for each
(`runs/release-1.1.rst`). The trunk has folded the patch in, and the ECO
stage and its configuration are left to their commit.

## Targets and results

Figures of release 1.5 come from the recorded whole runs `eco-3` (1.0 GHz)
and `eco-4` (1.25 GHz) on the ECO layouts of commit 20d2c22 with the
patched copy of 6f03f35 (the code of the release commit db6df02 builds the
same layouts), with their own checks (`make eco-own-checks`) and the ECO
stage's record (`runs/eco-iterations-1.rst`). Release 1.4's figures are
those of its README at 8596269 (`signoff-11`, `signoff-12`). Own-check
figures name their make target.

| target | limit | 1.25 GHz, 1.5 | 1.25 GHz, 1.4 | 1.0 GHz, 1.5 | 1.0 GHz, 1.4 | run of 1.5 |
| --- | --- | --- | --- | --- | --- | --- |
| iteration count in bits 27:24 of beat 78 | every codeword, 1 to 8 | compared on every codeword of 12 runs | 0 | compared on every codeword of 12 runs | 0 | `eco-4`, `eco-3` bench |
| cycles a codeword, 8 iterations, `WINDOWS` = 2 | at most 18,000 | 17,612 | 17,612 | 17,612 | 17,612 | bench run `workload` |
| lock, design, bench, coverage, mutants | pass; mutants 85% / 70% | pass, 12 runs, 93.3 / 80% | the same | pass, 12 runs, 93.3 / 80% | the same | `eco-4`, `eco-3` |
| gate-level simulation, equivalence, structure, crossings | pass | pass | pass | pass | pass | `eco-4`, `eco-3` |
| frozen: base layers, pins, pin order, outline | 0 cells added, removed, resized or moved | 0, 107 nets rerouted (at most 120) | | 0, 104 nets rerouted (at most 120) | | `eco-4`, `eco-3` |
| equivalence of the final netlist to the RTL | proven | proven through the resynthesis, registers paired by the stage's map | proven | proven through the resynthesis, registers paired by the stage's map | proven | `make eco-own-checks` |
| mutation survivors answered by assertions or the bench | fail the bench | 16 of 16, unmutated benches pass; 20 of 20 with the seed-6 entries (`runs/mutants-4.rst`) | the same list (18 of 18 items with the two unmutated benches) | 16 of 16, unmutated benches pass; 20 of 20 with the seed-6 entries | the same list | `make eco-own-checks`, `make check-survivors` in the patched copies |
| spares in use (logic, island hold buffers) | within the islands in reach | 49 (47, 2) of 3,042 | none | 45 (42, 3) of 2,892 | none | `runs/eco-iterations-1.rst` |
| cells after layout (logic, spares, no fill, taps or decap) | at most 100,000 | 98,242 | 98,242 | 95,338 | 95,338 | `eco-4`, `eco-3` |
| die area (goal) | at most 40,810 um2 | 40,809 um2 | 40,809 um2 | 40,809 um2 | 40,809 um2 | `eco-4`, `eco-3` |
| cell area, logic + spares (1.0 GHz goal) | 15,100 um2 + spares' 293.8 = 15,393.9 | 15,693.2 um2 | 15,693.2 um2 | 15,196.5 um2 | 15,196.5 um2 | `eco-4`, `eco-3` |
| setup slack at SS, `func` / `shift` (goal) | at least +20 ps each | +44.3 ps / +4.45 ns | +44.0 ps / +4.45 ns | +46.9 ps / +4.44 ns | +46.9 ps / +4.44 ns | `eco-4`, `eco-3` |
| setup slack of the fix paths at SS (flow's timer) | at least +20 ps | +89.7 ps | | +201.0 ps | | `make eco-paths` |
| hold slack, worst of both modes and corners | met | +7.8 ps (FF) | +7.8 ps | +8.0 ps (FF) | +8.0 ps | `eco-4`, `eco-3` |
| hold buffers, flow's and islands' | at most 4,000 | 3,489 (3,487 + 2) | 3,487 | 2,603 (2,600 + 3) | 2,600 | `runs/eco-iterations-1.rst` |
| routing, LVS (metal to pins), antenna | clean | pass | pass | pass | pass | `eco-4`, `eco-3` |
| DRC | clean | 0 judged markers, 84 of 416 windows | the same | 0 judged markers, 84 of 416 windows | the same | `eco-4`, `eco-3` |
| clock skew within `clk_dec`, SS / FF, macros counted | at most 80 ps | 42.2 / 26.8 ps | 42.2 / 27.3 ps | 60.4 / 37.5 ps | 60.4 / 37.5 ps | `make eco-own-checks` |
| clock skew `clk_dec` with `clk_in` / `clk_out`, SS | at most 80 ps | 39.7 / -7.2 ps | 39.7 / -8.2 ps | -6.0 / -18.0 ps | -6.3 / -17.9 ps | `make eco-own-checks` |
| insertion `clk_dec` / `clk_in` / `clk_out`, SS | 350 / 420 / 420 ps | 336.5 / 346.3 / 310.3 ps | 336.4 / 346.2 / 310.3 ps | 334.0 / 301.3 / 303.7 ps | 334.0 / 301.3 / 303.5 ps | `make eco-own-checks` |
| SLVT share of cells | at most 28% | 3.1% | 3.1% | 0.0% | 0.0% | `make eco-own-checks` |
| scan chains | 16, equal within one flop | 1,424 to 1,425, flushed with the new table | 1,424 to 1,425 | 1,424 to 1,425, flushed with the new table | 1,424 to 1,425 | `make eco-own-checks` |
| control outputs known after reset | no X | pass | pass | pass | pass | `make eco-own-checks` |
| static IR drop | 1.0% block share of 3% | 0.579% | 0.579% | 0.378% | 0.378% | `eco-4`, `eco-3` |
| power, workload at TT | 1.0 GHz goal at most 84.0 mW | 84.89 mW | 84.88 mW | 68.13 mW | 68.12 mW | `eco-4`, `eco-3` |
| Liberty views against the flat layout, each port | within 2 ps | 0.94 ps | 0.93 ps | 1.30 ps | 1.30 ps | `make eco-own-checks` |
| LEF abstract | unchanged | byte for byte the base's | | byte for byte the base's | | `make eco-views` |
| standalone hand-off SDC against the sign-off SDC, each interface | equal within 0.01 ps | 56 of 56 (reference pins are the ECO sign-off's) | 56 of 56 | 56 of 56 (reference pins are the ECO sign-off's) | 56 of 56 | `make check-handoff-sdc` on the release checkout |
| release run (`make signoff SIGNOFF_FLAGS=--release`, clean checkout, empty build) | `SIGNOFF PASS`, own checks pass | `SIGNOFF PASS` (30 passed), own checks 9 of 9 | `SIGNOFF PASS` (29 passed) | `SIGNOFF PASS` (30 passed), own checks 9 of 9 | `SIGNOFF PASS` (29 passed) | `release-1.5` on db6df02 |
| continuous integration (`make ci`, fresh checkout, empty environment) | pass, about 20 minutes | pass in 16 min 37 s on db6df02 (beside the release run), both grades, with the patched model and bench | 17 min 50 s | | | `.ci/run` |

## Using it

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks and the model's self-checks once, then for each grade synthesis and
the layout through global placement, the floorplan check, equivalence of
the placed netlist to the RTL and the sign-off command's early run on the
placed DEF, for the 1.25 GHz grade its bench at 0.8 ns, and for each grade
the ECO patch applied to a copy (CI fails when it does not apply), with the
patched model's self-checks, the patched RTL's design and bench checks and
the order check of the iteration count (`make eco-order-check`).

Every target takes `GRADE=1g0` (the default, build folder `build`) or
`GRADE=1g25` (`build/1g25`). `make signoff` and `make handoff` take both
grades in turn unless `GRADE` is given. `make signoff` rebuilds every stage
of the base from a clean checkout to GDS, the hold ECO included, and its
hand-off views, applies the ECO patch to a copy and synthesizes it, runs
the metal-only ECO stage on the base's routed database and writes the ECO's
views, then runs the whole sign-off of the ECO layout
(`signoff/scppm_slice_eco.toml` and `signoff/scppm_slice_1g25_eco.toml`)
and the project's own checks on it (`make eco-own-checks`: skew with the
macros as sinks, threshold share, scan flush with the new chain table,
four-state reset, the scan-mode bench, the replay of the mutation
survivors, the comparator proofs, equivalence of the final netlist to the
patched RTL and the views read back against the flat layout). `make
base-signoff` does the same for the base alone, release 1.4's layout
(`signoff/scppm_slice.toml`, `signoff/scppm_slice_1g25.toml`, `make
own-checks`). A release passes `SIGNOFF_FLAGS=--release`. `make
eco-source` applies `eco/iteration_count.patch` to a copy in
`$(BUILD)/eco/source` and fails when it does not apply; `make eco-synth`,
`eco-sim`, `eco-windows`, `eco-ci` and `eco-function` run the copy's
synthesis, bench, `WINDOWS` runs and function checks. `make eco-layout`
runs the ECO stage into `$(BUILD)/eco/layout`, `make eco-paths` times each
fix path in both modes at both corners, and `make eco-equivalence` proves
the ECO netlist equal to the patched RTL through the stage's register map. `make eco-order-check` runs the patched bench with a checker of the count's
order rule bound in (`ECO_ORDER_FAULT=1` runs it on a broken copy, where it
must fail). `make handoff` collects the routed database, GDS,
LEF, Liberty and SPEF at SS and FF, final netlist, scan chain table, both
modes' SDC and the standalone SDC of each mode and corner into
each grade's `handoff` folder, with a manifest of files, release, grade and commit, and checks
the SDC against the last whole sign-off run. `make check-handoff-sdc` reads
the standalone SDC back. `make picture` draws `doc/layout.jpg`, and `make eco-picture` the ECO layout's pictures (`doc/layout_eco*.jpg`).
`make windows` runs the testbench at `WINDOWS` 1, 2 and 3, the fixed runs
included. `make drc-coverage` maps the windows that sign-off's DRC drew.
`make report-growth` counts the cells that the layout added by class and
stage, splits cell area into logic and spares and holds the hold buffers to
4,000. `scripts/power_by_class.py` splits a sign-off run's power by class,
unit, macro and clock gate. `make spare-list` writes the spare list of the
routed layout, which `make handoff` includes. `make margin` compares the
flow's timer with a whole sign-off run per endpoint class, which sets the
hold targets. `make rehearsal` runs the metal-only rehearsal fix on the
grade's routed base in `$(BUILD)/rehearsal`, signs it off with its own
configuration (`signoff/scppm_slice_rehearsal.toml`,
`signoff/scppm_slice_1g25_rehearsal.toml`) and runs its own checks.

Required tools: the machine's `signoff` command (the project's sign-off),
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and OpenSTA, Verilator,
KLayout, GNU tar, and Python 3 with NumPy, all from the ASAP7 kit's
machine image.

## Where things are

| folder | content |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface notes, unit notes, ECO plan of release 1.1, recovery plan of release 1.2, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `sim/` holds the macro and kit-cell models for simulation |
| `model/` | bit-exact reference model, case generator and self-checks |
| `tb/`, `tests/cases/` | top-level testbench and the model's cases, fixed since release 1.1 |
| `eco/` | the iteration-count patch of release 1.5 (RTL, model, case generator, cases, bench) and the script that writes it from two trees |
| `constraints/` | SDC for `func`, `shift` and the flow, with `func` and flow files of the 1.25 GHz grade (`*_1g25.sdc`) |
| `flow/` | floorplan, power grid, scan, placement and routing scripts and settings |
| `tools/` | the tool include, synthesis script and tool notes |
| `scripts/` | own checks and hand-off scripts |
| `signoff/` | sign-off configuration and locked limits of each grade |
| `runs/` | table of runs and a record of each |

## Open items

- Release 1.5's fix: the router redrew 6 and 7 neighbour nets of the fix
  (1.0 and 1.25 GHz), so not every other wire is the base's; the frozen
  check keeps base layers, pins, pin order and outline and passes. Splicing
  only the changed nets' wiring into the base's DEF was not built.
- Release 1.5's standalone hand-off SDC files keep release 1.4's budgets
  and read back 56 of 56, but are not byte for byte release 1.4's: each
  names the reference leaf that the ECO layout's sign-off took, another
  register than in release 1.4 (*SCPPM decoder slice: integration notes*,
  Release 1.5). The LEF abstracts are byte for byte release 1.4's.
- The fix took 42 and 47 logic spares, above the 30 to 35 first counted,
  because the selects' enables need complements and the lines need drivers
  (`runs/eco-iterations-1.rst`). At 1.25 GHz the limit registers keep
  +89.7 ps of setup at SS in the flow's timer, against +161.8 ps in the base.
- The order of IC-1 is held by three per-cycle RTL checks in the sign-off
  bench; the whole rule is checked by `make eco-order-check` (a checker
  bound into the patched bench, every run of both grades, in CI), which
  came after the release run and is not one of the nine own checks. The
  `order` case holds codeword 0 after 71 beats, which works only from 70 to
  72 beats at `WINDOWS` = 2.
- Mutants: no mutant of sign-off's draw falls in the new logic, which
  faulty copies cover instead (`runs/eco-iterations-1.rst`). A second draw
  (seed 6) left survivors 5, 15, 29, 90, 100 and 106; three change only
  power and now fail power-intent checks that are bound into the RTL for
  the replay only, one fails the scan-mode bench and two are comparator
  bits that are proved (`runs/mutants-4.rst`). These entries came after the
  release run, which replayed 16 survivors; they were run on the trunk and
  the patched copy (23 of 23 each), not in a new release run, and the
  sign-off bench does not hold the power-intent checks.
- The own equivalence of the ECO layout is a chain of two proofs (the
  patched RTL against its resynthesis, then the ECO netlist against the
  resynthesis with registers paired by name), and reads the two lock-up
  latches as buffers, since they lie only on scan paths.
- The trunk keeps release 1.4's RTL, bench and cases until a later release
  makes a new layout and folds the patch in.
- Spare reach: most of ingress and about half of the interleaver sit in the
  edge channels, where a cell has its channel's three islands within 30 um
  and no fourth, so an 8-register fix there reaches farther than the plan's
  30 um (specification, Spare cells and metal-only fixes, Reach).
- Detour cost: the specification's figures come from the SS Liberty tables
  with one averaged wire RC and one receiving stage, not from a timed
  layout. At 10 um only an `INVx4` fits within the +20 ps setup goal.
- Hold targets rest on one layout per grade, the first spare base. The
  final bases were not measured again; their sign-off hold (+8.0 and
  +7.8 ps at FF) is the check. Hold at FF is about 2 ps lower than in
  release 1.3 because the repair no longer over-shoots.
- The 1.25 GHz grade's power recovery in the hold ECO ends 2 ps under its
  aim and is taken back by the router, so that grade keeps its repaired
  sizes (3.1% SLVT, 84.88 mW).
- The spare flops' clocks are tied low, so 196 and 206 registers of the
  ECO layouts (200 and 210 of the bases) are unclocked; sign-off passes them, and the chain check leaves
  the unused ones out by name.
- Views: the read-back now reads the flat layout as the views were
  written, without the arcs that case analysis disables (`runs/views-3.rst`).
  Read as sign-off reads it, release 1.2's layout was 2.26 ps off at SS, of
  which 1.53 ps is the slew that sign-off's timer takes from the held inputs
  of the clock muxes. A top that reads the views sees the `clk_out`
  registers up to about 1.5 ps earlier at SS than the block's sign-off
  does. The spare bases were read back only the way the views are written.
- Scan ports in `func` have 0.276 ns at 1.25 GHz. No head or tail register
  was added at the scan pins, so a chain that starts or ends on a late
  branch can use up that budget; the grade passes with +47.8 ps at SS.
- The chip's credit register adds one `clk_in` cycle for the front end. The
  integration notes say so, but no bench run delays the credit return,
  because the locked bench has none.
- Clock gates for the 1,203 ungated registers that hold most cycles (1.2 to
  1.7 mW by the study) were not built.
- IR drop is checked static only (0.38% and 0.58%); the macros' current
  comes in bursts, and no dynamic analysis was run.
- Macro inputs keep 717 hold buffers in the 1.0 GHz grade and 862 in the
  1.25 GHz grade: the macro clock is taken two tree levels above its
  registers' leaf.
- DRC: each whole sign-off run draws 84 of the 416 windows. No window map
  was made for the spare bases, and release 1.3's maps
  (`doc/drc_windows_1.2.svg`, `doc/drc_windows_1g25.svg`) drew none of the
  12 channel mouths, which now hold the channel islands.
- Sign-off's `rtl` check leaves 40 of about 69,940 compare points on
  20,000 random cycles, not on a proof. The project's own equivalence run
  proves the final netlist equal to its RTL at every point with `scan_en`
  held at 0 (`make equivalence-final`).
- Mutation survivors: sign-off's mutants are made in a flat netlist without
  assertions, so its draws keep listing the survivors that the RTL
  assertions or the scan-mode bench answer, which the own replay shows
  failing (`make check-survivors`, 18 of 18). Default-draw survivors 92 and
  99 of release 1.0 keep written arguments (`runs/mutants-1.rst`); four
  comparator bits are proved by `make check-comparators` and four other
  survivors are argued (`runs/mutants-2.rst`, `runs/mutants-3.rst`).
- The bench checks each fixed codeword's `out_last` cycle against the
  model's latency rule, whose 334-cycle term was measured on this RTL. A
  fault that reads the current setting in place of the buffered copy cannot
  be seen at the ports.
- `WINDOWS` 1 and 3 are simulated against the model (`windows-2`) but not
  laid out, equivalence-checked or signed off.
- Release runs cannot write the record: the sign-off command refuses
  `--record` with `--release`, so the release run's record check compares
  with `eco-3` and `eco-4` (release 1.4's with `signoff-11` and
  `signoff-12`). The 1.25 GHz ECO DEF of the release run is compared with
  `eco-4` by its stage summary and figures, since that run's DEF hash was
  not kept; the 1.0 GHz one is byte for byte `eco-3`'s.
- The views: delay arcs carry no derate while setup and hold arcs do, so a
  top applies the block's 5% cell derates to the block's arcs. The
  read-back compares only the worst edge of each port and no clock arcs.
- The router's own timer times a gate whose inputs share a net as if they
  switch together, so the flow's repairs are somewhat pessimistic against
  sign-off on such paths.
- Cells: about 84,000 after synthesis against about 50,000 in the
  requirements; the planned size was corrected to the measured one, and the
  size check passes (`runs/synth-1.rst`).
