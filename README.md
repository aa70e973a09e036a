# scppm_slice: SCPPM decoder slice with ISI equalization

`scppm_slice` decodes one serially concatenated PPM codeword at a time for an
optical ground-terminal receiver: 1,680 8-PPM symbols of photon counts in,
2,520 decided bits out, after up to eight iterations of an equalizer SISO
(max-log BCJR over accumulator state and last-slot spill) and an outer SISO
(4-state rate-1/2 code), with CRC-32 early stop. It is one flat block in
ASAP7 with `clk_dec` at 1.0 GHz, `clk_in` (500 MHz) and `clk_out` (250 MHz)
divided inside it, about 83,000 cells and twelve `fakeram_256x64` macros.

![Placed layout](doc/layout.png)

The block is **not signed off**: the layout has reached placement, and the
clock trees, routing and the whole sign-off run are open (see Open items).
Figures below come from commit 8087000 and the runs named beside them.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| cycles a codeword, 8 iterations, `WINDOWS` = 2 | at most 18,000 | 17,612 | bench run `workload` |
| bench, design, lock | pass | pass (8 runs) | `signoff --only lock,design,bench` |
| coverage of lines and branches | 90% | pass | `signoff --only coverage` |
| cells (synthesis) | about 50,000 planned | 83,254 | `runs/synth-1.rst` |
| placed setup slack at SS, `clk_dec` / `clk_in` / `clk_out` | within 5% of the period | +61.1 / +76.3 / +22.2 ps | `runs/place-1.rst` |
| starting utilization, outline | 54%, 1.6:1 | 54.03%, 1.608 | `make check-floorplan` |
| macro area as placed | at least 8,250 um2 | 8,426.9 um2 | `make check-floorplan` |
| SLVT share of cells | at most 28% | 2.3% (synthesis) | `runs/synth-1.rst` |
| equivalence, netlist to RTL | proved | proved | `make equivalence` |
| setup and hold, both modes, SS and FF | met | not run | |
| skew, insertion | 80 ps; 350 / 420 ps | not run | |
| static IR drop | at most 3% | not run | |

## Using it

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the model's self-checks, synthesis and the layout through global
placement, equivalence of the placed netlist to the RTL, the sign-off
command's early run on the placed DEF, and the floorplan check.

`make signoff` rebuilds every stage from a clean checkout and runs the whole
sign-off and the project's own checks.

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

- Clock trees, timing repair at SS and FF, routing, GDS and the whole
  sign-off run in both modes.
- Own checks for skew and insertion per domain, SLVT share on the final
  netlist, scan shift simulation through every chain, a four-state
  simulation after reset, and a capture-mode timing run (design review
  R2-4).
- `WINDOWS` = 3 is not implemented; the RTL stops elaboration for any value
  but 2 (the specification says why).
