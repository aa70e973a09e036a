fold-1: both grades laid out from the RTL with the iteration count
===================================================================

Release 1.6 folds the iteration count of beat 78 into the trunk's RTL
(eff4b7b) and lays out both grades anew, with release 1.4's outline, pin
edges and layers, macro placement, grid, spare rule and chain plan. The
pin positions were not held: the pin placer places them after each new
global placement, so they moved (listed under Unchecked). This record
gives the layouts, the sign-off runs that recorded them, what failed on the
way and how the count's logic came out. Each grade was built with
``make GRADE=... FLOW_THREADS=8 final views`` in the working build, and the
whole sign-off runs were made with ``--record``.

The layouts
-----------

.. list-table::
   :header-rows: 1

   * - grade
     - layout code
     - final DEF sha256
     - recorded run
   * - 1.0 GHz
     - RTL of eff4b7b, flow of a76e0b6
     - ``d78a825b...``
     - ``signoff-14``, ``SIGNOFF PASS``, 28 passed
   * - 1.25 GHz
     - RTL of eff4b7b, flow of 67cb54a
     - ``eb9d16f3...``
     - ``signoff-16``, ``SIGNOFF PASS``, 28 passed

Both grades' own checks passed 9 of 9 on these layouts (``make own-checks``
and ``make GRADE=1g25 own-checks``), and the rehearsal stage with its own
checks passed 4 of 4 on each (``rehearsal-2``; the 1.25 GHz figures there
are those of the first base, and the stage and its checks were run again on
``eb9d16f3...`` with the same register, 6 spares, 15 nets rerouted and both
equivalence proofs EQUIVALENT).

What failed on the way
----------------------

- Placement stopped at 1.25 GHz (FLW-0962): timing-driven placement had put
  an inverter pair behind the ``clk_out_phase`` register, so the chain from
  the pin was five cells deep and the walk stopped at four. The walk now
  follows up to eight buffers and inverters and names the chain when none
  ends on a register (0b884b7).
- ``signoff-13`` (1.0 GHz, first layout) failed two checks. ``clocks``:
  88.9 ps of clock slew at TT (limit 60 ps) at the interleaver macro
  ``g_direction[1].g_bank[1]``, whose clock gate hung on a two-sink leaf that
  the tree builder had given an HB1xp67. The macro-clock climb stopped at the
  delay cell, so that gate sat at the leaf and not two levels up like the
  other eleven. ``record``: wire length 601,550 um against the 620,550 um of
  release 1.4's base, which a new layout is bound to move. A delay cell on a
  macro gate's climb now becomes a BUFx4 and the climb goes on (a76e0b6); the
  flow's macro clock arrivals at SS went from 252.1 to 356.2 ps to 251.5 to
  283.6 ps, and ``signoff-14`` read 24.2 ps of clock slew. The 1.25 GHz
  layout had no delay cell on a climb and did not change. The first attempt
  at this fix swapped every tree buffer that was not a buffer, clock inverters
  included, which would have inverted branches of the 1.25 GHz tree; it was
  caught in the stage log before any run read it.
- ``signoff-15`` (1.25 GHz, first layout) passed, but the layout had 4,210
  hold buffers against the limit of 4,000, nearly all on scan inputs (2,346
  in the inner SISO, 552 in the outer). ``make margin`` on it (``margin-3``) read the
  flow's timer at most 4.5 ps optimistic at register endpoints near the
  limit and 4.8 ps at macro inputs, against 6.3 and 5.1 ps on release 1.4's
  base, so the grade's hold targets dropped from 16.5 and 15.5 ps to 14.5
  and 15 ps (sign-off's 8 ps, the need, 2 ps, rounded up to 0.5 ps;
  67cb54a). The grade was routed again from global routing: 2,384 hold
  buffers, and ``signoff-16`` passed with the hold figures below.
