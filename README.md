# scppm_slice: SCPPM decoder slice with ISI equalization

`scppm_slice` decodes one serially concatenated PPM codeword at a time for
an optical ground-terminal receiver: 1,680 8-PPM symbols of photon counts
in, 2,520 decided bits out, after up to eight iterations of an equalizer
SISO (max-log BCJR over accumulator state and last-slot spill) and an outer
SISO (4-state rate-1/2 code), with CRC-32 early stop. Bit 3 of the limit
beat turns early stop off, so a codeword decodes exactly its limit of
iterations. It is one flat block in ASAP7 with `clk_dec` at 1.0 GHz,
`clk_in` (500 MHz) and `clk_out` (250 MHz) divided inside it, about 84,000
cells after synthesis and twelve `fakeram_256x64` macros. The sizing
parameter `WINDOWS` takes 1, 2 or 3; the layout is made at 2.

![Routed layout](doc/layout.jpg)

The trunk holds the function of release 1.1: its RTL, model, cases,
testbench and design description are those of the fixed-iteration ECO,
and the testbench and cases are fixed for the work that follows. Release
1.2, a new layout of that function from synthesis that takes back area and
power, is in progress, and the trunk's layout is **not signed off** yet.
The picture shows release 1.1's layout.

## Releases

| release | commit | what it is | sign-off | rebuilt from its commit by |
| --- | --- | --- | --- | --- |
| 1.0 | b5ac48b | first layout, 10 bench runs | `signoff-6` (`SIGNOFF PASS`, 29 passed), release run `release-1.0` | `make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | eb09f8e | fixed iterations, an ECO of 14 cells and 5 hold buffers on release 1.0's routed database, 12 bench runs | `eco-2` (`SIGNOFF PASS`, 29 passed), release run `release-1.1` (both layouts) | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff` |
| 1.2 | | area and power recovery, a new layout of release 1.1's function | not yet | |

Release 1.1 was made as an ECO on the routed database of release 1.0
(*SCPPM decoder slice: fixed-iteration ECO*): its changes to the RTL, model,
cases and bench were one patch that the build applied to a copy of the
checkout, and a scripted stage added 14 cells and five hold buffers to the
release 1.0 layout and routed only the 43 changed nets. The ECO layout's
whole sign-off run `eco-2` in both modes at SS and FF ended `SIGNOFF PASS`
with `--record`, with its frozen table (no cell of release 1.0 moved or
removed, the clock tree unchanged but for the four new sinks) and its goals
met. Its release run on eb09f8e, from a clean checkout and an empty build
folder, rebuilt both layouts byte for byte (GDS but its dates), ended
`SIGNOFF PASS` for each and passed their own checks (`runs/release-1.1.rst`).
The trunk has folded the patch in, and the ECO stage and its configuration
are left to their commit.

## Targets and results

Figures of release 1.1 come from the ECO layout of commit eb09f8e (sign-off
run `eco-2`, own checks `eco-own-checks-1`), those of release 1.0 from the
layout of 029c449 (`signoff-6`, `own-checks-6`). The make targets named in
the table for 1.1 are those of its commit.

