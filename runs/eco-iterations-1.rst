eco-iterations-1: the iteration count as a metal-only fix of both spare bases
============================================================================

Release 1.5 puts the iteration count into bits 27:24 of beat 78
(*SCPPM decoder slice: specification*, Iteration count in the last beat, a
metal-only fix). The RTL, model, cases and bench changes are
``eco/iteration_count.patch``, and the layout change is the ECO stage
``flow/iteration_eco.tcl`` (``make eco-layout``), which reads release 1.4's
routed base of each grade and writes the fix in ``$(BUILD)/eco/layout``.
The whole sign-off runs are ``eco-3`` (1.0 GHz) and ``eco-4`` (1.25 GHz),
both with ``--record``, on the layouts of commit 20d2c22 and the patched copy
of 6f03f35.

Patch and bench
---------------

The patch changes decode control, the channel memory and egress as the
specification gives, regenerates every expect file from the patched model,
and adds the ``order`` case, which the ``backpressure`` run plays first. The
bench compares whole beats, so bits 27:24 of every beat 78 are compared
with the model in every cycle, and it also requires 31:28 at 0 and 27:24 in
1 to 8 on every expected last beat.

- 12 of 12 runs pass on the patched copy (``make eco-ci``, and the bench
  check of ``eco-3`` and ``eco-4``), each under a second. The trunk RTL fails
  all 12 against the patched cases, since its beat 78 carries 0.
- In the ``backpressure`` run codeword 0 is held after 71 beats from cycle
  21,309 to 34,552, codeword 2 takes its last symbol at 24,678 and ends its
  decode at 34,225 in the buffer that codeword 0 left, and codeword 0's beat
  78 is written with 8 at 36,921 (a probe outside the project read the
  internal cycles).
- Faulty copies, each caught: the count selected by the drain pointer at
  beat 78 (10 of 12 runs), the inverted pointer (``backpressure`` and
  ``fifo``), the count taken at decode start (9 of 12), each count bit stuck
  at 0 and at 1 (5 to 12 runs each), and an expect file with a wrong count.
- The order checks ``count_kept_at_fill``, ``count_kept_while_draining`` and
  ``done_while_draining`` (RTL CHECKS sections) each fired on a broken copy.
  A single check first written missed a copy whose ``beat_ready`` accepted a
  draining buffer, because the fill's first symbol already turns the buffer
  to ``FILLING``.
- ``make eco-windows`` (the patched copy of 6f03f35) passed 24 of 24 at
  ``WINDOWS`` 1, 2 and 3 in 4.6 minutes, with the count in every case and
  the workload at ``WINDOWS`` = 1 over the cycle budget, as before.
- Coverage and mutants of the patched RTL (``eco-3``): lines 99.8%,
  branches 99.0%, mutants 28 of 30 (93.3%) and control 16 of 20 (80%). The
  draw is release 1.4's number for number, and no mutant falls in the new
  logic, which the faulty copies above cover. The survivors 12, 29, 92, 99,
  104 and 111 are those of release 1.4, and the replay (``check-survivors``)
  catches its 16 of 16 on the patched copy.

The first patch wrote the count inside the channel memory's reset guard.
The register-paired proof of the ECO netlist against the patched
resynthesis then failed on the 8 limit registers' data inputs: the
netlist's select takes ``dec_done`` ahead of the reset hold. The two differ
only while reset and ``dec_done`` coincide, but the RTL must say what the
netlist builds, so the patch now writes the count past the reset guard
(6f03f35).

Layout change
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.25 GHz
   * - spares in use (logic, island hold buffers)
     - 45 (42, 3)
     - 49 (47, 2)
   * - grid islands used, within reach
     - 6 (g014a, g014b, g024a, g033a, g043a, g044a), 13
     - 7 (g004a, g013a, g014a, g023a, g024a, g043a, g044a), 18
   * - nets that differ from the base (new, changed connections, wires only)
     - 104 (45, 53, 6)
     - 107 (49, 51, 7)
   * - neighbour nets that the router redrew
     - 6
     - 7
   * - router violations, antenna
     - 0, 0
     - 0, 0
   * - hold buffers, base and islands, of 4,000
     - 2,600 + 3 = 2,603
     - 3,487 + 2 = 3,489
   * - chains lengthened (1,424 to 1,425, ``scan_out`` true to inverted)
     - 8, 10, 11, 12
     - 8, 9, 10, 11
   * - stage, plan to final DEF
     - 99 s
     - 100 s

