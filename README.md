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

**Release 1.4** rebuilds both grades on spare-cell bases, so that a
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

Release 1.1 was made as an ECO on the routed database of release 1.0
(*SCPPM decoder slice: fixed-iteration ECO*): a patch to the RTL, model,
cases and bench, and a scripted stage that added 14 cells and five hold
buffers and routed only the 43 changed nets. Its release run on eb09f8e
rebuilt both layouts byte for byte and ended `SIGNOFF PASS` for each
(`runs/release-1.1.rst`). The trunk has folded the patch in, and the ECO
stage and its configuration are left to their commit.

## Targets and results

Figures of release 1.4 come from the recorded whole runs `signoff-11`
(1.0 GHz) and `signoff-12` (1.25 GHz) on the layouts of commit 4a59bdd
(the code of ddaaa4f builds the same layouts), with their own checks and
growth reports (`runs/spares-1.rst`). Release 1.3's figures are those of
its README at 3a90e61 (`signoff-9` for 1.0 GHz, `signoff-8` for 1.25 GHz).
Own-check figures name their make target.

| target | limit | 1.25 GHz, 1.4 | 1.25 GHz, 1.3 | 1.0 GHz, 1.4 | 1.0 GHz, 1.3 | run of 1.4 |
| --- | --- | --- | --- | --- | --- | --- |
| cycles a codeword, 8 iterations, `WINDOWS` = 2 | at most 18,000 | 17,612 | 17,612 | 17,612 | 17,612 | bench run `workload` |
| lock, design, bench, coverage, mutants | pass; mutants 85% / 70% | pass, 12 runs, 93.3 / 80% | the same | pass, 12 runs, 93.3 / 80% | the same | `signoff-12`, `signoff-11` |
| gate-level simulation, equivalence, structure, crossings | pass | pass | pass | pass | pass | `signoff-12`, `signoff-11` |
| equivalence of the final netlist, every compare point | proven | proven | proven | proven | proven | `make equivalence-final` |
| mutation survivors answered by assertions or the bench | fail the bench | 18 of 18 | 18 of 18 | 18 of 18 | 18 of 18 | `make check-survivors` |
| spare islands (grid, channel) and cells | sized for 40 gates and 8 registers | 105 (99, 6), 3,042 | none | 100 (94, 6), 2,892 | none | `make spare-list`, placement log |
| cells after layout (logic, spares, no fill, taps or decap) | at most 100,000 | 98,242 | 95,888 | 95,338 | 92,934 | `signoff-12`, `signoff-11` |
| die area (goal) | at most 40,810 um2 | 40,809 um2 | 40,809 um2 | 40,809 um2 | 40,809 um2 | `signoff-12`, `signoff-11` |
| cell area, logic + spares (1.0 GHz goal) | 15,100 um2 + spares' 293.8 = 15,393.9 | 15,384.2 + 309.0 = 15,693.2 um2 | 15,432.7 um2 | 14,902.7 + 293.8 = 15,196.5 um2 | 14,938.7 um2 | `signoff-11`, `signoff-12`, `make report-growth` |
| setup slack at SS, `func` / `shift` (goal) | at least +20 ps each | +44.0 ps / +4.45 ns | +49.0 ps / +4.45 ns | +46.9 ps / +4.44 ns | +38.6 ps / +4.44 ns | `signoff-12`, `signoff-11` |
| hold slack, worst of both modes and corners | met | +7.8 ps (FF) | +10.1 ps | +8.0 ps (FF) | +10.3 ps | `signoff-12`, `signoff-11` |
| hold buffers in the final layout | at most 4,000 | 3,487 (3,459 at global route) | 3,969 | 2,600 (2,595 at global route) | 3,410 | `make report-growth` |
| routing, LVS (metal to pins), antenna | clean | pass | pass | pass | pass | `signoff-12`, `signoff-11` |
| DRC | clean | 0 judged markers, 84 of 416 windows | 0, 139 of 416 windows | 0 judged markers, 84 of 416 windows | 0, 84 of 416 | `signoff-12`, `signoff-11` |
| clock skew within `clk_dec`, SS / FF, macros counted | at most 80 ps | 42.2 / 27.3 ps | 40.4 / 25.6 ps | 60.4 / 37.5 ps | 61.6 / 37.9 ps | `make check-skew` |
| clock skew `clk_dec` with `clk_in` / `clk_out`, SS | at most 80 ps | 39.7 / -8.2 ps | -43.9 / 25.1 ps | -6.3 / -17.9 ps | -9.5 / -19.7 ps | `make check-skew` |
| insertion `clk_dec` / `clk_in` / `clk_out`, SS | 350 / 420 / 420 ps | 336.4 / 346.2 / 310.3 ps | 324.4 / 334.3 / 311.0 ps | 334.0 / 301.3 / 303.5 ps | 334.3 / 303.4 / 307.7 ps | `make check-skew` |
| SLVT share of cells | at most 28% | 3.1% | 2.9% | 0.0% (13 cells) | 0.0% | `make check-vt` |
| scan chains | 16, equal within one flop | 1,424 to 1,425, flushed | the same | 1,424 to 1,425, flushed | the same | `make check-scan` |
| control outputs known after reset | no X | pass | pass | pass | pass | `make check-fourstate` |
| static IR drop | 1.0% block share of 3% | 0.579% (4.05 mV) | 0.431% | 0.378% (2.65 mV) | 0.442% | `signoff-12`, `signoff-11` |
| power, workload at TT | 1.0 GHz goal at most 84.0 mW | 84.88 mW | 85.05 mW | 68.12 mW | 67.98 mW | `signoff-12`, `signoff-11` |
| leakage of the spares, TT | | 0.003 mW | | 0.003 mW | | `scripts/power_by_class.py` |
| Liberty views against the flat layout, each port | within 2 ps | 0.93 ps | 0.61 ps | 1.30 ps | 1.08 ps | `make check-views` |
| standalone hand-off SDC against the sign-off SDC, each interface | equal within 0.01 ps | 56 of 56 equal | 56 of 56 | 56 of 56 equal | 56 of 56 | `make check-handoff-sdc` on the release checkout |
| metal-only rehearsal | `SIGNOFF PASS` with `[frozen]` base layers | `SIGNOFF PASS` (29 passed), 16 nets rerouted, no cell changed, 3 of 3 own checks | | `SIGNOFF PASS` (29 passed), 15 nets rerouted, no cell changed, 3 of 3 own checks | | `make rehearsal`, `runs/rehearsal-1.rst` | `make rehearsal` |
| release run (`make signoff SIGNOFF_FLAGS=--release`, clean checkout, empty build) | `SIGNOFF PASS`, own checks pass | `SIGNOFF PASS` (29 passed), 9 of 9 own checks | 29 passed | `SIGNOFF PASS` (29 passed), 9 of 9 own checks; 96.7 minutes for both | 29 passed | `release-1.4` on ddaaa4f |
| continuous integration (`make ci`, fresh checkout, empty environment) | pass, about 20 minutes | pass in 17 min 50 s on bfc05bb (21 min 42 s on ddaaa4f beside the release run), both grades | 17 min 7 s | | | `.ci/run` |

