Clock roots in scan mode
========================

Each of the slice's three clock roots (``clk_dec_root``, ``clk_in_root`` and
``clk_out_root`` in ``u_clock_reset``) leaves a ``clock_mux``, whose AO22
cell ``u_mux`` passes ``clk_scan`` on pin B1 while ``scan_mode`` is 1. The
review draw of the ECO's mutation check (run ``eco-review-mutants``, seed 5)
left survivor 15, which ties that pin to 0 in ``clk_in``'s mux. The draw's
netlist names it::

   survivor 15 (all): build/eco/source/rtl/clock_mux.sv:16: u_clock_reset.u_dec_mux.clk_b stuck at 0 at pin B1 of u_clock_reset.u_in_mux.u_mux

The top-level testbench holds ``scan_mode`` at 0, and the RTL has no scan
chains, so no run could see it. We wrote a small bench of its own for scan
mode, ``tests/scan_mode_tb.sv``, and made the survivor replay able to run a
survivor against it. The work was done on fda2142 in a build folder of its
own.

The bench
---------

``scan_mode_tb`` instantiates ``scppm_slice`` as ``dut`` with the cell and
macro models of ``sim/``. It holds ``scan_mode`` at 1 from the start, ``rst``
and the data inputs at 0, and ``scan_en`` at the value of ``+scan_en``
(1 for shift, the default, and 0 for capture). The roots depend only on
``scan_mode``, as *SCPPM decoder slice: interface* (Scan) and the ``shift``
mode of *SCPPM decoder slice: integration notes* describe, so both values
of ``scan_en`` must give the same result. It counts the rising edges of each
root in four phases.

.. list-table::
   :header-rows: 1

   * - phase
     - ``clk_scan``
     - ``clk_dec``
     - each root must
   * - 1
     - 16 cycles of 10 ns
     - held low
     - rise once per ``clk_scan`` cycle, in the time step where ``clk_scan``
       rises
   * - 2
     - 16 cycles of 10 ns
     - held high
     - as in phase 1
   * - 3
     - held low
     - 64 cycles of 1 ns
     - not rise
   * - 4
     - held high
     - 64 cycles of 1 ns
     - not rise

That makes 34 checks a root and 102 a run, over 480 ns of simulated time.
A failing check prints ``BENCH FAIL`` with the root, the count or the time
of its edge, and the mux instance (at most four lines a phase). The run
then ends with a fatal error and exit 1. A passing run prints
``BENCH PASS`` and exits 0. Building and both runs take under a second.

Faults
------

Each tied-off input was made in a scratch copy of the RTL. For B1 of one
mux, that instance's ``clk_b`` connection in ``clock_reset.sv`` was tied to
``1'b0``, which is the draw's fault, since ``clk_b`` reaches only B1 of
``u_mux``. Two further copies changed ``clock_mux.sv`` for all three muxes,
to see the other checks fail as well. One ties A2 to 1, so that
``clk_dec`` and the dividers reach the roots in scan mode. The other inverts
B1, so that each root rises with the falling edge of ``clk_scan``, once a
cycle, and only the time check can tell.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+scan_en=1``
     - ``+scan_en=0``
   * - unchanged
     - pass, 102 checks
     - pass, 102 checks
   * - B1 of ``u_dec_mux`` at 0
     - fail, 32 of 102
     - fail, 32 of 102
   * - B1 of ``u_in_mux`` at 0 (survivor 15)
     - fail, 32 of 102
     - fail, 32 of 102
   * - B1 of ``u_out_mux`` at 0
     - fail, 32 of 102
     - fail, 32 of 102
   * - A2 of every mux at 1
     - fail, 30 of 102
     - fail, 30 of 102
   * - B1 of every mux inverted
     - fail, 96 of 102
     - fail, 96 of 102

Each B1 fault fails every check of its own root in phases 1 and 2 and none
of the other roots. The first lines of the runs with ``+scan_en=1``::

   BENCH FAIL: clk_dec_root does not follow clk_scan: 0 rising edges, expected 1, clk_scan cycle 1 with clk_dec low at 20.0 ns (scan_mode_tb.dut.u_clock_reset.u_dec_mux)
   BENCH FAIL: clk_in_root does not follow clk_scan: 0 rising edges, expected 1, clk_scan cycle 1 with clk_dec low at 20.0 ns (scan_mode_tb.dut.u_clock_reset.u_in_mux)
   BENCH FAIL: clk_out_root does not follow clk_scan: 0 rising edges, expected 1, clk_scan cycle 1 with clk_dec low at 20.0 ns (scan_mode_tb.dut.u_clock_reset.u_out_mux)