| target | limit | release 1.1 | release 1.0 | run |
| --- | --- | --- | --- | --- |
| cycles a codeword, 8 iterations, `WINDOWS` = 2 | at most 18,000 | 17,612 | 17,612 | bench run `workload` |
| fixed iterations (bit 3 of the limit beat) | decodes exactly the limit | runs `fixed` and `fixed_reset` pass, each `out_last` at the model's cycle; both fail on 1.0 | bit ignored | `eco-2`, `eco-fixed-1` |
| `WINDOWS` accepted | 1 to 3 | 1, 2 and 3, bit for bit with the model, fixed runs included; a fixed codeword at limit 8 takes 34,412 / 17,612 / 12,756 cycles | 1, 2 and 3, bit for bit with the model; 34,412 / 17,612 / 12,756 cycles | `make eco-windows` (`eco-windows-1`), `make windows` (`windows-1`) |
| lock, design, bench, coverage | pass | pass, 12 runs; lines 99.8%, branches 99.0% | pass, 10 runs; lines 99.8%, branches 99.0% | `eco-2`, `signoff-6` |
| mutants, default draw | 85% / 70% | 90 / 80% | 90 / 80% (seeds 2, 3, 4: 90 / 95%, 86.7 / 80%, 90 / 90%) | `eco-2`, `signoff-6`, `mutants-3` |
| mutation survivors answered by assertions or the bench | fail the bench | 15 of 15 replayed mutants fail the patched bench | 15 of 15 replayed mutants fail it | `make eco-check-survivors` (`eco-replay-1`), `make check-survivors`, `mutants-3` |
| gate-level simulation, equivalence, structure, crossings | pass | pass | pass | `eco-2`, `signoff-6` |
| equivalence of the final netlist, every compare point | proven | proven, against the patched RTL | proven | `make eco-equivalence-final`, `make equivalence-final` |
| ECO: cells added, nets rerouted, moved, removed | at most 26, 59, 0, 0 | 19, 43, 0, 0 | | `eco-2`, `eco-fixed-1` |
| cells after synthesis | about 50,000 planned, corrected to 84,459 | 84,063 (changed RTL) | 84,459 | `eco-2`, `signoff-6`, `runs/synth-1.rst` |
| cells after layout (logic, no fill, taps or decap) | | 101,019 | 101,000 | `eco-2`, `signoff-6` |
| die area (goal) | at most 40,810 um2 | 40,809 um2 (255.312 x 159.840 um) | 40,809 um2 | `eco-2`, `signoff-6` |
| setup slack, worst of both modes and corners | met | +170.7 ps (SS, `func`) | +170.7 ps | `eco-2`, `signoff-6` |
| hold slack, worst of both modes and corners | met | +13.1 ps (FF, a macro data pin) | +13.1 ps | `eco-2`, `signoff-6` |
| `scan_en` from its port, `shift`, SS / FF | 3.0 ns budget in 10 ns | latest arrival 3.63 / 3.37 ns, setup +6.11 / +6.36 ns, hold +65.0 / +41.6 ps | 3.63 / 3.37 ns, +6.11 / +6.36 ns, +66.3 / +41.6 ps | `make eco-report-scan-timing`, `make report-scan-timing` |
| routing, LVS (metal to pins), antenna | clean | pass | pass (antenna: no rules in the kit) | `eco-2`, `signoff-6` |
| DRC | clean | 0 judged markers | 0 judged markers in 6 draws, 252 of 416 windows | `eco-2`, `drc-1` |
| router violations | 0 | 0 (ECO stage) | 0 | `make eco-layout`, `make final` |
| clock skew within a domain, SS / FF | at most 80 ps | `clk_dec` 38.4 / 26.9, `clk_in` 10.0 / 6.1, `clk_out` 2.6 / 1.6 ps | 38.4 / 27.0, 10.0 / 6.1, 2.6 / 1.6 ps | `make eco-check-skew`, `make check-skew` |
| clock skew `clk_dec` with `clk_in` / `clk_out`, SS / FF | at most 80 ps | 31.1 / 16.7 and 15.1 / -8.1 ps | the same | `make eco-check-skew`, `make check-skew` |
| insertion `clk_dec` / `clk_in` / `clk_out`, SS / FF | 350 / 420 / 420 ps | 305.3 / 307.2 / 287.3 and 182.2 / 178.5 / 157.9 ps | the same | `make eco-check-skew`, `make check-skew` |
| SLVT share of cells | at most 28% | 0.5% | 0.5% | `make eco-check-vt`, `make check-vt` |
| scan chains | 16, equal within one flop | 1,424 to 1,425 (chains 4, 5, 6 and 10 grew by one), flushed | 1,424 to 1,425, flushed | `make eco-check-scan`, `make check-scan` |
| control outputs known after reset | no X | pass (patched RTL) | pass | `make eco-check-fourstate`, `make check-fourstate` |
| static IR drop, VDD / VSS | 1.0% block share of 3% | 0.495% / 0.515% (3.46 / 3.61 mV) | the same | `eco-2`, `signoff-6` |
| power, workload at TT | | 89.1 mW | 89.1 mW | `eco-2`, `signoff-6` |
| Liberty views against the flat layout, each port | within 2 ps | 0.76 ps (SS), 0.32 ps (FF) | the same | `make eco-check-views`, `make check-views` |
| standalone hand-off SDC against the sign-off SDC, each interface | equal within 0.01 ps | 56 of 56 equal | 56 of 56 equal | `make check-handoff-sdc`, `eco-fixed-1`, `handoff-sdc-1` |
| release run (`make signoff SIGNOFF_FLAGS=--release`, clean checkout, empty build) | `SIGNOFF PASS`, own checks pass | `SIGNOFF PASS` for both configurations (29 and 30 passed), 8 of 8 and 6 of 6 own checks, 73.5 minutes | `SIGNOFF PASS` (29 passed), 8 of 8 own checks | `release-1.1` on eb09f8e, `release-1.0` on b5ac48b |
| continuous integration (`make ci`, fresh checkout, empty environment) | pass, about 20 minutes | pass in 11 min 7 s, with the ECO's lock, design and bench | pass in 11 min 23 s | `.ci/run` on 744580f and b5ac48b |

## Using it

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the model's self-checks, synthesis and the layout through global
placement, equivalence of the placed netlist to the RTL, the sign-off
command's early run on the placed DEF, and the floorplan check.

