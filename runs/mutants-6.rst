Survivors of the mended RTL
===========================

Commit 9c2ae95 mends four faults of release 1.6's RTL (``mend-1``). One
mend adds ``|| rst`` to the enable of every SISO window's clock gate
(``g_window`` in ``inner_siso`` and ``outer_siso``), so that the window
registers, which reset does not set, are clocked through reset. The
sign-off command's mutation check ran its default draw (30 mutants over all
modules, 20 in control logic) on the RTL of 9c2ae95 inside the recorded
runs ``signoff-17`` (1.0 GHz) and ``signoff-18`` (1.25 GHz). Two of the six
survivors are new, and both sit on the lines of that mend. We answered each
with a bound check and a replay entry. The RTL, the sign-off bench and the
cases are unchanged by this work.

As before, the sign-off bench does not take the bound checks, so the
figures of the draw are those of the bench alone. The checks count only in
``make check-survivors`` and in the checker targets of ``tb/checks.mk``.

The draw
--------

The grades share the RTL and the bench, and both runs gave the same
verdict for every mutant of the draw (their ``mutants.csv`` agree line for
line)::

   PASS  coverage     3 of 3 items passed, 262 s
   PASS  mutants      2 of 2 items passed, 1386 s
   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

Coverage is 99.8% of lines (1,206 of 1,208) and 99.0% of branches (403 of
407) in both grades, with the same points left as in ``mutants-5``. The
mutant proved equivalent is 98, ``writer_read`` of the inner SISO stuck at 1
over its phase window.

.. list-table:: Default draw on 8c32a9b (``mutants-5``) and on 9c2ae95
   :header-rows: 1

   * - figure
     - 8c32a9b
     - 9c2ae95
   * - all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - control
     - 16 of 20 (80%)
     - 16 of 20 (80%)
   * - proved equivalent
     - 1, and 1 set aside
     - 1 (98)
   * - survivors
     - 12, 29, 92, 99, 104, 111
     - 12, 21, 92, 94, 99, 104
   * - ``make check-survivors``, default list
     - 23 of 23
     - 25 of 25

12, 92, 99 and 104 are the same changes as in ``mutants-5``. The draw
follows the RTL, so some numbers now name other mutants: 29 is a constant
bit of ``phase <= 5'd28`` in the inner SISO's ``writer_read`` (caught by
``limit1``), and the control draw ends at 110. The replay's bare entries 29
and 111 stay those of ``mutants-5``.

Survivors and answers
---------------------

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - answer
   * - 12
     - ``read_pending`` stuck at 1 in an interleaver bank's ``sram_256x64``
     - replay ``12``: ``read_word_after_read``, 11 of 12 runs
   * - 21
     - ``active`` stuck at 1 in the enable of the outer SISO's window 1 gate
     - replay ``m7-21``: the window clock check, 12 of 12
   * - 92
     - ``word_valid`` stuck at 0 in ``!word_valid`` of egress ``beat_write``
     - equivalent, argued in ``mutants-5``; the premise is checked in every
       run, and 92 replayed alone survives all 12 runs
   * - 94
     - reset value of the outer SISO's ``backward_end`` inverted
     - replay ``m7-94``: the reset strobe check, 12 of 12
   * - 99
     - the spill copy of the fill target loaded in every cycle
     - replay ``99``: the copy check, 12 of 12
   * - 104
     - ``read_pending`` of buffer 1, macro 0 set in every cycle
     - replay ``104``: ``read_word_after_read``, 11 of 12

**21.** The mutant keeps window 1's gate of the outer SISO open in every
cycle. Between half-iterations every strobe of the window is low, so its
registers take the extra edges without a change of state that reaches a
port, and only power changes. ``gated_edge_enabled`` in ``clock_gate``
compares the gated clock with the gate's own enable pin, which the mutant
drives high, so it cannot see the fault. ``window_clock_checks`` in
``tests/power_intent_checks.sv`` is bound into both SISOs. It fails at a
rising edge of ``g_window[w].window_clk`` when the SISO is neither active
(``late_active`` in the outer SISO at ``WINDOWS`` = 3) nor in reset nor in
shift. The condition is taken from the SISO's ``active``, ``rst`` and
``scan_en``, never from the gate's enable net. The gate latches its enable
while ``clk`` is low, so a block on the gated clock reads the same values
as the latch. Under the mutant the first failure is at the first edge after
power-up, before reset. With the error limit raised, ``clean`` fails at
7,481 edges, every one at which the outer SISO is idle, while the bench
itself still passes.

