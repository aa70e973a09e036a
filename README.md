# scppm_slice: SCPPM decoder slice with ISI equalization

`scppm_slice` decodes one serially concatenated PPM codeword at a time for an
optical ground-terminal receiver: 1,680 8-PPM symbols of photon counts in,
2,520 decided bits out, after up to eight iterations of an equalizer SISO
(max-log BCJR over accumulator state and last-slot spill) and an outer SISO
(4-state rate-1/2 code), with CRC-32 early stop. It is one flat block in
ASAP7 with `clk_dec` at 1.0 GHz, `clk_in` (500 MHz) and `clk_out` (250 MHz)
divided inside it, about 83,000 cells and twelve `fakeram_256x64` macros.

![Routed layout](doc/layout.png)

The block is **signed off**: the whole sign-off run in both modes at SS
and FF, run `signoff-5` (layout of commit 47022c9, recorded in
`runs/signoff.csv`), ended `SIGNOFF PASS` with 28 checks passed and none
failed, and the project's seven own checks passed on the same layout
(`make own-checks`, run `own-checks-5`, with the views of commit 0192a3f).
`frozen`, `antenna`, `rebuilt`, `levels` and `faults` had nothing to
judge. The frozen RTL (commit 149df9b) is routed to GDS with no
global-route overflow and no violation in the router's report, and a
scripted hold ECO on the routed database (`make eco`) brought hold at FF
from +6.3 to +14.8 ps. Figures below come from commit 47022c9's layout and
the runs named beside them. Earlier layouts (`signoff-2`, `signoff-3`) also
passed sign-off, with less hold, and `runs/` records them.

**RTL freeze:** the RTL is frozen at commit 149df9b. For it, 54% starting
utilization at 1.6:1 gives a core of 250.992 x 155.520 um (39,034 um2)
and a die of 255.312 x 159.840 um (40,809 um2), with 2.16 um from die to
core on every side (`make floorplan`, run `signoff-5`).

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| cycles a codeword, 8 iterations, `WINDOWS` = 2 | at most 18,000 | 17,612 | bench run `workload`, `signoff-5` |
| lock, design, bench (10 runs), coverage, mutants | pass | pass | `signoff-5` |
| gate-level simulation, equivalence (final netlist) | pass | pass | `signoff-5` |
| equivalence of the final netlist, every compare point | proven | proven | `make equivalence-final`, `own-checks-5` |
| cells (synthesis) | about 50,000 planned | 84,459 (sign-off's count) | `signoff-5`, `runs/synth-1.rst` |
| cells after layout (logic, no taps or fill) | | 104,306 | `make check-vt`, `own-checks-5` |
| starting utilization, outline | 54%, 1.6:1 | 53.97%, 1.614 | `make floorplan` |
| setup slack, worst of both modes and corners | met | +61.1 ps | `signoff-5` |
| hold slack, worst of both modes and corners | met | +14.8 ps (+6.3 before the ECO, `signoff-3`) | `signoff-5` |
| routing, DRC, LVS (metal to pins), antenna | clean | pass | `signoff-5` |
| global-route overflow, router violations | 0 | 0, 0 (route and ECO) | `make final` at 47022c9 |
| clock skew within a domain, SS / FF | at most 80 ps | 35.9 / 27.5 ps (`clk_dec`) | `make check-skew`, `own-checks-5` |
| clock skew `clk_dec` to `clk_in` / `clk_out`, SS | at most 80 ps | 14.4 / 26.0 ps | `make check-skew`, `own-checks-5` |
| insertion `clk_dec` / `clk_in` / `clk_out`, SS | 350 / 420 / 420 ps | 306.5 / 279.5 / 297.4 ps | `make check-skew`, `own-checks-5` |
| SLVT share of cells | at most 28% | 1.8% | `make check-vt`, `own-checks-5` |
| scan chains | 16, equal within one flop | 1,424 to 1,425, flushed | `make check-scan`, `own-checks-5` |
| control outputs known after reset | no X | pass | `make check-fourstate`, `own-checks-5` |
| scan capture (`scan_mode` 1, `scan_en` 0) hold, SS / FF | met | +30.9 / +15.5 ps | `make check-capture`, `own-checks-5` |
| power, static IR drop | sign-off limits | pass (89.5 mW) | `signoff-5` |
| Liberty views against the flat layout, each port | within 2 ps | 1.18 ps (SS), 0.33 ps (FF) | `make check-views`, `own-checks-5` |
| continuous integration (`make ci`, fresh checkout) | pass, about 20 minutes | pass in 673 s | CI on commit a62f1a3 |

## Using it

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the model's self-checks, synthesis and the layout through global
placement, equivalence of the placed netlist to the RTL, the sign-off
command's early run on the placed DEF, and the floorplan check.

`make signoff` rebuilds every stage from a clean checkout to GDS, the hold
ECO on the routed database included (`make eco`), and the hand-off views
(`make views`: LEF abstract, Liberty and SPEF at SS and FF, both modes'
SDC), and runs the whole sign-off and the project's own checks
(`make own-checks`: skew, threshold share, scan flush, four-state reset,
capture timing, equivalence of the final netlist and the views read back
against the flat layout).

Required tools: the machine's `signoff` command (the project's sign-off),
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and OpenSTA, Verilator,
KLayout and Python 3 with NumPy, all from the ASAP7 kit's machine image.

## Where things are

| folder | content |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface notes, unit notes, design review |
| `rtl/` | SystemVerilog, one module per file; `sim/` holds the macro and kit-cell models for simulation |
| `model/` | bit-exact reference model, case generator and self-checks |
| `tb/`, `tests/cases/` | top-level testbench and the model's cases |
| `constraints/` | SDC for `func`, `shift` and the flow |
| `flow/` | floorplan, power grid, scan and placement scripts and settings |
| `tools/` | the tool include, synthesis script and tool notes |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | table of runs and a record of each |

## Open items

- Sign-off's `rtl` check leaves 40 of 69,916 compare points on 20,000
  random cycles, not on a proof (`signoff-5`). The project's own
  equivalence run proves the final netlist equal to the RTL at every point
  with `scan_en` held at 0 (`make equivalence-final`).
- Mutants: eight survivors (`signoff-5`, `mutants` notes) have no test
  that catches them. `runs/mutants-1.rst` argues each one unobservable at
  the ports; these are arguments, not proofs. Survivor 29 (ingress read
  pointer) would show on silicon as an extra credit after reset, which no
  simulation without clock delays can show.
- The views: delay arcs carry no derate while setup and hold arcs do, so a
  top applies the block's 5% cell derates to the block's arcs. The
  read-back compares only the worst edge of each port and no clock arcs
  (`runs/views-2.rst`).
- The router's own timer times a gate whose inputs share a net as if they
  switch together, so the flow's repairs are somewhat pessimistic against
  sign-off on such paths.
- Cells: 84,459 after synthesis against about 50,000 planned; the size
  check passes, and `runs/synth-1.rst` records why.
- `WINDOWS` = 3 is not implemented; the RTL stops elaboration for any value
  but 2 (the specification says why).
