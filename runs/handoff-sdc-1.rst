handoff-sdc-1: standalone SDC for the chip
==========================================

Both sign-off modes take the budgets that count from the mean clock arrival
from the sign-off tool's SDC helper (``at_mean_arrival``), which the chip
team cannot read, and source ``constraints/ports.tcl``. ``make handoff`` now
also writes one standalone SDC per mode and corner into the hand-off folder,
in which each helper result is written out as ``-clock CLOCK
-reference_pin [get_pins {PIN}]`` and the port drivers and loads are
inlined. The sign-off SDC files are unchanged. On the 1.0 layout, the
standalone files give exactly the same worst setup and hold slack at every
interface as the sign-off SDC, in both modes at SS and FF.

Which pin
---------

The helper returns the register clock pin nearest the clock's mean arrival,
and with several corners loaded the one whose largest distance from each
corner's mean is least. We ran the sign-off SDC on the final DEF with the
flow's ``6_final.spef`` in three sessions per mode: SS only, FF only, and
both corners loaded. Arrivals below are midway between early and late, in ps,
with the distance from that corner's mean:

.. list-table::
   :header-rows: 1

   * - mode, clock
     - session
     - pin chosen
     - SS arrival
     - FF arrival
   * - ``func``, ``clk_dec``
     - SS only
     - ``g_window[1].u_window.reader_array[0][315]``
     - 269.338 (+0.000)
     - 165.510 (+2.904)
   * -
     - FF only
     - ``g_window[0].u_window.reader_array[0][293]``
     - 269.088 (-0.250)
     - 162.606 (+0.000)
   * -
     - both
     - ``g_window[0].u_window.u_lifo.metric_entry[11][4]``
     - 269.319 (-0.019)
     - 162.617 (+0.011)
   * - ``shift``, ``clk_scan``
     - SS only
     - ``g_window[1].u_window.symbol_pending[11]``
     - 267.933 (+0.000)
     - 164.484 (+2.962)
   * -
     - FF only
     - ``g_window[0].u_window.u_backward_branch.apriori_sum[4][3]``
     - 266.191 (-1.742)
     - 161.522 (-0.000)
   * -
     - both
     - ``u_outer_siso.g_window[1].u_window.u_lifo.metric_entry[25][34]``
     - 268.011 (+0.078)
     - 161.661 (+0.139)

Names are shortened, with the leading ``u_inner_siso.`` and the flop's type
and clock pin left out. Sign-off times one corner per session, so a single
file per mode cannot match it at both corners, and the pin of the session
with both corners loaded matches neither. Each mode therefore gets one file
per corner, named like the views (``scppm_slice_func_slow.sdc``,
``scppm_slice_func_fast.sdc`` and the same for ``shift``), with the pin from
a session with only that corner loaded.

The pins above are still not the ones that sign-off used. Run ``signoff-6``,
on the same DEF, recorded its constraints as read in
``build/signoff/signoff-6/timing/MODE/CORNER/effective.sdc``, and each of
the four pins there differs from ours. Sign-off extracts its own parasitics,
and their difference from ``6_final.spef`` moves the arrivals by enough for
the helper to choose another register. A session with sign-off's
``parasitics/SS.spef`` in place of ``6_final.spef`` chose sign-off's pin for
``func`` at SS, with the project's libraries and with sign-off's alike. The
hand-off step therefore reads the parasitics of the sign-off run
(``HANDOFF_SIGNOFF``, by default ``build/signoff/full``), and fails when a
pin differs from the one in that run's ``effective.sdc``.

Changes
-------

- ``scripts/handoff_sdc.tcl`` loads the layout as the project's timing
  sessions do (``scripts/load_layout.tcl``), reads a mode's sign-off SDC,
  takes the pins that the helper returned, and writes the standalone file.
  Its inputs are the DEF, the SPEF, the corner's libraries and the SDC, so
  the same step can run on the ECO layout.
- ``flow/flow.mk``: ``make handoff`` runs it for both modes at both
  corners. ``HANDOFF_DEF``, ``HANDOFF_SPEF_SS`` and ``HANDOFF_SPEF_FF`` name
  the layout.