The fix takes 42 and 47 logic cells against the 30 to 35 first counted.
The selects' enables needed their complements, which the bases lack, and
the lines needed drivers. Two changes came from failures on the way:

- The first 1.25 GHz layout broke the 0.32 ns slew limit at 0.40 ns on the
  limit selects, whose ``NOR2xp33`` drove eight select inputs. The limit
  selects now drive only ``INVx4`` and ``INVx2`` drivers, and the stage
  checks slew and capacitance on every net that it touches.
- The spare list of the working build came from an earlier base, and its
  nearest ungated leaf of five islands was a divider delay net or a clock
  mux output. The stage reads the spare list again from the base's own DEF
  and refuses any leaf that is not driven by a tree buffer.

Fix paths
---------

Worst slack in ps in the flow's timer, one session a layout, mode and
corner, with the final step's extraction (``make eco-paths``). The base
columns are the same ends in release 1.4.

.. list-table::
   :header-rows: 1

   * - path
     - 1.0 GHz setup SS / hold FF
     - base
     - 1.25 GHz setup SS / hold FF
     - base
   * - limit registers (count from decode control)
     - +201.0 / +51.0
     - +295.0 / +25.7
     - +89.7 / +55.3
     - +161.8 / +26.5
   * - FIFO entries, bits 24 to 27
     - +229.7 / +27.4
     - +230.9 / +24.7
     - +143.3 / +26.1
     - +143.3 / +26.1
   * - count registers (hold select)
     - at least +430 / at least +28
     -
     - at least +236 / at least +26
     -
   * - scan input after a splice, worst
     - +9,535 / +11.7 (shift)
     -
     - +9,476 / +16.5 (shift)
     -

The lines run 41 to 90 um straight at 1.0 GHz and 42 to 98 um at 1.25
GHz, not the 100 to 150 um first estimated, since the limit registers lie
on the channel memory's east side. Their detours are under 6 um, except
the five-pin start lines at 1.0 GHz (+21 um), which the specification's
per-um cost puts at about 6 ps behind ``BUFx4``. Every path through a line
keeps at least +89.7 ps of setup slack at SS (the 1.25 GHz limit register
``buffer_limit[1][1]``, whose iteration line runs from decode control), and
+201 ps at 1.0 GHz, against the 26 and 51 ps that the specification asks of
a 30 um detour behind ``INVx4`` and ``BUFx4``. At 1.25 GHz the limit
registers give up 72 ps of their base slack to the line and the select. The worst new hold end is a
scan input behind a splice, +11.7 ps at FF, above the 8 ps that sign-off
holds. The worst slack of every session is the base's, except 1.25 GHz func
SS at +46.5 ps against +47.2 ps.

Sign-off
--------

Both whole runs ended ``SIGNOFF PASS`` with 29 checks passed
(``runs/excerpts/eco-3.txt``, ``runs/excerpts/eco-4.txt``)::

   PASS  frozen       4 of 4 items passed, 299 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS scppm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 367 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS scppm_slice_1g25_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Record was not applicable because these were the configurations' first
recorded runs; they wrote their rows of ``runs/signoff.csv``. The runs took
31.7 and 32.9 minutes.