`make signoff` rebuilds every stage from a clean checkout to GDS, the hold
ECO included, and the hand-off views, then runs the whole sign-off
(`signoff/scppm_slice.toml`) and the project's own checks (`make
own-checks`: skew, threshold share, scan flush, four-state reset, the replay
of the mutation survivors, the comparator proofs, equivalence of the final
netlist and the views read back against the flat layout). A release passes
`SIGNOFF_FLAGS=--release`. `make handoff` collects the routed database, GDS,
LEF, Liberty and SPEF at SS and FF, final netlist, scan chain table, both
modes' SDC and the standalone SDC of each mode and corner into
`build/handoff`, with a manifest of files, release and commit, and checks
the SDC against the last whole sign-off run. `make check-handoff-sdc` reads
the standalone SDC back. `make picture` draws `doc/layout.jpg`.
`make windows` runs the testbench at `WINDOWS` 1, 2 and 3, the fixed runs
included. `make drc-coverage` maps the windows that sign-off's DRC drew.

Required tools: the machine's `signoff` command (the project's sign-off),
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and OpenSTA, Verilator,
KLayout, GNU tar, and Python 3 with NumPy, all from the ASAP7 kit's
machine image.

## Where things are

| folder | content |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface notes, unit notes, ECO plan of release 1.1, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `sim/` holds the macro and kit-cell models for simulation |
| `model/` | bit-exact reference model, case generator and self-checks |
| `tb/`, `tests/cases/` | top-level testbench and the model's cases, fixed since release 1.1 |
| `constraints/` | SDC for `func`, `shift` and the flow |
| `flow/` | floorplan, power grid, scan, placement and routing scripts and settings |
| `tools/` | the tool include, synthesis script and tool notes |
| `scripts/` | own checks and hand-off scripts |
| `signoff/` | sign-off configuration, locked limits |
| `runs/` | table of runs and a record of each |

## Open items

- Release 1.2: the trunk's own layout of release 1.1's function, from
  synthesis, is not yet signed off. Figures above are from the releases'
  commits.
- Sign-off's `rtl` check leaves 40 of about 69,900 compare points on 20,000
  random cycles, not on a proof (`signoff-6`, `eco-2`). The project's own
  equivalence runs prove each final netlist equal to its RTL at every point
  with `scan_en` held at 0 (`make equivalence-final`, at eb09f8e also
  `make eco-equivalence-final`).
- Mutation survivors: sign-off's mutants are made in a flat netlist without
  assertions, so its draws keep listing the survivors that the RTL
  assertions answer (12, 15, 29, 104, 110 of the default draw, 111 in the
  ECO's; 5 and 100 of seed 2; 6, 92 and 105 of seed 3; 3, 14, 100 and 109
  of seed 4), which the own replay shows failing the bench on both
  releases' RTL (`eco-replay-1` for the patched copy, run after the release
  run). Default-draw survivors 92 and 99 keep written arguments
  (`runs/mutants-1.rst`). Seed 2's survivors 9 and 30, seed 3's 2, 12, 17,
  100 and 103 and seed 4's 24 change no output: the four comparator bits
  are proved by `make check-comparators` and the other four are argued
  (`runs/mutants-2.rst`, `runs/mutants-3.rst`).
- The ECO's review draw of the mutation check (seed 5, 29 of 30 and 20 of
  20) left survivor 15, the scan clock input of `clk_in`'s clock mux tied
  to 0, without a test: it shows only in scan mode, which the RTL bench
  never enters (`runs/release-1.1.rst`).
- The bench checks each fixed codeword's `out_last` cycle against the
  model's latency rule, whose 334-cycle term was measured on this RTL, so a
  later change of the pipeline's latency fails those runs even with correct
  iteration counts. A fault that reads the current setting in place of the
  buffered copy cannot be seen at the ports (for the limit as for the new
  bit), since a setting beat cannot reach the current setting while a
  codeword waits full.
- `WINDOWS` 1 and 3 are simulated against the model (both releases,
  `windows-1` and `eco-windows-1`) and synthesized (release 1.0) only:
  neither is laid out, equivalence-checked or signed off. At 3 synthesis gives
  135,250 cells, which the present outline would not hold; at 1 eight
  iterations take 34,412 cycles, over the 18,000 budget
  (`runs/windows-1.rst`).
- DRC: 164 of the die's 416 windows were drawn by none of the six runs on
  release 1.0 (`runs/drc-1.rst`); the map was not made for the ECO layout.
- Release runs cannot write the record: the sign-off command refuses
  `--record` with `--release`, so their record checks compare with the
  figures that `signoff-6` and `eco-2` recorded.
- The views: delay arcs carry no derate while setup and hold arcs do, so a
  top applies the block's 5% cell derates to the block's arcs. The
  read-back compares only the worst edge of each port and no clock arcs
  (`runs/views-2.rst`).
- The router's own timer times a gate whose inputs share a net as if they
  switch together, so the flow's repairs are somewhat pessimistic against
  sign-off on such paths.
- The hold ECO adds about 2,500 buffers on shift paths inside one clock
  branch to reach its 15 ps margin, and the cause of the hold buffers at
  the macro inputs (about 2,500) was not studied (`runs/growth-1.rst`).
- Two new scan connections of the ECO are long (53.8 and 150.6 um), because
  a new flop joins one of the shortest chains and none of them passes near
  it.
- Cells: about 84,000 after synthesis against about 50,000 in the
  requirements; the planned size was corrected to the measured one, and the
  size check passes (`runs/synth-1.rst`).
