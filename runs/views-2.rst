views-2: the out_ready setup arc of the hand-off views
======================================================

The Liberty views of ``scppm_slice`` asked more setup of ``out_ready`` than
the flat layout needs (``views-1``: +16.57 ps at SS, +9.50 ps at FF), while
every other port agreed within 1.2 ps. The difference comes from one gate
on the path, which the router's timer and sign-off's timer read
differently. The views session now sets the router's timer to read it as
sign-off does. With that, ``make check-views`` passes at both corners.

The layout was rebuilt while this was looked at. Every figure below comes
from one copy of the routed layout, its ``6_final.spef`` and the views that
``make views`` wrote from it, taken together, so the figures before the
change differ from ``views-1`` by up to 0.05 ps.

Cause
-----

``out_ready`` is captured at 38 egress flops on ``clk_out``, and the worst
of them is ``u_egress.out_data[28]``. We split its setup into the data
arrival after launch, the capture clock latency and the library setup
time, and timed it with the check's port budget in both timers (SS, rising
input):

.. list-table::
   :header-rows: 1

   * - timer
     - data arrival
     - ``clk_out`` latency
     - setup time
     - setup needed
   * - sign-off's timer, flat layout
     - 481.78
     - 260.42
     - 27.76
     - 249.12
   * - the router's timer, views session
     - 491.85
     - 260.72
     - 27.77
     - 258.91
   * - the router's timer, joint timing off
     - 481.79
     - 260.72
     - 27.77
     - 248.85
   * - view's ``setup_rising``, zero slews
     -
     -
     -
     - 258.91

The capture clock agrees within 0.3 ps. Both timers take it from the
``clk_dec`` port through ``out_divider`` (CLK to QN), the inverter behind it
and the A1 input of ``u_out_mux``, on the rising edge, with no pessimism
removal (the input launches outside the block) and without the clock
uncertainty. The setup time and the input slew of 0 agree too. The view's
arc equals what the router's timer gives its own layout, so
``write_timing_model`` and the check's retiming both do what they should.
Retimed from these parts, the flat layout needs 249.12 ps for a rising
input and 261.72 ps for a falling one, as the check itself found on this
layout.

All of the difference lies in one stage, ``u_egress._1693_``
(OA332x1). The buffered ``out_ready`` (net3037) drives three of its inputs,
A1, B1 and C1. The router's timer, by default, takes inputs of one gate
that carry one signal as switching together, while sign-off's timer and
any top built in OpenROAD time each input alone. The report lines for that
stage, SS:

::

   router, rising input:    85.20 2402.25 v u_egress._1693_/Y (OA332x1_ASAP7_75t_L)
   router, joint off:       75.47 2392.52 v u_egress._1693_/Y (OA332x1_ASAP7_75t_L)
   router, falling input:   81.98 2431.27 ^ u_egress._1693_/Y (OA332x1_ASAP7_75t_L)
   router, joint off:       65.75 2415.04 ^ u_egress._1693_/Y (OA332x1_ASAP7_75t_L)

A falling ``out_ready`` drives net3037 high on all three inputs at once, which
costs 16.2 ps there, against 9.7 ps for a rising one. That is why the
falling arc was further off. At FF the same stage costs 5.1 and 9.4 ps.
When the joint timing was turned off, no other port's arcs changed.

In ``views-1``, the router's timer was said to give the flat layout
261.67 ps. That cross-check was in fact run in OpenROAD. The router's
timer itself gives 278.28 ps.

Change
------

The views session turns the joint timing off before the view is written.
The command belongs to the router, so it goes into a file in ``tools/``,
which ``tools/tools.mk`` exports as ``VIEWS_TIMER_TCL``. That goes in as a
commit of its own, and ``flow/views.tcl`` only sources the file:

::

   --- flow/views.tcl
   +++ flow/views.tcl
   @@ -29,6 +29,12 @@
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    
   +# The router's timer takes the inputs of a gate that carry one signal as
   +# switching together, where sign-off's timer takes them one at a time, and
   +# the top reads the arcs with the latter. The tools include names the file
   +# that sets the router's timer to match before the view is written.
   +source $::env(VIEWS_TIMER_TCL)
   +
    write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
      $out/$::env(DESIGN_NAME)_$corner.lib
    if {$corner eq "slow"} {

The session fails if the variable is missing. Without the setting, the
view would silently keep the pessimistic arc. The tools include also lists
the new file among the views' prerequisites, so that a change to it
rewrites the views.

We first rebuilt the views session from the same inputs, without the
change, and its views matched those of ``make views`` at both corners to
0.01 ps. A copy of the changed ``views.tcl`` was then run in a scratch
folder on the same database, one corner a session as the flow runs it. The
changed views differ from the old ones only in ``out_ready`` (its setup arcs, and the
fall hold arc by 0.1 ps at SS and 2.2 ps at FF) and in ``clk_dec``'s minimum
period (951.08 to 949.85 ps at SS, 531.81 to 528.12 ps at FF), since some
register paths inside the block also pass such gates. The LEF is unchanged.

Results
-------

Setup and hold needed by ``out_ready``, in ps, at zero slews. Flat values
are the worst over its 38 endpoints in sign-off's timer.

.. list-table::
   :header-rows: 1

   * - corner, arc
     - flat layout
     - view before
     - view after
   * - SS, setup rise
     - 249.12
     - 258.91 (+9.79)
     - 248.85 (-0.27)
   * - SS, setup fall
     - 261.72
     - 278.28 (+16.56)
     - 261.33 (-0.39)
   * - SS, hold rise
     - 93.13
     - 92.39 (-0.74)
     - 92.39 (-0.74)
   * - SS, hold fall
     - 56.65
     - 56.10 (-0.55)
     - 55.98 (-0.67)
   * - FF, setup rise
     - 135.56
     - 140.59 (+5.03)
     - 135.33 (-0.23)
   * - FF, setup fall
     - 139.49
     - 149.00 (+9.51)
     - 139.30 (-0.19)
   * - FF, hold rise
     - 52.03
     - 51.83 (-0.20)
     - 51.83 (-0.20)
   * - FF, hold fall
     - 33.16
     - 35.18 (+2.02)
     - 32.96 (-0.20)

``make check-views`` on the same layout, with ``CHECKS_VIEW_SS`` and
``CHECKS_VIEW_FF`` naming the scratch views. The views written by the
changed script copy gave exactly the same output as those of the first
session with the setting:

.. list-table::
   :header-rows: 1

   * - views
     - SS setup, worst
     - SS hold, worst
     - FF setup, worst
     - FF hold, worst
     - verdict
   * - as written by ``make views``
     - +16.56 at ``out_ready``
     - -0.74 at ``out_ready``
     - +9.51 at ``out_ready``
     - -0.23 at ``in_data[16]``
     - FAIL
   * - with the change
     - -1.18 at ``out_data[28]``
     - -0.74 at ``out_ready``
     - -0.33 at ``out_data[28]``
     - -0.23 at ``in_data[16]``
     - PASS

::

    PASS  setup worst difference -1.18 ps (tolerance 2.0) at out_data[28], ss
    PASS  hold worst difference -0.74 ps (tolerance 2.0) at out_ready, ss
    VIEWS PASS at ss
    PASS  setup worst difference -0.33 ps (tolerance 2.0) at out_data[28], ff
    PASS  hold worst difference -0.23 ps (tolerance 2.0) at in_data[16], ff
    VIEWS PASS at ff

The bad input still fails. Given the changed slow view in place of the
fast one at FF, the check failed on 212 of 214 slacks:

::

    FAIL  setup worst difference +303.30 ps (tolerance 2.0) at out_valid, ff
    FAIL  hold worst difference -262.06 ps (tolerance 2.0) at out_valid, ff
    FAIL  212 of 214 slacks beyond 2.0 ps: {clk_in_phase setup +217.80} {clk_in_phase hold -179.38} ...
    VIEWS FAIL at ff (3 failing)

What was not checked
--------------------

- The figures above come from views written in a scratch folder. The
  flow's own ``make views`` and ``make check-views`` on its output are
  recorded with the sign-off run of the ECO layout (``signoff-5``).
- The check keeps the worst slack over both input edges of a port, so a
  difference on the other edge is not seen. The old FF hold fall arc of
  ``out_ready`` was 2.02 ps off, yet the check passed its hold because the
  rise arc binds. Comparing each edge would have to be added to
  ``scripts/views_check.tcl``.
- The minimum period of ``clk_dec`` and the other clock arcs of the views
  are still not compared.
- The router's own timing of the block (repair and its reports) still
  times such gates jointly, which is pessimistic against sign-off on these
  paths. We did not look for other gates whose inputs share one net.
