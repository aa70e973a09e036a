hold-study-1: hold margin, macro clocks and placement buffers
==============================================================

The release 1.0 layout of scppm_slice carries about 11,000 hold buffers
(7,661 from the repair after the clock tree, 671 at global route and 2,668
from the post-route ECO, by the repair logs). We measured how much hold slack
each endpoint class had before each repair, how far the flow's own timer
reads from sign-off on the final layout, why the fakeram inputs need their
buffers and what the rebuffer cells of timing-driven placement do. No flow,
constraint or layout file was changed. Every figure below comes from the
release 1.0 results in the main build, the sign-off run ``signoff-6`` on the
same layout, or a scratch session on them.

Method
------

``scripts/hold_study_session.tcl`` loads a DEF the way the repair sees it:
slow and fast corners in one session (the flow's LVT and SLVT lists and the
fakeram view at both), the platform's wire values, one constraint file read
before and after the wires, and propagated clocks. It can take out buffers by
name, put resized cells back on a reference master, and use placement wires
(with clock nets on M5, as the tree stage does), a global route of its own
(with the flow's layer adjustments) or a SPEF read at both corners. It writes
the worst path to every endpoint below 150 ps at each corner, and with
``HOLD_STUDY_MACRO_DIR`` the worst paths into and out of each macro.
``scripts/hold_study_classes.py`` sorts endpoints into classes and compares
them with sign-off. ``scripts/macro_clock_advance.py`` does the macro
figures and ``scripts/hold_study_rebuffer.tcl`` the placement buffers.

The classes are those of the cell growth count. A SI pin is "same branch" or
"across branches" by the relation of its launching and capturing clock gate
branches in the SI table of ``make report-growth`` (``growth-2`` on this
layout). The lock-up latches count as across branches and SI pins fed from
``scan_in`` have a class of their own. Macro inputs are the fakeram pins other
than ``clk``, functional endpoints are flop D and clock gate ENA, and scan
enable (SE) and output ports are listed apart.

The databases before each repair were taken as follows:

.. list-table::
   :header-rows: 1

   * - repair
     - database before it
     - check against the repair log
   * - after the tree (``flow/post_cts.tcl``)
     - ``4_cts.def`` with its 7,661 ``hold*`` buffers taken out (loads
       joined to the buffer's input net), flow constraints, placement wires.
       The five cells that the hold repair resized keep their new size.
     - 5,923 endpoints below 15 ps, worst -168.2 ps at
       ``u_clock_reset.clk_out_phase`` D. The log reads 5,837 and -152.1 ps
       at the same pin.
   * - global route
     - ``4_cts.def`` routed again in the session (clock nets from M4, as the
       platform sets them), ``4_cts.sdc``, global-route wires. The stage's
       design repair changed nothing and its setup repair was taken back, so
       this is the stage without its hold repair.
     - 495 below 15 ps, worst -6.1 ps at ``branch[208]`` SI, against 502 and
       -6.138 ps in the log
   * - post-route ECO
     - the filled database before the ECO (DEF written by
       ``make report-growth``) with ``5_4_eco_before.spef``, flow constraints
     - 195 below 15 ps, worst +10.2 ps at ``wd_in[57]``, against 196 and
       +10.166 ps in the log

Sign-off slack comes from the per-endpoint lists that ``signoff-6`` wrote
(``timing/MODE/CORNER/sta.tsv``), one corner a session, on its own SS.spef
and FF.spef with ``constraints/func.sdc`` and ``constraints/shift.sdc``. The
flow side is the final DEF with ``6_final.spef`` at both corners, read once
with each mode's constraints and once with ``constraints/flow.sdc``.

Hold slack before each repair
-----------------------------

Worst of both corners, in ps, from the scratch sessions above. "Below 15" is
the repair's margin.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - post-tree worst / 5% / below 15
     - global route worst / 5% / below 15
     - ECO worst / 5% / below 15
   * - shift, same branch
     - 22,757
     - -118.6 / +10.6 / 4,908
     - +7.9 / +15.6 / 393
     - +12.8 / +15.9 / 171
   * - shift, across branches
     - 13
     - +1.4 / +5.2 / 3
     - +15.3 / +16.7 / 0
     - +15.3 / +16.8 / 0
   * - shift, from scan_in
     - 16
     - -62.2 / -61.8 / 16
     - -6.1 / +4.0 / 11
     - +17.8 / +18.3 / 0
   * - macro input
     - 888
     - -34.5 / -27.4 / 820
     - +6.4 / +15.3 / 31
     - +10.2 / +16.1 / 21
   * - functional
     - 22,536
     - -168.2 / +25.7 / 175
     - +1.0 / +26.0 / 60
     - +12.9 / +26.2 / 3

The fast corner binds nearly everywhere. The exceptions are at the post-tree
stage: 41 functional endpoints (the clock-reset block's phase and reset
flops, worst -168.2 ps at SS against -116.0 at FF) and 14 of the 16 scan_in
paths bind at the slow corner, which is the divided-clock latency that both
corners share in one session. The one same-branch endpoint at -118.6 ps is
``u_clock_reset.sequence_step[2]`` SI, also at SS.

Before the ECO, 171 of the 195 endpoints under the margin are same-branch
shift paths at +12.8 ps or better, and 21 are macro inputs. The ECO added
2,668 buffers for them, so most of its cells buy the last 2 to 5 ps of a
15 ps margin.

Flow timer against sign-off
---------------------------

Flow slack less sign-off slack on the final layout, per endpoint, in ps. A
positive difference means the flow reads more hold than sign-off. Endpoints
with sign-off slack under 100 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - class
     - endpoints
     - min
     - 1%
     - median
     - 99%
     - max
   * - func FF
     - shift, same branch
     - 22,751
     - -3.1
     - -0.2
     - +0.4
     - +1.8
     - +5.9
   * - func FF
     - shift, across branches
     - 13
     - -3.0
     - -3.0
     - +0.6
     - +1.4
     - +1.5
   * - func FF
     - macro input
     - 888
     - -2.1
     - -0.5
     - +1.2
     - +2.9
     - +6.0
   * - func FF
     - functional
     - 22,503
     - -20.0
     - -6.7
     - -4.4
     - +2.5
     - +7.4
   * - func SS
     - shift, same branch
     - 22,523
     - -4.0
     - -0.2
     - +0.8
     - +3.1
     - +8.9
   * - func SS
     - shift, across branches
     - 8
     - -2.4
     - -2.3
     - +1.0
     - +3.5
     - +3.6
   * - func SS
     - macro input
     - 731
     - -0.5
     - +0.6
     - +2.5
     - +5.5
     - +12.6
   * - func SS
     - functional
     - 19,121
     - -39.3
     - -10.0
     - -8.8
     - +3.4
     - +8.0
   * - shift FF
     - shift, same branch
     - 22,751
     - -3.1
     - -0.2
     - +0.4
     - +1.8
     - +5.9
   * - shift FF
     - shift, across branches
     - 12
     - -3.0
     - -3.0
     - +0.7
     - +1.4
     - +1.5
   * - shift FF
     - macro input
     - 888
     - -2.1
     - -0.5
     - +1.2
     - +2.9
     - +6.0
   * - shift FF
     - functional
     - 22,503
     - -16.7
     - -6.6
     - -4.4
     - +2.5
     - +7.4
   * - shift FF
     - scan enable
     - 11,210
     - -0.8
     - -0.4
     - +1.3
     - +3.7
     - +4.0
   * - shift SS
     - shift, same branch
     - 22,523
     - -4.0
     - -0.2
     - +0.8
     - +3.1
     - +8.9
   * - shift SS
     - macro input
     - 731
     - -0.5
     - +0.6
     - +2.5
     - +5.5
     - +12.6
   * - shift SS
     - functional
     - 19,154
     - -17.4
     - -10.0
     - -8.8
     - +3.4
     - +8.0

The scan_in paths lie within -2.3 and +3.3 ps in every mode and corner and
the output ports between -33 and -7 ps. The full table, with the percentiles
left out here, is printed by the command below.

Most functional endpoints read 4 ps (FF) to 9 ps (SS) worse in the flow than
at sign-off, nearly all in the inner and outer SISO. The flow is pessimistic
there, so it buys hold buffers that sign-off does not ask for. This was not
traced further. Sign-off reads the SEQ libraries from copies of its own and
adds the RVT libraries, which may account for part of it.

Margin
------

The repair brings each endpoint to its margin M in its own view, so an
endpoint passes sign-off when M is at least the amount by which the flow
reads it better than the worst sign-off mode and corner:

   M(class) = max over endpoints of the class of (flow slack, worst corner,
   less sign-off slack, worst mode and corner) + A

We take A = 1 ps, for the 0.1 ps rounding of the reports and the repair's
stop a little short of its target. A is our choice and was not measured. The
maximum rather than a percentile is used because the ECO repairs single
endpoints. Read with each mode's own constraints on both sides, the
difference is that of the timer alone:

.. list-table::
   :header-rows: 1

   * - class
     - worst difference, timer
     - worst difference, flow constraints against both modes
     - of those with sign-off below 30 ps
     - margin, timer (M)
   * - shift, same branch
     - +5.9
     - +5.9
     - +3.5
     - 6.9
   * - shift, across branches
     - +1.5
     - +1.5
     - +0.9
     - 2.5
   * - shift, from scan_in
     - +1.9
     - -4.7
     - none near
     - 2.9
   * - macro input
     - +6.0
     - +6.0
     - +6.0
     - 7.0
   * - functional
     - +7.4
     - +15.9
     - +15.9
     - 8.4

The timer alone asks at most 8.4 ps, in the functional class. Against the flow constraints,
38 functional endpoints with sign-off slack under 30 ps read up to 15.9 ps
more in the flow than in shift mode (34 in the egress, 4 in the ingress, for
example ``u_ingress.read_pointer_seen[2]`` D at +20.7 ps in sign-off). These
are the clk_in and clk_out registers, which shift mode clocks from clk_scan
through the divided muxes. It is the constraint difference that the flow
constraints already meet for scan_in and the ingress ports with a 15 ps
lower input delay, and it must be met the same way before the margin can go
below 16.9 ps for them. Scan enable (+13.5 ps) and the output ports (+65 ps)
differ by constraints too, with sign-off slack above 60 ps.

For the recovery plan, a hold margin of 9 ps serves every class that the
timer alone decides, provided the clk_in and clk_out registers keep at least
17 ps (or get the shift mode's clock in the flow constraints). The same-branch
shift paths, which take most of the ECO's buffers, need 7 ps.

Macro inputs
------------

Every macro's worst input before any hold buffer (post-tree rebuild at FF,
flow timer, in ps). Slack is data less clock arrival, hold and uncertainty,
with the clock reconvergence credit:

.. list-table::
   :header-rows: 1

   * - macro
     - slack
     - view hold
     - uncertainty
     - skew, macro less flop
     - CRPR
     - clock to Q and data
   * - channel buffer 0, macro 0
     - -25.6
     - 50
     - 8
     - 44.6
     - -21.0
     - 55.9
   * - channel buffer 0, macro 1
     - -26.1
     - 50
     - 8
     - 36.8
     - -21.0
     - 47.7
   * - channel buffer 0, macro 2
     - -34.5
     - 50
     - 8
     - 45.8
     - -21.0
     - 48.3
   * - channel buffer 0, macro 3
     - -29.6
     - 50
     - 8
     - 49.7
     - -21.0
     - 57.2
   * - channel buffer 1, macro 0
     - -15.0
     - 50
     - 8
     - 29.9
     - -23.3
     - 49.7
   * - channel buffer 1, macro 1
     - -19.0
     - 50
     - 8
     - 30.9
     - -21.0
     - 49.0
   * - channel buffer 1, macro 2
     - -17.9
     - 50
     - 8
     - 29.2
     - -21.0
     - 48.3
   * - channel buffer 1, macro 3
     - -19.4
     - 50
     - 8
     - 37.5
     - -21.0
     - 55.1
   * - interleaver direction 0, bank 0
     - -22.5
     - 50
     - 8
     - 37.7
     - -25.0
     - 48.2
   * - interleaver direction 0, bank 1
     - -18.9
     - 50
     - 8
     - 34.6
     - -25.8
     - 47.8
   * - interleaver direction 1, bank 0
     - -15.8
     - 50
     - 8
     - 31.1
     - -24.0
     - 49.3
   * - interleaver direction 1, bank 1
     - -18.1
     - 50
     - 8
     - 35.9
     - -25.3
     - 50.5

The launching flop's clock to QN and one inverter give about 48 to 57 ps,
which about matches the view's 50 ps hold. What fails is the 8 ps hold
uncertainty and the net skew of 7 to 29 ps after the reconvergence credit.
The skew is nominal only in part. The macro's buffer hangs on the parent net
of the leaf and lands at about the leaf's time, and in the worst path the
capture side is taken late and the launch side early below the common point,
which the credit only partly returns. Channel buffer 0 has the largest net
skew (16 to 29 ps). Across the 888 macro inputs this makes the 1,922 macro
buffers of the post-tree repair and 474 more shared with shift paths
(``growth-2``).

Moving the macro buffer up the tree advances the macro clock by the delay of
the levels skipped. Macro read paths then gain setup at SS and lose hold at
FF, and input setup paths lose setup at SS. The table gives the figures of
the final layout (``signoff-6`` func for input setup and the flops' clock
arrival, the flow timer for the macro clock, read paths and tree levels,
which sign-off does not list). "Need" is the advance at FF that brings the
bare worst input to the macro margin of 7 ps above.

.. list-table::
   :header-rows: 1

   * - macro
     - clock SS
     - flops SS
     - input setup SS
     - read setup SS
     - read hold FF
     - need FF
     - one level FF / SS
     - two levels FF / SS
     - input setup / read hold after
   * - channel buffer 0, macro 0
     - 320.4
     - 275 to 290
     - 656.2
     - 581.2
     - 204.1
     - 32.6
     - 19.2 / 33.8
     - 33.7 / 60.7
     - 595.5 / 170.4
   * - channel buffer 0, macro 1
     - 307.3
     - 277 to 285
     - 684.3
     - 639.6
     - 195.0
     - 33.1
     - 19.2 / 33.8
     - 33.7 / 60.7
     - 623.6 / 161.3
   * - channel buffer 0, macro 2
     - 318.3
     - 278 to 290
     - 671.5
     - 633.0
     - 200.0
     - 41.5
     - 19.2 / 33.8
     - 33.7 / 60.7
     - 610.7 / 166.3
   * - channel buffer 0, macro 3
     - 320.4
     - 278 to 293
     - 659.0
     - 632.0
     - 205.2
     - 36.6
     - 19.2 / 33.8
     - 33.7 / 60.7
     - 598.3 / 171.6
   * - channel buffer 1, macro 0
     - 306.7
     - 277 to 281
     - 660.5
     - 640.0
     - 195.0
     - 22.0
     - 16.2 / 27.9
     - 30.0 / 52.9
     - 607.6 / 165.0
   * - channel buffer 1, macro 1
     - 301.8
     - 273 to 280
     - 693.5
     - 661.0
     - 188.8
     - 26.0
     - 16.2 / 27.9
     - 30.0 / 52.9
     - 640.6 / 158.8
   * - channel buffer 1, macro 2
     - 305.0
     - 273 to 279
     - 670.0
     - 654.9
     - 192.9
     - 24.9
     - 17.2 / 29.7
     - 31.0 / 54.7
     - 615.4 / 161.9
   * - channel buffer 1, macro 3
     - 308.9
     - 274 to 283
     - 679.6
     - 652.1
     - 197.8
     - 26.4
     - 17.2 / 29.7
     - 31.0 / 54.7
     - 624.9 / 166.8
   * - interleaver direction 0, bank 0
     - 312.7
     - 279 to 285
     - 694.4
     - 658.4
     - 197.5
     - 29.5
     - 14.1 / 26.5
     - 28.7 / 50.7
     - 643.7 / 168.8
   * - interleaver direction 0, bank 1
     - 308.0
     - 277 to 280
     - 687.1
     - 644.6
     - 195.5
     - 25.9
     - 19.4 / 31.1
     - 32.8 / 56.5
     - 630.6 / 162.8
   * - interleaver direction 1, bank 0
     - 301.1
     - 270 to 278
     - 670.6
     - 661.7
     - 192.5
     - 22.8
     - 13.7 / 25.9
     - 25.8 / 47.3
     - 623.3 / 166.8
   * - interleaver direction 1, bank 1
     - 305.1
     - 274 to 280
     - 690.2
     - 653.0
     - 196.1
     - 25.1
     - 13.8 / 25.4
     - 29.7 / 51.5
     - 638.7 / 166.4

Setup is no limit. Input setup keeps more than 590 ps at SS after two levels,
read paths gain what the clock moves, and read hold at FF keeps more than
155 ps. The register sinks of clk_dec arrive between 261.4 and 292.7 ps at
SS in sign-off, so a macro may come as early as 212.7 ps before the 80 ps
skew limit is reached. That leaves 88 to 108 ps of room for each macro
against the 47 to 61 ps that two levels take off at SS. Insertion only
drops.

We recommend two levels (the macro buffer on the net above the grandparent
of the leaf, 26 to 34 ps earlier at FF). This meets the need of nine macros
without buffers. Channel buffer 0 macros 2 and 3 and interleaver direction 0
bank 0 stay 8, 3 and 1 ps short and need one or two buffers on their worst
inputs, or a third level. Two points need a decision before this is built:

- In channel buffers 0 and 1 and in interleaver direction 0 bank 1, two
  levels up is the clock gate's output, so the macro stays gated.
- In interleaver direction 0 bank 0 and direction 1 banks 0 and 1, two levels
  up is the clk_dec leaf ahead of the bank's clock gate. The macro would then
  be clocked while the gate is shut. This is safe only if its enable is low
  whenever the gate is shut, which was not checked. One level (14 to 19 ps)
  stays inside the gate and meets none of their needs alone.

Placement buffers
-----------------

``3_place.def`` has 3,303 cells named ``rebuffer*``, 2,197 inverters (1,160
of them INVx1) and 1,106 buffers. ``growth-2`` counts 2,925 of them kept into
the final layout. The 2,760 of ``growth-1`` belong to the earlier layout
``eco-1``. By the unit of most of their loads, 1,346 serve the inner SISO,
647 the outer SISO, 530 the channel memory, 270 the interleaver, 125 the
egress and 42 the ingress.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - fan-out median / 90% / max
     - output net half-perimeter, um, median / 90% / max
     - setup slack at the output, SS, min / median
   * - inverters
     - 2,197
     - 6 / 30 / 64
     - 13.7 / 51.7 / 137.2
     - +121.7 / +460.2 ps
   * - buffers
     - 1,106
     - 24 / 41 / 65
     - 45.5 / 81.6 / 174.6
     - +99.1 / +428.9 ps

They split fan-out of 10 to 65 and wires of 20 to 175 um. None lies on a
path that is near setup. Timing-driven placement added them by design repair
(``GPL-0107``, +2.39% and +0.32% area, 389.96 um2 in all), and its worst
slack stayed at +85 ps. With every one taken out of the placed DEF (loads
joined to the input net, no cell moved, no repair, flow constraints, ideal
clocks, placement wires):

.. list-table::
   :header-rows: 1

   * - placed layout
     - setup WNS
     - setup TNS
     - slew violators
     - capacitance violators
   * - as placed
     - +96.2 ps
     - 0
     - 0
     - 0
   * - without the 1,106 buffers
     - -849.3 ps
     - -532,304.6 ps
     - 17,094
     - 73
   * - without all 3,303
     - -1,377.6 ps
     - -1,298,730.4 ps
     - 35,858
     - 191

They are needed for slew and load, and setup fails only through the slew
that they would leave. Taking out an inverter this way flips its loads' logic,
which the timer does not see, so only the second row keeps the logic. Fewer
could do. A net with 24 loads over 45 um is split in any repair, but whether
fewer or larger cells would do the same was not tried.

Commands
--------

The sessions were run directly with the router named in the tools include
(``PNR_EXE``), 8 threads each and at most two at once. Each took under a
minute, on a scratch folder, with the inputs in the environment::

   HOLD_STUDY_LEFS="tech, LVT, SLVT and fakeram LEF"
   HOLD_STUDY_SLOW_LIBS="the flow's SS list and fakeram"
   HOLD_STUDY_FAST_LIBS="the flow's FF list and fakeram"
   HOLD_STUDY_WIRE_RC=PLATFORM/setRC.tcl
   HOLD_STUDY_DEF=... HOLD_STUDY_SDC=... HOLD_STUDY_PARASITICS=placement|global_route|SPEF
   HOLD_STUDY_REMOVE='hold*' HOLD_STUDY_OUT=ends.tsv HOLD_STUDY_MACRO_DIR=macros
   $PNR_EXE -threads 8 -no_splash -exit scripts/hold_study_session.tcl

The global-route session also needs ``HOLD_STUDY_FASTROUTE`` (the platform's
``fastroute.tcl``), ``HOLD_STUDY_ROUTE_TCL=flow/route.tcl`` and the
platform's ``MIN_ROUTING_LAYER``, ``MIN_CLK_ROUTING_LAYER`` and
``MAX_ROUTING_LAYER``. The placement buffers came from
``scripts/hold_study_rebuffer.tcl`` with the same libraries, ``3_place.def``,
``constraints/flow.sdc`` and ``HOLD_STUDY_KEEP_INVERTERS`` 0 and 1. Then::

   python3 scripts/hold_study_classes.py --relations growth-2/si_paths.tsv \
     --stage 4_cts=cts/ends.tsv --stage 5_1_grt=grt/ends.tsv --stage eco=eco/ends.tsv \
     --compare func/FF=func/ends.tsv:fast:signoff-6/timing/func/FF/sta.tsv ... \
     --margin "timer=func/ends.tsv:signoff-6/timing/func/FF/sta.tsv,signoff-6/timing/func/SS/sta.tsv" ...
   python3 scripts/macro_clock_advance.py --bare cts/macros --final func/macros \
     --signoff-ss signoff-6/timing/func/SS/sta.tsv --signoff-ff signoff-6/timing/func/FF/sta.tsv --hold-margin 7

The flow include can run the sessions with its own make line, with the
``HOLD_STUDY`` variables on the same command line::

   make -C build/flow -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
     OPENROAD_EXE=$(command -v $PNR_EXE) run RUN_SCRIPT=$PWD/scripts/hold_study_session.tcl HOLD_STUDY_...

That line was not tried. No make target was added.

Not checked
-----------

- Sign-off slack was read from ``signoff-6``'s lists and was not timed
  again. The flow side is our own session, not the flow's logs.
- The post-tree rebuild keeps the five cells that hold repair resized and
  reads 86 more endpoints under 15 ps than the log. The global-route
  rebuild is a new global route of ``4_cts.def``, not the flow's own, and
  reads 7 fewer.
- The flow-against-sign-off figures are for the final layout only. How far
  the placement and global-route estimates read from sign-off at the earlier
  stages was not measured, so the margin applies to the ECO, the last
  repair.
- The allowance A is chosen, not measured. Hold at the chip top was not
  studied.
- Why the flow reads most functional endpoints 4 to 9 ps worse than sign-off
  was not traced.
- The macro figures come from the flow timer with slow and fast corners
  loaded together. clk_dec has no divider, so the mixing of the divided
  clocks does not reach it, but sign-off's own arrival at a macro clock pin
  was not read. Macro clock arrivals are derated late and the flops'
  arrivals come from sign-off's sink list, so the skew room is an
  estimate. The gain per level is read from the tree as it is, without the
  load that the macro buffer would add to the upper net.
- No layout with the macro clocks moved and no repair at a new margin was
  built. The advance, the buffer count that it saves and the margin were
  not signed off.
- The enables of the interleaver banks whose macro would leave its clock
  gate were not checked.