**94.** The mutant sets ``backward_end`` at every edge that sees ``rst``
high. Since the window gates are open through reset, each outer window then
loads ``beta_start`` from ``beta_next`` at every reset edge. ``beta_start``
feeds only ``metric_wdata``, which is captured at phase 7 of sub-window 2
and written at phase 7 from sub-window 3 on. The first ``backward_end`` of
every half-iteration (phase 5 of sub-window 2) loads ``beta_start`` again
before either, so no port changes. The strobe is still high in the cycle
after the last reset edge, but the gate is shut in that cycle, so the
window does not take it.

``reset_strobe_checks`` in ``tests/survivor_checks.sv`` is bound into both
SISOs and fails when a recursion strobe is high in the cycle after an edge
that saw ``rst`` high. The strobes are ``forward_init``,
``lifo_branch_write``, ``lifo_metric_write``, ``backward_init`` and
``backward_end``, and ``backward_hold`` in the inner SISO, whose strobes
reset low in the same way. This is the smallest check that the correct RTL
keeps and the mutant breaks. It holds the reset value of each strobe and
nothing more, and the open gates are what make that value matter. The first
failure is one edge after the SISO first sees ``rst`` high.

Runs
----

All runs were made on a6800b5 at 1.0 GHz unless a grade is named, with 4
threads.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make check-survivors CHECKS_SURVIVORS="m7-21 m7-94 12 99 104"``
     - 7 of 7 (two unmutated benches, five survivors caught)
     - 72 s
   * - ``make check-survivors``
     - 25 of 25 (three unmutated benches, 22 survivors caught)
     - 109 s
   * - ``make check-survivors CHECKS_SURVIVORS=92``
     - 92 survives all 12 runs, as it must
     - 46 s
   * - ``make GRADE=1g25 check-survivors CHECKS_SURVIVORS="m7-21 m7-94"``
     - 3 of 3 (the bench at 0.8 ns)
     - 24 s
   * - ``make GRADE=1g0 sim-checkers``
     - 12 of 12 runs pass with the order check and the power-intent checks
       bound in
     - 22 s
   * - ``make GRADE=1g0 checker-faults``
     - 5 caught, 0 missed
     - 7 s
   * - ``make windows-checkers``
     - 27 of 27 (``WINDOWS`` 1, 2 and 3)
     - 246 s
   * - ``make windows-checkers`` with ``tests/survivor_checks.sv`` added to
       ``BOUND_CHECKERS``
     - 27 of 27, both new checks at every ``WINDOWS`` value
     - 246 s
   * - ``make check-powerup`` with both check files added to ``CHECKS_RTL``
     - 288 of 288 (12 modules, seeds 1 to 8, ``WINDOWS`` 1 to 3)
     - 71 s

The new entries fail first in ``clean``, at the first edge after power-up
(21) and one edge after the SISO first sees reset (94)::

   PASS  m7-21 (active stuck at 1 in the enable of window 1's clock gate) in scppm_slice_tb: caught by 12 of 12 runs, first test=clean (exit 1): [500] ... scppm_slice_tb.dut.u_outer_siso.u_window_clock_checks.g_window[1]: window clock rose outside the half-iteration (window 1)
   PASS  m7-94 (reset value of backward_end inverted) in scppm_slice_tb: caught by 12 of 12 runs, first test=clean (exit 1): [8500] ... scppm_slice_tb.dut.u_outer_siso.u_reset_strobe_checks: recursion strobe high in the cycle after a reset edge (00001)
   ...
   survivors: 25 passed, 0 failed

The power-up runs start each module in a random state of its seed and the
rest at X, so they test the window clock check before and through the
first reset, where the bench starts from zeros. Two probe copies of the
inner SISO, one with window 0's gate held open and one with
``backward_hold`` reset to 1, failed the window clock check and the reset
strobe check in ``clean`` and ``reset``. A copy with the changes of 21 and
94 failed the window clock check in the power-up bench as well.

Open
----

- The bound checks are still outside the sign-off bench, so the draw does
  not count them, and the sign-off command will keep listing 21 and 94.
- ``tests/survivor_checks.sv`` is run only by ``make check-survivors``, at
  ``WINDOWS`` = 2. The run with it at ``WINDOWS`` 1 and 3 above was made by
  hand.
- The reset strobe check sees the SISOs' own strobe registers. At
  ``WINDOWS`` = 3 the inner windows and outer windows 1 and 2 take scheduled
  or delayed copies, and the output strobes (``extrinsic_load``, the
  decision, CRC and ``output_valid`` strobes) are not in the check.
- The window clock check restates the enable from the SISO's signals, so
  it fails a gate that opens too often, not one that stays shut. No check
  fails a window gate that is shut through reset, since the power-up runs
  pass on 9c2ae95^ too (``mend-1``).
- 92 keeps its written argument.