## Using it

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks and the model's self-checks once, then for each grade synthesis and
the layout through global placement, the floorplan check, equivalence of
the placed netlist to the RTL and the sign-off command's early run on the
placed DEF, and for the 1.25 GHz grade its bench at 0.8 ns.

Every target takes `GRADE=1g0` (the default, build folder `build`) or
`GRADE=1g25` (`build/1g25`). `make signoff` and `make handoff` take both
grades in turn unless `GRADE` is given. `make signoff` rebuilds every stage
from a clean checkout to GDS, the hold ECO included, and the hand-off views,
then runs the whole sign-off (`signoff/scppm_slice.toml` and
`signoff/scppm_slice_1g25.toml`) and the project's own checks (`make
own-checks`: skew with the macros as sinks, threshold share, scan flush,
four-state reset, the scan-mode bench, the replay of the mutation survivors, the comparator proofs, equivalence of the final
netlist and the views read back against the flat layout). A release passes
`SIGNOFF_FLAGS=--release`. `make handoff` collects the routed database, GDS,
LEF, Liberty and SPEF at SS and FF, final netlist, scan chain table, both
modes' SDC and the standalone SDC of each mode and corner into
each grade's `handoff` folder, with a manifest of files, release, grade and commit, and checks
the SDC against the last whole sign-off run. `make check-handoff-sdc` reads
the standalone SDC back. `make picture` draws `doc/layout.jpg`.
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
| `constraints/` | SDC for `func`, `shift` and the flow, with `func` and flow files of the 1.25 GHz grade (`*_1g25.sdc`) |
| `flow/` | floorplan, power grid, scan, placement and routing scripts and settings |
| `tools/` | the tool include, synthesis script and tool notes |
| `scripts/` | own checks and hand-off scripts |
| `signoff/` | sign-off configuration and locked limits of each grade |
| `runs/` | table of runs and a record of each |

## Open items

- Rehearsal: one register and a five-gate cone with large slack, not the 40 gates and 8 registers that the spares are sized for, and no hold select on an ungated leaf (`runs/rehearsal-1.rst`).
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
- The spare flops' clocks are tied low, so 200 and 210 registers of the
  bases are unclocked; sign-off passes them, and the chain check leaves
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
  with `signoff-11` and `signoff-12`.
- The views: delay arcs carry no derate while setup and hold arcs do, so a
  top applies the block's 5% cell derates to the block's arcs. The
  read-back compares only the worst edge of each port and no clock arcs.
- The router's own timer times a gate whose inputs share a net as if they
  switch together, so the flow's repairs are somewhat pessimistic against
  sign-off on such paths.
- Cells: about 84,000 after synthesis against about 50,000 in the
  requirements; the planned size was corrected to the measured one, and the
  size check passes (`runs/synth-1.rst`).
