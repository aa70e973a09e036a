# scppm_slice: SCPPM decoder slice with ISI equalization

`scppm_slice` decodes one serially concatenated PPM codeword at a time for an
optical ground-terminal receiver: 1,680 8-PPM symbols of photon counts in,
2,520 decided bits out, after up to eight iterations of an equalizer SISO
(max-log BCJR over accumulator state and last-slot spill) and an outer SISO
(4-state rate-1/2 code), with CRC-32 early stop. It is one flat block in
ASAP7 with `clk_dec` at 1.0 GHz, `clk_in` (500 MHz) and `clk_out` (250 MHz)
divided inside it, about 83,000 cells and twelve `fakeram_256x64` macros.

![Routed layout](doc/layout.png)

The sign-off command passes: the whole sign-off run in both modes at SS
and FF, run `signoff-3` (layout and configuration of commit 4031fce,
recorded in `runs/signoff.csv`), ended `SIGNOFF PASS` with 28 checks
passed and none failed. One of the project's own checks fails: the
read-back of the Liberty views (`make check-views`, run `views-1`) finds
the `out_ready` setup arc 16.6 ps pessimistic at SS, so the block is not
yet signed off as a whole, and `signoff/pending` lists the miss. `frozen`, `antenna`, `rebuilt`, `levels` and
`faults` had nothing to judge. The frozen RTL (commit 149df9b) is routed to
GDS with no global-route overflow and no violation in the router's report.
Figures below come from commit 4031fce's layout and the runs named beside
them. The earlier layout (commit f8cb9c1, run `signoff-2`) also passed,
with +5.1 ps of hold at FF, and held 6 spacing errors between macro
blockages that sign-off does not read (`runs/signoff-3.rst`).

**RTL freeze:** the RTL is frozen at commit 149df9b. For it, 54% starting
utilization at 1.6:1 gives a core of 250.992 x 155.520 um (39,034 um2)
and a die of 255.312 x 159.840 um (40,809 um2), with 2.16 um from die to
core on every side (`make floorplan`, run `signoff-3`).

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| cycles a codeword, 8 iterations, `WINDOWS` = 2 | at most 18,000 | 17,612 | bench run `workload`, `signoff-3` |
| lock, design, bench (10 runs), coverage, mutants | pass | pass | `signoff-3` |
| gate-level simulation, equivalence (final netlist) | pass | pass | `signoff-3` |
| equivalence of the final netlist, every compare point | proven | proven | `make equivalence-final`, `own-checks-3` |
| cells (synthesis) | about 50,000 planned | 84,459 (sign-off's count) | `signoff-3`, `runs/synth-1.rst` |
| cells after layout (logic, no taps or fill) | | 101,634 | `make check-vt`, `own-checks-3` |
| starting utilization, outline | 54%, 1.6:1 | 53.97%, 1.614 | `make floorplan` |
| setup slack, worst of both modes and corners | met | +61.2 ps | `signoff-3` |
| hold slack, worst of both modes and corners | met | +6.3 ps | `signoff-3` |
| routing, DRC, LVS (metal to pins), antenna | clean | pass | `signoff-3` |
| global-route overflow, router violations | 0 | 0, 0 | `make final` at 4031fce |
| clock skew within a domain, SS / FF | at most 80 ps | 35.8 / 27.4 ps (`clk_dec`) | `make check-skew`, `own-checks-3` |
| clock skew `clk_dec` to `clk_in` / `clk_out`, SS | at most 80 ps | 14.4 / 26.0 ps | `make check-skew`, `own-checks-3` |
| insertion `clk_dec` / `clk_in` / `clk_out`, SS | 350 / 420 / 420 ps | 306.4 / 279.5 / 297.4 ps | `make check-skew`, `own-checks-3` |
| SLVT share of cells | at most 28% | 1.8% | `make check-vt`, `own-checks-3` |
| scan chains | 16, equal within one flop | 1,424 to 1,425, flushed | `make check-scan`, `own-checks-3` |
| control outputs known after reset | no X | pass | `make check-fourstate`, `own-checks-3` |
| scan capture (`scan_mode` 1, `scan_en` 0) hold, SS / FF | met | +24.5 / +8.2 ps | `make check-capture`, `own-checks-3` |
| power, static IR drop | sign-off limits | pass (89.5 mW) | `signoff-3` |
| Liberty views against the flat layout, each port | within 2 ps | 1.2 ps, but `out_ready` setup +16.6 ps (SS) | `make check-views`, `views-1` |
| continuous integration (`make ci`, fresh checkout) | pass, about 20 minutes | pass in 673 s | CI on commit a62f1a3 |

## Using it

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the model's self-checks, synthesis and the layout through global
placement, equivalence of the placed netlist to the RTL, the sign-off
command's early run on the placed DEF, and the floorplan check.

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views (`make views`: LEF abstract, Liberty and SPEF at SS and FF,
both modes' SDC) and runs the whole sign-off and the project's own checks
(`make own-checks`).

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
  random cycles, not on a proof (`signoff-3`). The project's own
  equivalence run proves the final netlist equal to the RTL at every point
  with `scan_en` held at 0 (`make equivalence-final`).
- Hold at FF is +6.3 ps in sign-off and +8.2 ps in the capture run, from
  `request_data[19]` into the write data of an interleaver macro. A top
  that times the block flat may read a few ps less.
- Mutants: eight survivors (`signoff-3`, `mutants` notes) have no test
  that catches them. `runs/mutants-1.rst` argues each one unobservable at
  the ports; these are arguments, not proofs. Survivor 29 (ingress read
  pointer) would show on silicon as an extra credit after reset, which no
  simulation without clock delays can show.
- The Liberty views, read back under a one-instance top, agree with the
  flat layout within 1.2 ps at every port but `out_ready`, whose setup arc
  is 16.6 ps (SS) and 9.5 ps (FF) too large, on the safe side, for a cause
  not yet found (`runs/views-1.rst`). `make check-views` fails on it.
  Delay arcs in the views carry no derate while setup and hold arcs do, so
  a top applies the block's 5% cell derates to the block's arcs.
- Cells: 84,459 after synthesis against about 50,000 planned; the size
  check passes, and `runs/synth-1.rst` records why.
- `WINDOWS` = 3 is not implemented; the RTL stops elaboration for any value
  but 2 (the specification says why).
