views-1: Liberty views read back against the flat layout
========================================================

The hand-off views of ``scppm_slice`` (``make views``: one session a corner,
functional mode, ``func.sdc`` without its driving cell) were read back for
the first time, with ``make check-views``, on the routed layout they were
written from. The check fails at both corners on one port, ``out_ready``,
whose setup arc in the views is pessimistic. Every other port agrees within
1.2 ps.

How the views were compared
---------------------------

Each corner takes two sessions, one after the other:

- Top: a one-instance top, written at run time, with every port of the
  hand-off netlist passed straight to ``scppm_slice``, the technology LEF,
  the block's LEF abstract and that corner's Liberty view. ``clk_dec`` is
  at 1000 ps on the top port with its func-mode uncertainty (30 ps setup,
  8 ps hold), and the func-mode cell derates (0.95 early, 1.05 late).
- Layout: the final DEF with ``6_final.spef`` at the same corner, loaded as
  the other layout checks do, with ``func.sdc`` read for its clocks
  (``clk_in`` and ``clk_out`` generated inside), uncertainties, derates,
  case analysis (``scan_mode``, ``scan_en``, ``clk_scan`` at 0) and loads.
  Its port delays and driving cell are set aside, as when the views were
  written.

Both sides then get the same plain port budget: every input and output at
delay 0 to ``clk_dec``, min and max, 5 fF on each output and no driving
cell. For each port we take the worst path of each path group and keep the
worst setup and hold slack.

Hold is compared as timed, since launch and capture both take the edge
at 0. Setup is not, because a path from an input into a ``clk_in`` or
``clk_out`` register is captured 1000 ps after its launch only at the top;
in the layout it is captured at 2000 or 4000 ps, launched from the last
``clk_dec`` edge before, with 60 or 120 ps of uncertainty. The layout's
setup slack is therefore retimed as the top times it:

    slack = 1000 - 30 - (arrival after launch - capture clock latency + setup time)

with the output delay in place of the setup time at an output. For paths
captured on ``clk_dec`` this is the slack as timed.

The tolerance is 2 ps. The view was timed on this same layout and SPEF, so
only its tables can part the two sides. Values are written to 0.01 ps. An
output arc is read between the two load points around its pin capacitance
plus 5 fF, where the curvature of the written tables puts the error of the
straight line under 0.25 ps at SS (0.07 ps at FF). The top's 5% derate
scales that reading, while the layout derates each stage. That is under
0.3 ps together, and the rest leaves room for how the two timers treat the
slew at the block's edge.

Results
-------

111 port bits reach 111 view pins. 107 ports are timed at each side and
corner, and none on one side only (``scan_mode``, ``scan_en`` and
``clk_scan`` are held by case analysis and have no arcs in the views).

.. list-table::
   :header-rows: 1

   * - corner
     - setup, worst difference
     - hold, worst difference
     - setup, worst without ``out_ready``
     - verdict
   * - SS
     - +16.57 ps at ``out_ready``
     - -0.74 ps at ``out_ready``
     - -1.18 ps at ``out_data[28]``
     - FAIL
   * - FF
     - +9.50 ps at ``out_ready``
     - -0.23 ps at ``in_data[19]``
     - -0.34 ps at ``out_data[13]``
     - FAIL

::

    FAIL  setup worst difference +16.57 ps (tolerance 2.0) at out_ready, ss
    PASS  hold worst difference -0.74 ps (tolerance 2.0) at out_ready, ss
    FAIL  1 of 214 slacks beyond 2.0 ps: {out_ready setup +16.57}
    VIEWS FAIL at ss (2 failing)
    FAIL  setup worst difference +9.50 ps (tolerance 2.0) at out_ready, ff
    PASS  hold worst difference -0.23 ps (tolerance 2.0) at in_data[19], ff
    FAIL  1 of 214 slacks beyond 2.0 ps: {out_ready setup +9.50}
    VIEWS FAIL at ff (2 failing)

Findings
--------

``out_ready`` setup arc too large. ``out_ready`` is the only input captured
on ``clk_out`` (38 egress flops, worst ``u_egress.out_data[28]``). At SS the
layout needs 249.09 ps of setup for a rising input and 261.67 ps for a
falling one; the view's ``setup_rising`` arc, at zero slews, gives 258.87
and 278.24 ps (+9.78 and +16.57). The router's own timer gives the layout
the same 261.67 ps, so the difference sits in the view. Its hold arc agrees
(92.42 and 56.13 ps against 93.16 and 56.68). The error is pessimistic, so
a top would lose margin on ``out_ready`` rather than miss a path, but the
views must be corrected before the check can pass. Inputs captured on
``clk_in`` and ``clk_dec`` agree to 0.43 ps.

Delay arcs are written without derates. The setup and hold arcs carry the
block's own 5% derates, while the clock-to-output arcs do not. A top must
therefore derate the block's cell delays as ``func.sdc`` does, which
sign-off requires of any top anyway. Without that derate, the first run of
the check read every output short:

.. list-table::
   :header-rows: 1

   * - top
     - SS setup / hold, worst
     - FF setup / hold, worst
   * - no derate
     - -32.68 / -30.60 ps at ``out_valid``
     - -17.50 / -16.73 ps at ``out_valid``
   * - func-mode cell derates
     - -0.79 / -0.13 ps at ``out_valid``
     - -0.07 / -0.05 ps at ``out_valid``

The top session keeps the derates. A view that carried derated delay arcs
would now fail by 5%.

Failing run on a bad input
--------------------------

The fast corner's session was given the slow view
(``make check-views CHECKS_VIEW_FF=.../scppm_slice_slow.lib``), which is
what a session with both corners loaded writes into a fast view. The check
failed on 212 of 214 slacks:

::

    FAIL  setup worst difference +303.53 ps (tolerance 2.0) at out_valid, ff
    FAIL  hold worst difference -262.29 ps (tolerance 2.0) at out_valid, ff
    FAIL  212 of 214 slacks beyond 2.0 ps: {clk_in_phase setup +217.81} {clk_in_phase hold -179.39} ...
    VIEWS FAIL at ff (3 failing)

With the slow view, the top reads ``out_valid`` hold 262 ps better than the
layout has it at FF, which would hide a hold miss at the top. A missing view
(``CHECKS_VIEW_SS`` pointing at no file) failed both sessions of that
corner at once with ``FAIL  missing input``.

What was not compared
---------------------

- Shift and capture modes: the views are written in functional mode only.
- The ``clk_dec`` arcs (minimum period, pulse width, clock-tree insertion)
  and the output transition tables.
- Other input slews and output loads: both sides run with ideal input
  slew and 5 fF, so each arc is read at one point of its tables.
- The LEF abstract beyond its pin names, and the per-corner SPEF files in
  the views (the layout side reads ``6_final.spef``).