With A2 at 1, phase 3 shows ``clk_dec`` at all three roots::

   BENCH FAIL: clk_dec_root does not follow clk_scan: 64 rising edges, expected 0, 64 clk_dec cycles with clk_scan low at 405.0 ns (scan_mode_tb.dut.u_clock_reset.u_dec_mux)
   BENCH FAIL: clk_in_root does not follow clk_scan: 32 rising edges, expected 0, 64 clk_dec cycles with clk_scan low at 405.0 ns (scan_mode_tb.dut.u_clock_reset.u_in_mux)
   BENCH FAIL: clk_out_root does not follow clk_scan: 16 rising edges, expected 0, 64 clk_dec cycles with clk_scan low at 405.0 ns (scan_mode_tb.dut.u_clock_reset.u_out_mux)

With B1 inverted::

   BENCH FAIL: clk_in_root does not follow clk_scan: rose at 17.5 ns, clk_scan at 12.5 ns, clk_scan cycle 1 with clk_dec low at 20.0 ns (scan_mode_tb.dut.u_clock_reset.u_in_mux)

The bench also passes in the simulator's four-state mode, where the
dividers start unknown, and fails there with 32 of 102 when B1 of
``u_in_mux`` is at 0.

Replay
------

A survivor in ``scripts/replay_survivors.py`` can now name a bench of its
own: top module, source files, the testbench file that they replace and a
set of runs with their arguments. The build and run commands then take
``{top}`` where they named ``scppm_slice_tb``. The new entry ``s5-15``
replaces B1 of ``u_clock_reset.u_in_mux.u_mux`` by ``clk_b & ~replay_target``
and runs in ``scan_mode_tb`` as ``shift`` and ``capture``, with the message
``does not follow clk_scan``. Before its mutants, the replay runs each bench
in use once unmutated. The other entries and their runs are as they were.

The two make targets below come with a change to the make include in
``tools/``, which is committed on its own: ``{top}`` in the replay's build
and run commands, ``s5-15`` added to ``CHECKS_SURVIVORS`` and a new target
``check-scan-mode``. These runs used a copy of the tree with that change::

   make check-scan-mode BUILD=...
   make check-survivors BUILD=... CHECKS_SURVIVORS=s5-15
   make check-survivors BUILD=...

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``check-scan-mode``
     - pass, 102 checks with ``scan_en`` 1 and 102 with 0
   * - ``check-survivors``, ``s5-15`` alone
     - 2 of 2 verdicts pass (unmutated ``scan_mode_tb``, ``s5-15`` caught
       by 2 of 2 runs)
   * - ``check-survivors``, the earlier list and ``s5-15``
     - 18 of 18 verdicts pass, 44 s
   * - ``check-survivors`` with the make include as committed (earlier list)
     - 16 of 16 verdicts pass, as in ``mutants-3``
   * - ``s5-15`` against the top-level testbench (scratch copy of the script)
     - fails, ``survived all 12 runs``
   * - ``s5-15`` with the old build and run commands
     - refused, ``--build and the program of --run must name {top}``

::

   PASS  unmutated scan_mode_tb: all 2 runs pass
   PASS  s5-15 (pin B1 of u_clock_reset.u_in_mux.u_mux stuck at 0) in scan_mode_tb: caught by 2 of 2 runs, first test=shift (exit 1): BENCH FAIL: clk_in_root does not follow clk_scan: 0 rising edges, expected 1, clk_scan cycle 1 with clk_dec low at 20.0 ns (scan_mode_tb.dut.u_clock_reset.u_in_mux)
   survivors: 18 passed, 0 failed

Not checked
-----------

- The bench starts in scan mode and never changes ``scan_mode``, so the
  switch between the two clocks, and any glitch at the mux while it
  switches, is not checked.
- It runs the RTL with zero-delay cell models. The netlist, the layout's
  clock trees and the skew between the roots were not simulated here.
- The roots are checked, and not the clock gates below them or the scan
  chains, which exist only in the netlist (the scan shift check covers
  those).
- The mutation check itself was not run again. Its bench is the top-level
  testbench, so the draw will keep listing 15, and the replay answers it.
- Sign-off was not run, because no RTL file changed. The twelve top-level
  runs passed as the replay's unmutated copy.