- ``tools/checks.mk``: ``make check-handoff-sdc`` times each mode and corner
  twice with ``scripts/port_timing.tcl``, once with the sign-off SDC and once
  with the standalone file, on the sign-off run's parasitics, and
  ``scripts/compare_slack.py`` fails on any difference above 0.01 ps.
  ``port_timing.tcl`` takes ``PORTS_MODE`` and writes its figures at full
  precision to ``PORTS_TABLE``.
- ``scripts/handoff_list.py`` requires the four files in the manifest.

Each standalone file also propagates every clock where the sign-off SDC
first calls the helper, since the helper does that on a built tree.

Run
---

On the 1.0 layout (``build/flow/final/scppm_slice.def``, the DEF that
``signoff-6`` read), with that run's parasitics and report. ``BUILD`` was a
scratch folder whose ``flow`` links to the release's, and ``make handoff``
was given ``-o`` on the LEF abstract so that the views were not rebuilt:

::

   make handoff HANDOFF_SIGNOFF=build/signoff/signoff-6
   make check-handoff-sdc CHECKS_HANDOFF_SIGNOFF=build/signoff/signoff-6

``make handoff`` printed, among other lines (paths shortened):

::

   PASS  clk_dec reference pin is the one that sign-off used
   HANDOFF  func.sdc at ss: clk_dec reference pin u_inner_siso.g_window[0].u_window.u_backward_branch.branch[200]$_DFF_P_/CLK
   PASS  clk_dec reference pin is the one that sign-off used
   HANDOFF  func.sdc at ff: clk_dec reference pin u_inner_siso.g_window[0].u_window.reader_array[1][203]$_DFFE_PP_/CLK
   PASS  clk_scan reference pin is the one that sign-off used
   HANDOFF  shift.sdc at ss: clk_scan reference pin u_outer_siso.g_window[1].u_window.u_lifo.metric_entry[1][15]$_DFFE_PP_/CLK
   PASS  clk_scan reference pin is the one that sign-off used
   HANDOFF  shift.sdc at ff: clk_scan reference pin u_outer_siso.g_window[1].u_window.beta_start[3][1]$_DFFE_PP_/CLK
   PASS  func.sdc is the constraints/func.sdc that sign-off read (build/signoff/signoff-6/report.json)
   PASS  shift.sdc is the constraints/shift.sdc that sign-off read (build/signoff/signoff-6/report.json)

Results
-------

Worst slack of each interface, with the sign-off SDC and with the
standalone file of that corner. Every one of the 56 figures agrees to the
four decimals that the check writes.

.. list-table:: ``func``, sign-off SDC / standalone SDC (ps)
   :header-rows: 1

   * - interface
     - setup SS
     - setup FF
     - hold SS
     - hold FF
     - largest difference
   * - west inputs (``in_data``, ``in_tag``, ``in_valid``)
     - +531.196 / +531.196
     - +603.332 / +603.332
     - +100.786 / +100.786
     - +79.577 / +79.577
     - 0.0000
   * - west outputs (``in_credit``, ``clk_in_phase``)
     - +339.712 / +339.712
     - +407.514 / +407.514
     - +105.929 / +105.929
     - +50.012 / +50.012
     - 0.0000
   * - east input (``out_ready``)
     - +1732.533 / +1732.533
     - +1892.395 / +1892.395
     - +123.270 / +123.270
     - +61.036 / +61.036
     - 0.0000
   * - east outputs (``out_*``, ``clk_out_phase``)
     - +281.940 / +281.940
     - +367.125 / +367.125
     - +162.571 / +162.571
     - +84.686 / +84.686
     - 0.0000
   * - reset (``rst``)
     - +279.707 / +279.707
     - +360.698 / +360.698
     - +59.691 / +59.691
     - +30.206 / +30.206
     - 0.0000
   * - scan inputs (``scan_in``, ``scan_en``)
     - +185.152 / +185.152
     - +299.298 / +299.298
     - +63.161 / +63.161
     - +31.440 / +31.440
     - 0.0000
   * - scan outputs (``scan_out``)
     - +247.089 / +247.089
     - +365.103 / +365.103
     - +92.582 / +92.582
     - +42.017 / +42.017
     - 0.0000

