views-3: the views read-back miss of release 1.2
================================================

Release 1.2's own check ``make check-views`` failed at SS: the view read the
setup slack of ``out_data[18]`` 2.26 ps better than the flat layout, and
``out_data[6]`` 2.21 ps, against a tolerance of 2 ps. We traced
``out_data[18]`` stage by stage on the release's build (``6_final.spef`` and
the views of ``flow/views``), comparing the flat layout in OpenROAD (sign-off's
timer), the views session in the router, and the one-instance top that reads
the slow view. All values are derated ps.

Cause
-----

.. list-table::
   :header-rows: 1

   * - contribution
     - ps
   * - clock arrival at the launching register (held clock muxes)
     - +1.534
   * - data stages and wires, clock pin to output pin
     - +0.047
   * - view's table read on a line between its load points
     - +0.862
   * - view's table against the router's own arrival at its load points
     - -0.193
   * - output load, wire, derates per stage against once, output slew
     - 0.000
   * - top's table written to 0.01 ps
     - +0.005
   * - total, flat minus top
     - +2.26

The clock muxes ``u_dec_mux`` and ``u_out_mux`` have three of four inputs
held by the case analysis on ``scan_mode`` and ``clk_scan``. Both timers take
the path through the live arc with the same delay, but OpenROAD still takes
the worst slew over the disabled arcs at the output (25.56 ps at
``u_out_mux.u_mux/Y``) while the router gives them no say (21.31 ps). The
next clock buffers are slower by 1.48 ps, and every register on ``clk_out``
launches 1.53 ps later at SS (0.75 ps at FF). The rest is the view's table:
the last stage of ``out_data[18]`` is a rebuffer INVx2 45 um from the pin,
fed with an 82 ps slew, and its arc bends at the low end of the load axis,
so a line between 11.52 and 23.04 fF reads 0.86 ps low. The rebuffer
inverters account for that part only. The check's argument had put the
table term under 0.25 ps.

The views cannot take sign-off's reading. No router setting changes how it
merges slews at held inputs, a view written without the case analysis gains
arcs for ``scan_mode`` and fails 127 slacks, and OpenROAD's own
``write_timing_model`` writes no arcs for the ports on the generated clocks.

Fix
---

``scripts/views_check.tcl`` reads each port's slack as sign-off does and
keeps it in two columns of ``flat_<corner>.tsv`` and a ``PORTS`` line of the
log. It then cuts the 2,833 arcs that constants disable and that end on a pin
which is not itself constant, reads the layout again as the views were
written, and compares that with the top. The tolerance stays at 2 ps. Its
argument now names the measured terms: tables up to 0.9 ps late and 1.1 ps
early at SS, delay calculation 0.3 ps and rounding, 1.4 ps in all. A top
that reads the views sees ``clk_out`` registers launch 1.53 ps earlier at SS
than sign-off's flat reading, which is pessimism of the held inputs that
never switch in functional use. The integration notes say so.

.. list-table:: Release 1.2's layout, flat minus top (ps)
   :header-rows: 1

   * - corner, check
     - before: range
     - before: over 2 ps
     - after: range
     - after: over 2 ps
   * - SS setup
     - -2.26 to +0.39
     - 2
     - -0.73 to +0.57
     - 0
   * - SS hold
     - -1.59 to +0.72
     - 0
     - -0.12 to +1.08
     - 0
   * - FF setup
     - -0.80 to +0.17
     - 0
     - -0.06 to +0.35
     - 0
   * - FF hold
     - -0.81 to +0.23
     - 0
     - -0.07 to +0.29
     - 0

``make check-views`` on the 1.0 GHz grade's layout (byte for byte release
1.2's) reads as in the "after" columns. On the 1.25 GHz grade it passes at
both corners (see the release record).

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - fast view at SS and slow view at FF
     - FAIL at both corners, 206 of 214 slacks beyond 2 ps, worst 328.5 ps
   * - slow view written without the case analysis
     - FAIL at SS, ``scan_mode`` timed at the top only, 127 slacks beyond 2 ps

Not checked
-----------

- Release 1.1's layout, whose 0.76 ps could not be split.
- A layout with a port buffer at each output pin, which would shrink the
  table term.
- Where the 0.18 to 0.69 ps offset of the view's late tables comes from.
- A view written with the constraints' driving cell: the router wrote a file
  identical to the release's either way, so it could not serve as a bad input.