.. list-table:: ECO layout against its base (sign-off figures)
   :header-rows: 1

   * - figure
     - 1.0 GHz, ``eco-3``
     - base, ``signoff-11``
     - 1.25 GHz, ``eco-4``
     - base, ``signoff-12``
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
     -
   * - nets rerouted (goal at most 120)
     - 104
     -
     - 107
     -
   * - setup at SS, ``func`` / ``shift``
     - +46.9 ps / +4.44 ns
     - +46.9 ps / +4.44 ns
     - +44.3 ps / +4.45 ns
     - +44.0 ps / +4.45 ns
   * - hold, worst (FF)
     - +8.0 ps
     - +8.0 ps
     - +7.8 ps
     - +7.8 ps
   * - cell area
     - 15,196.5 um2
     - 15,196.5 um2
     - 15,693.2 um2
     - 15,693.2 um2
   * - power, workload at TT
     - 68.13 mW
     - 68.12 mW
     - 84.89 mW
     - 84.88 mW
   * - static IR drop
     - 0.378%
     - 0.378%
     - 0.579%
     - 0.579%
   * - synthesis cells (the ECO's is the patched resynthesis), registers
     - 84,093, 22,796
     - 84,014, 22,792
     - 86,217, 22,796
     - 85,854, 22,792

The own checks passed 9 of 9 on each ECO layout
(``runs/excerpts/eco-own-checks-1g0.txt``, ``eco-own-checks-1g25.txt``):
skew 60.4 and 42.2 ps within ``clk_dec`` at SS, the scan flush of 16 chains
with the new chain table, and the views within 1.30 and 0.94 ps of the flat
layout. The equivalence chains the layout to the patched RTL in two proofs:
the copy's resynthesis against its RTL, then the ECO netlist against the
resynthesis in strict mode with every register paired by name, the count
registers named from the stage's map (the equivalence log in ``tools/log/``). A map
with count registers 0 and 1 swapped makes the second proof fail
(NOT-EQUIVALENT at the FIFO entries' bits 24 and 25). The 1.25 GHz
layout's first run of the own checks failed 8 of 9: its chain 15 has an
SLVT lock-up latch, which the equivalence copy did not read as a buffer
and left without a partner. The copy now takes every latch variant.

CI with the patch, from a fresh clone of ba63c19 with an empty
environment, passed in 22 min 36 s beside a whole sign-off run. With the
patch edited so that one hunk no longer applies, ``make eco-ci`` stops with
"the patch eco/iteration_count.patch does not apply".

What was not checked
--------------------

- The router redrew 6 and 7 neighbour nets of the fix, so not every other
  wire is the base's. The frozen check keeps base layers, pins, pin order
  and outline, and passes. Splicing only the changed nets' wiring into the
  base's DEF, as the sign-off notes describe, was not built.
- The order checks hold the rule in three per-cycle parts. The exact rule
  (no fill write between a buffer's ``dec_done`` and its drain start) ran
  only in a probe outside the project when this record was written. It is
  checked since by ``make eco-order-check`` (below).
- The IC-1 case holds codeword 0 after 71 beats, which works only from 70 to
  72 beats at ``WINDOWS`` = 2. A change of the packer or the FIFO depth could
  let the run pass without the order that it is meant to test.
- A second mutant draw (seed 6) outside the sign-off configuration caught 27
  of 30; its survivors 5, 15, 29, 90, 100 and 106 had no replay entries when
  this record was written. They are answered since: ``runs/mutants-4.rst``.

Order check, added after the release run
----------------------------------------

``make eco-order-check`` binds ``eco/order_check.sv`` into the top of a copy
of the patched checkout and runs the patched bench's twelve runs. The
checker keeps, for each buffer, a flag and the count that its ``dec_done``
wrote; it fails when the buffer's limit field changes while the flag is set
and when egress takes at drain start a count other than that one, and each
run must print at least one count taken. On the commit that added it, both
grades passed 12 of 12 runs, taking 1 to 7 counts a run at 1.0 GHz; with
``ECO_ORDER_FAULT=1`` (``dec_done`` writes the field of ``decode_next``, the
other buffer) 10 of 12 runs failed, on "limit field of buffer ... changed
before egress took its count"; ``workload`` and ``limit1`` passed, since
there every count equals the value that the field already holds
(``runs/excerpts/eco-order-check.txt``).
``make ci`` runs it for both grades.