- ``make margin`` on the 1.0 GHz layout (``signoff-14``) also moved: 4.2 ps
  at registers and 4.6 ps at macros against 5.2 and 5.6 ps, which gives
  targets of 14.5 and 15 ps. The layout keeps the 15.5 and 16 ps that it was
  built with, 1.0 ps above the new need, because it was recorded before the
  table was read and meets every goal with 2,710 hold buffers. This is listed
  open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz, 1.6 (``signoff-14``)
     - 1.0 GHz, 1.5 (``eco-3``)
     - 1.0 GHz, 1.4 base (``signoff-11``)
     - 1.25 GHz, 1.6 (``signoff-16``)
     - 1.25 GHz, 1.5 (``eco-4``)
     - 1.25 GHz, 1.4 base (``signoff-12``)
   * - setup at SS, ``func``
     - +45.2 ps
     - +46.9 ps
     - +46.9 ps
     - +39.7 ps
     - +44.3 ps
     - +44.0 ps
   * - setup at SS, ``shift``
     - +4.45 ns
     - +4.44 ns
     - +4.44 ns
     - +4.46 ns
     - +4.45 ns
     - +4.45 ns
   * - hold, worst of modes and corners
     - +4.2 ps (shift, FF)
     - +8.0 ps
     - +8.0 ps
     - +8.3 ps (FF)
     - +7.8 ps
     - +7.8 ps
   * - cell area with spares
     - 15,222.7 um2
     - 15,196.5 um2
     - 15,196.5 um2
     - 15,691.7 um2
     - 15,693.2 um2
     - 15,693.2 um2
   * - power, workload at TT
     - 67.91 mW
     - 68.13 mW
     - 68.12 mW
     - 85.61 mW
     - 84.89 mW
     - 84.88 mW
   * - cells after layout
     - 95,822
     - 95,338
     - 95,338
     - 97,851
     - 98,242
     - 98,242
   * - hold buffers (flow's and islands')
     - 2,710
     - 2,603
     - 2,600
     - 2,384
     - 3,489
     - 3,487
   * - spare islands, cells
     - 102, 2,952
     - 100, 2,892
     - 100, 2,892
     - 105, 3,042
     - 105, 3,042
     - 105, 3,042
   * - wire length
     - 601,604 um
     - 621,841 um
     - 620,553 um
     - 607,794 um
     - 613,605 um
     - 611,623 um

The spare rule is release 1.4's, and its islands follow the placed logic:
at 1.0 GHz two more bins held enough logic for an island (102 islands,
2,952 cells, 299.9 um2 against 293.8 um2), and the cell area goal of
15,393.9 um2 holds with 171 um2 to spare. Hold at 1.0 GHz came out 3.8 ps
lower than on release 1.4's base, on a scan input at FF in shift mode, with
the same targets.

The count's logic
-----------------

Synthesis of release 1.4's RTL (ddaaa4f) and of the folded RTL, each grade
at its own clock (``cells_by_unit.txt`` of each synthesis):

.. list-table::
   :header-rows: 1

   * - unit
     - 1.0 GHz, 1.4
     - 1.0 GHz, 1.6
     - 1.25 GHz, 1.4
     - 1.25 GHz, 1.6
   * - egress (cells, flops, um2)
     - 1,597, 412, 261.3
     - 1,600, 416, 263.8
     - 1,586, 412, 262.4
     - 1,605, 416, 264.0
   * - channel memory
     - 4,831, 1,301, 6,212.4
     - 5,010, 1,301, 6,217.4
     - 5,094, 1,301, 6,220.3
     - 4,805, 1,301, 6,215.0
   * - decode control
     - 599, 201, 96.5
     - 571, 201, 94.8
     - 601, 201, 96.7
     - 573, 201, 95.2
   * - whole block
     - 84,026, 22,792, 20,873.2
     - 84,105, 22,796, 20,874.5
     - 85,866, 22,792, 21,132.9
     - 86,229, 22,796, 21,137.9

The count adds the four flops of ``codeword_iterations`` in egress; the
limit fields take the count through their existing enables, and bits 27:24
of the beat FIFO take an OR. The cell counts of the units move by more than
that logic because synthesis restructures the decode control and the
channel memory's write select differently; the area of the three units
grows by 2.6 um2 at 1.0 GHz and 2.4 um2 at 1.25 GHz.

Placed and routed, ``make report-count`` (flow's timer and extraction)
gives the worst slack into the count's registers:

.. list-table::
   :header-rows: 1

   * - registers
     - 1.0 GHz setup SS / hold FF
     - 1.25 GHz setup SS / hold FF
   * - limit fields (8)
     - +258.5 / +40.6 ps
     - +205.9 / +52.5 ps
   * - count register (4)
     - +556.9 / +36.5 ps
     - +357.9 / +48.2 ps
   * - beat FIFO bits 27:24 (16)
     - +288.8 / +26.7 ps
     - +196.0 / +25.8 ps

The metal-only fix had +201.0 ps (1.0 GHz) and +89.7 ps (1.25 GHz) into
the limit fields, since its gates sat in spare islands up to 150 um away.
The worst setup path into the limit fields now starts at the ingress read
pointer (the fill's limit beat), not at the count.

Unchecked
---------

- Pin positions: the LEF abstracts of the release hand-off differ from
  release 1.5's. Every pin kept its edge and layer, but 106 of 113 moved at
  1.0 GHz (up to 96.7 um) and 91 at 1.25 GHz (up to 36.7 um), and the order
  along each edge changed. This was found only at the hand-off, after the
  release run, and no layout holds the pins yet.

- The 1.25 GHz hold targets come from one layout's table and were not read
  again on ``eb9d16f3...``.
- The rehearsal's sign-off was not run on either new base.
