margin-1: hold and setup margin of the 1.25 GHz grade
=====================================================

The flow repairs with the router's own timer, both corners in one session
and its own extraction, against constraints that carry a hold uncertainty of
17 ps (sign-off's 8 ps plus a 9 ps margin taken from the release 1.0 layout)
and a setup repair margin of 30 ps. We measured both margins again on the
grade's trial-1 layout (97,025 cells), endpoint by endpoint, against
sign-off's run ``trial-1`` on the same layout. No flow setting was changed by
this study.

Method
------

- Flow view: ``scripts/hold_study_session.tcl`` in the router on
  ``6_final.def`` with the flow's ``6_final.spef``, once for each of the
  trial's flow constraints, the grade's new flow constraints (without the
  extra 15 ps at ``scan_in`` and the ingress inputs), ``func_1g25.sdc`` and
  ``shift.sdc``.
- Sign-off view: ``scripts/margin_view.tcl`` in OpenROAD, one corner a
  session, on sign-off's extraction with the mode's SDC and 8 ps of hold
  uncertainty. It matched sign-off's own endpoint lists to 0.01 ps, with the
  same reference pins (func SS setup -12.5 ps, FF hold +9.7 ps).
- Classes: ``scripts/margin_relations.py`` traces every SI pin to its
  launching flop and compares their clock gate branches, and
  ``scripts/margin_classes.py`` sorts the endpoints with the classes of
  ``runs/hold-study-1.rst`` and prints the tables.
- The difference is flow slack less sign-off slack, so a positive value is
  optimism in the flow. Flow hold slack is raised by 9 ps to sign-off's 8 ps
  uncertainty. Endpoints count below 100 ps (hold) or 150 ps (setup) in
  sign-off.

Margins
-------

The ECO brings every endpoint to the margin in each view that it runs in
(the flow constraints, then ``shift.sdc`` with the flow's hold uncertainty),
so we take for each endpoint the worst of both corners and, for shift-mode
sign-off, the smaller of the two flow views. The hold margin is the worst
difference of a class plus 1 ps, and the setup repair margin the worst
difference plus the 20 ps goal. The 1 ps is our choice.

.. list-table:: Hold at FF, both modes
   :header-rows: 1

   * - class
     - endpoints
     - worst difference (ps)
     - margin needed (ps)
   * - shift, same branch
     - 45,496
     - +5.6
     - 6.6
   * - shift, across branches
     - 25
     - +3.0
     - 4.0
   * - shift, from ``scan_in``
     - 32
     - +1.9
     - 2.9
   * - macro input
     - 1,776
     - +6.4
     - 7.4
   * - functional
     - 45,050
     - +4.8
     - 5.8
   * - scan enable
     - 1,513
     - +4.3
     - 5.3
   * - output
     - 63
     - -7.4
     - none

.. list-table:: Setup at SS, func
   :header-rows: 1

   * - class
     - endpoints
     - worst difference (ps)
     - repair margin needed (ps)
   * - shift, across branches
     - 1
     - -14.6
     - 5.4
   * - shift, from ``scan_in``
     - 16
     - +4.2
     - 24.2
   * - functional
     - 1,561
     - +1.7
     - 21.7
   * - output
     - 14
     - -16.2
     - 3.8

Shift mode has no setup endpoint under 150 ps (sign-off's worst is +4,429 ps
at SS), so it sets no setup margin.

The macro input that sets the hold margin (``wd_in[30]`` of channel buffer
1, macro 0) reads 6.4 ps more in the flow. The flow's data path is 3.8 ps
slower and its capture clock 2.8 ps earlier, because its extraction is
heavier (5.64 fF against 4.35 fF on the launching net, 102.6 pF against
93.5 pF over the block). The same-branch worst hangs on the same register.

The grade keeps the 9 ps hold margin (17 ps uncertainty) and the 30 ps setup
repair margin, which cover the 7.4 and 24.2 ps that the data asks for. The
lower figures (16 ps and 25 ps) would save hold buffers but were not built.
This also settles release 1.2's open item: on this grade's layout the margin
rests on measured per-endpoint differences, not on one worst-slack pair.

Extra hold at ``scan_in`` and the ingress inputs
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - endpoints
     - sign-off func (ps)
     - sign-off shift (ps)
     - trial's flow less shift (ps)
     - new flow less shift (ps)
     - shift-mode ECO less shift (ps)
   * - ``scan_in``
     - 16
     - +26.1
     - +25.7
     - -10.2
     - +4.8
     - +1.9
   * - ingress
     - 35
     - +48.2
     - +27.3
     - -9.1
     - +28.1
     - +2.0

Without the extra 15 ps, the flow constraints read the ingress registers up
to 28.1 ps above shift-mode sign-off, a difference of constraints alone.
The shift-mode pass of the ECO reads them within 2.0 ps, so with a 9 ps
margin they keep 7 ps or more. The pad is not needed, and the grade's flow
constraints drop it. It had also cost setup: trial-1's only setup miss
(-12.5 ps at ``request_data[62]`` SI from ``scan_in[1]``) sat behind nine
hold buffers and kept +40.0 ps of hold at FF in sign-off.

Not checked
-----------

- One layout. The differences at placement, global route and before the
  ECO were not measured, so the margins hold for the post-route ECO only.
- No layout was built with the lower margins.
- The ECO's shift-mode view was taken as ``shift.sdc`` alone. The ECO reads
  it over the flow constraints after deleting the clocks.
- Sign-off reads its own copies of the sequential libraries. The platform's
  were used here, and the lists still agreed to 0.01 ps.
- TT was not compared.