.. list-table:: ``shift``, sign-off SDC / standalone SDC (ps)
   :header-rows: 1

   * - interface
     - setup SS
     - setup FF
     - hold SS
     - hold FF
     - largest difference
   * - west inputs (``in_data``, ``in_tag``, ``in_valid``)
     - +6438.652 / +6438.652
     - +6568.626 / +6568.626
     - +84.858 / +84.858
     - +36.562 / +36.562
     - 0.0000
   * - west outputs (``in_credit``, ``clk_in_phase``)
     - +6561.312 / +6561.312
     - +6620.346 / +6620.346
     - +106.399 / +106.399
     - +50.118 / +50.118
     - 0.0000
   * - east input (``out_ready``)
     - +6275.699 / +6275.699
     - +6460.985 / +6460.985
     - +121.936 / +121.936
     - +69.549 / +69.549
     - 0.0000
   * - east outputs (``out_*``, ``clk_out_phase``)
     - +6476.645 / +6476.645
     - +6582.662 / +6582.662
     - +153.769 / +153.769
     - +80.769 / +80.769
     - 0.0000
   * - reset (``rst``)
     - +6507.539 / +6507.539
     - +6589.685 / +6589.685
     - +58.774 / +58.774
     - +29.941 / +29.941
     - 0.0000
   * - scan inputs (``scan_in``, ``scan_en``)
     - +6107.889 / +6107.889
     - +6352.519 / +6352.519
     - +62.244 / +62.244
     - +31.175 / +31.175
     - 0.0000
   * - scan outputs (``scan_out``)
     - +6475.097 / +6475.097
     - +6592.562 / +6592.562
     - +93.052 / +93.052
     - +42.123 / +42.123
     - 0.0000

::

   PASS  every slack figure agrees within 0.01 ps

The figures are a little off those in the integration notes, which come
from ``6_final.spef`` (``make report-ports``). With sign-off's parasitics,
``func`` setup at the west inputs is +531.2 ps at SS against +527.6 ps.

Bad input
---------

``CHECKS_HANDOFF_CROSS=1`` reads each corner with the other corner's file,
so every budget that counts from the mean arrival is taken against the wrong
pin. The check failed on 48 of the 56 figures. The eight that stay equal
are the west inputs and ``out_ready`` in ``func`` at both corners, whose
budgets count from the ``clk_dec`` pin.

::

   make check-handoff-sdc CHECKS_HANDOFF_SIGNOFF=build/signoff/signoff-6 CHECKS_HANDOFF_CROSS=1

   func/ss          reset (rst)                                  setup   +279.707   +279.183 -0.5243  FAIL
   func/ff          reset (rst)                                  hold     +30.206    +31.665 +1.4599  FAIL
   shift/ss         scan inputs (scan_in, scan_en)               setup  +6107.889  +6104.598 -3.2906  FAIL
   FAIL  48 slack figures differ by more than 0.01 ps

.. list-table::
   :header-rows: 1

   * - mode and corner
     - file read
     - interfaces off
     - largest setup difference (ps)
     - largest hold difference (ps)
   * - ``func``, SS
     - ``scppm_slice_func_fast.sdc``
     - 5 of 7
     - 0.524
     - 0.329
   * - ``func``, FF
     - ``scppm_slice_func_slow.sdc``
     - 5 of 7
     - 1.211
     - 1.460
   * - ``shift``, SS
     - ``scppm_slice_shift_fast.sdc``
     - 7 of 7
     - 3.291
     - 3.216
   * - ``shift``, FF
     - ``scppm_slice_shift_slow.sdc``
     - 7 of 7
     - 0.259
     - 0.270

Setup and hold move by different amounts because setup takes the reference
pin's late arrival and hold its early one.

What was not checked
--------------------

- Sign-off itself was not run with the standalone files. The read-back runs
  in the project's session (the final DEF, the LVT and SLVT libraries as
  the checks load them), not in sign-off's, which reads its own database and
  edited copies of the sequential libraries. The pins agree with sign-off's
  record, but the slacks were not compared with sign-off's reports.
- The sessions with both corners loaded ran on ``6_final.spef`` only.
- ``check-handoff-sdc`` is not among the own checks, because it needs the
  hand-off folder, which ``make handoff`` writes after sign-off.
- The hand-off folder was written into a scratch build, not into the
  release's ``build/handoff``.
