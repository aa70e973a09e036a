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
and FF, run `signoff-2` (layout built at commit f8cb9c1, configuration of
commit 0eee4fc, recorded in `runs/signoff.csv`), ended `SIGNOFF PASS`
with 28 checks passed and none failed; `frozen`, `antenna`, `rebuilt`,
`levels` and `faults` had nothing to judge. The frozen RTL (commit
149df9b) is routed to GDS with no routing or DRC violation. The first
whole run, `signoff-1`, failed only `structure` (the two scan lock-up
latches, now listed as allowed) and `record`. Figures below come from
commit f8cb9c1's layout and the runs named beside them.

**RTL freeze:** the RTL is frozen at commit 149df9b. For it, 54% starting
utilization at 1.6:1 gives a core of 250.992 x 155.520 um (39,034 um2)
and a die of 255.312 x 159.840 um (40,809 um2), with 2.16 um from die to
core on every side (`make floorplan`, run `signoff-2`).

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| cycles a codeword, 8 iterations, `WINDOWS` = 2 | at most 18,000 | 17,612 | bench run `workload`, `signoff-2` |
| lock, design, bench (10 runs), coverage, mutants | pass | pass | `signoff-2` |
| gate-level simulation, equivalence (final netlist) | pass | pass | `signoff-2` |
| cells (synthesis) | about 50,000 planned | 84,459 (sign-off's count) | `signoff-2`, `runs/synth-1.rst` |
| cells after layout (logic, no taps or fill) | | 101,334 | `make final` |
| starting utilization, outline | 54%, 1.6:1 | 53.97%, 1.614 | `make floorplan` |
| setup slack, worst of both modes and corners | met | +92.0 ps | `signoff-2` |
| hold slack, worst of both modes and corners | met | +5.1 ps | `signoff-2` |
| routing, DRC, LVS (metal to pins), antenna | clean | pass | `signoff-2` |
| clock skew within a domain, SS / FF | at most 80 ps | 38.1 / 20.5 ps (`clk_dec`) | `make check-skew` |
| clock skew `clk_dec` to `clk_in` / `clk_out`, SS | at most 80 ps | 23.5 / 24.7 ps | `make check-skew` |
| insertion `clk_dec` / `clk_in` / `clk_out`, SS | 350 / 420 / 420 ps | 300.0 / 298.7 / 289.3 ps | `make check-skew` |
| SLVT share of cells | at most 28% | 1.5% | `make check-vt` |
| scan chains | 16, equal within one flop | 1,424 to 1,425, flushed | `make check-scan` |
| control outputs known after reset | no X | pass | `make check-fourstate` |
| scan capture (`scan_mode` 1, `scan_en` 0) hold, SS / FF | met | +19.8 / +4.6 ps | `make check-capture` |
| power, static IR drop | sign-off limits | pass (89.5 mW) | `signoff-2` |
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

- Equivalence: 40 of 69,917 compare points rest on 20,000 random cycles,
  not on a proof (`signoff-2`, note of `equiv`).
- Hold at FF is thin: +5.1 ps worst in sign-off, +4.6 ps in the capture
  run, both from `scan_in[0]` into the first flop of a chain.
- Mutants: survivors are listed in the `mutants` notes of `signoff-2`
 ; the check passes, and each
  survivor still needs a better test.
- The Liberty views have not been read back at a top level.
- Cells: 84,459 after synthesis against about 50,000 planned; the size
  check passes, and `runs/synth-1.rst` records why.
- `WINDOWS` = 3 is not implemented; the RTL stops elaboration for any value
  but 2 (the specification says why).
