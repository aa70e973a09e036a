grade-1: trial netlist and study of the 1.25 GHz grade
=====================================================

The 1.25 GHz grade runs the trunk's RTL with ``clk_dec`` at 0.8 ns in
release 1.2's outline, pins, macro placement, grid and chain plan. We
synthesized it at 0.8 ns (``make synth GRADE=1g25``), placed it on release
1.2's floorplan, carried it through the tree, routing and the hold ECO, and
signed the layout off twice (``trial-1`` and ``trial-2``, neither with
``--record``). The RTL was not changed. Every figure below names its run.

Synthesis at 0.8 ns
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz grade
     - 1.25 GHz grade
   * - cells
     - 84,026
     - 85,866
   * - registers
     - 22,792
     - 22,792
   * - area, macros included (um2)
     - 20,873.2
     - 21,132.9
   * - SLVT share of cells
     - 2.1%
     - 4.9%
   * - synthesis estimate
     - met with 3 ps to spare
     - missed by 10 ps at ``clk_out_phase``

The estimate's worst path is the ``clk_out_phase`` register to its port, the
case that the specification moves to the pin. The internal paths meet 800 ps
in the estimate, which carries a 10% wire and placement margin.

Placed timing
-------------

The flow's report after placement (SS, scan flops, clock gates, derates and
uncertainty, ideal clocks, flow constraints):

.. list-table::
   :header-rows: 1

   * - placement
     - ``clk_dec`` worst
     - ``clk_in`` worst
     - ``clk_out`` worst
   * - trial-1, first placement
     - -8.0 ps (``extrinsic[7]`` D, inner window 0)
     - +203.7 ps
     - +245.3 ps
   * - with the port registers at their pins (the grade's layout)
     - +50.7 ps (``bit_metric[2][1][11]`` D)
     - +203.8 ps
     - +244.6 ps

Both are inside the study's aim of -40 ps (5% of the period) before the
tree. ``scripts/cones_by_unit.tcl`` writes the worst path of the 3,000 worst
endpoints and ``scripts/cones_by_unit.py`` sorts them into the cones of the
plan. On the grade's placement, with ideal clocks and ``func_1g25.sdc``:

.. list-table::
   :header-rows: 1

   * - cone
     - worst (ps)
     - cells on the path
     - what it needs
   * - inner SISO recursions (``alpha``, ``beta``)
     - +67.8
     - 18
     - nothing: LVT with the repair's own sizing
   * - inner SISO, extrinsic and branch metrics
     - +50.5
     - 14
     - nothing
   * - outer ACS
     - +75.1
     - 21
     - nothing
   * - macro read paths into the branch metrics
     - not among the 3,889 worst
     -
     - nothing
   * - channel-memory crossing (``clk_in`` to ``clk_dec``)
     - not among the 3,889 worst
     -
     - nothing
   * - channel memory request registers
     - +71.1
     - 14
     - nothing
   * - ingress (west inputs, ``in_credit``)
     - +203.8
     - 1
     - the credit register at its pin
   * - egress
     - +147.3
     - 16
     - nothing
   * - reset (``rst`` to its pin register)
     - +162.3
     - 1
     - nothing
   * - phase outputs
     - +106.5
     - 2
     - registers at their pins
   * - scan ports in ``func``
     - +78.2
     - 1
     - see Scan inputs

No cone needed restructuring, so the RTL stays that of release 1.2 and the
1.0 GHz grade keeps its sign-off. On the routed trial-1 layout the same
table read +38.2 ps at the outer ACS (16 cells, 617 ps of cell delay), +44.3
ps at the inner extrinsic and -13.5 ps on ``scan_in[1]``.

SLVT
----

The repair draws SLVT from the library lists of the flow, which give LVT
first. The grade closed without a further swap, so no cone was moved to SLVT
by hand. The share on the grade's final layout (own check, 95,894 cells) is
2.9%, against 0.0% in the 1.0 GHz grade and a limit of 28%:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - SLVT
   * - ``u_inner_siso``
     - 54,349
     - 2.4%
   * - ``u_outer_siso``
     - 19,497
     - 3.5%
   * - ``u_channel_memory``
     - 5,047
     - 0.6%
   * - ``u_interleaver``
     - 2,154
     - 0.3%
   * - ``u_egress``
     - 1,581
     - 9.7%
   * - top level (tree, scan enable, hold and repair cells)
     - 11,036
     - 5.5%

Leakage on the workload at TT is 1.68 mW of 85.05 mW in trial-2.

Scan inputs
-----------

Trial-1 failed setup by 12.5 ps at ``request_data[62]`` SI of channel buffer
1, macro 3, from ``scan_in[1]``. The path carried nine hold buffers (303.7 ps
at SS) and kept +40 ps of hold at FF in sign-off in both modes. Two causes
added up:

- The macro gates of channel buffer 1 hung on the output net of the buffer's
  own clock gate, an ICGx2 that then drove a BUFx24 and four ICGx8DC clock
  pins with a slew of 251 ps at SS. The branch arrived up to 412 ps at SS, so
  the head of chain 1 needed far more hold delay than the mean clock gives
  it, and sign-off's port skew check failed there (107 ps against 40 ps).
  The climb in ``flow/post_cts.tcl`` now stops below a clock gate's output
  (``MACRO_CLOCK_BELOW_GATES``).
- The flow's constraints asked 15 ps more hold at ``scan_in`` and the
  ingress inputs for the shift mode. The hold ECO has repaired in shift mode
  since release 1.2, so the grade's flow constraints drop it. The margin
  study (``runs/margin-1.rst``) confirms that the shift pass covers those
  paths within 2 ps of sign-off.

Port registers
--------------

``flow/port_registers.tcl`` moves the register of each port in
``PORT_REGISTERS_AT_PINS``, with the buffers and inverters between it and the
pin, beside the pin after global placement. The grade moves the registers of
``clk_in_phase`` (to 5.2, 136.1 um), ``clk_out_phase`` (250.2, 135.3 um) and
``in_credit`` (5.2, 136.3 um). In trial-1 the phase outputs already had +123
and +132 ps, because placement had pulled their registers east and west. The
move makes that independent of placement, and the long wire now runs from
the dividers into the register, which has +150 ps in trial-1.

Trial-2 failed sign-off's port buffer rule at ``scan_en``. The setup repair
after the tree had hung the ``out_divider`` SE pin on the port net beside a
new rebuffer. The clock tree stage now keeps the ``scan_en`` port net from
repair. In the 1.0 GHz grade that net is untouched by repair, and its final
DEF stays byte for byte release 1.2's.

Clock
-----

.. list-table::
   :header-rows: 1

   * - figure (SS / FF, macros counted)
     - trial-1
     - grade's layout
     - target
   * - ``clk_dec`` skew
     - 129.2 / 66.9 ps
     - 40.7 / 25.7 ps
     - 80 ps
   * - ``clk_dec`` insertion
     - 412.1 ps
     - 324.6 / 193.5 ps
     - 350 ps
   * - ``clk_in`` insertion
     - 343.0 ps
     - 334.5 / 190.1 ps
     - 420 ps
   * - ``clk_out`` insertion
     - 301.3 ps
     - 311.3 / 173.3 ps
     - 420 ps
   * - ``clk_dec``/``clk_in`` crossing skew
     -
     - -44.2 / -20.0 ps
     - 80 ps

Trial-1's figures are the flow's report on its final layout. The grade's
are ``make check-skew GRADE=1g25`` on the layout of commit 1b01516.
The tree and the macro clock arrival were kept as in release 1.2 but for the
gate rule above. The macros arrive at 286 to 303 ps at SS against a register
mean of 283 ps.

Exceptions at 0.8 ns
--------------------

Neither sign-off mode has a false path, a multicycle path, a clock group or
a disabled arc, in either grade (sign-off's ``exceptions`` check of the
grade counts five exceptions, the case analyses of both modes, each with
its written reason, and no excepted endpoint). Each case
analysis and each flow-only setting was read again at the new period:

.. list-table::
   :header-rows: 1

   * - setting
     - modes
     - reason at 0.8 ns
   * - ``scan_mode`` at 0 and at 1
     - ``func``, ``shift``
     - selects the mode and does not depend on the period
   * - ``scan_en`` at 0
     - ``func``
     - functional use holds it low, so every scan flop loads its functional
       input and every clock gate follows its enable
   * - ``clk_scan`` at 0 in ``func``, ``clk_dec`` at 0 in ``shift``
     - both
     - the idle clock reaches only the idle input of its mux, so no path is
       cut
   * - ``scan_en`` free with a budget of 0 from the mean arrival
     - flow only
     - builds the enable's tree for load and hold. Shift times it on
       ``clk_scan`` with 7 ns left, so the whole ``clk_dec`` cycle that the
       flow gives it still asks no setup repair that shift needs
   * - extra 15 ps of hold at ``scan_in`` and the ingress inputs
     - flow only
     - dropped in the grade, see Scan inputs and ``runs/margin-1.rst``
   * - 9 ps hold margin in the flow's uncertainty
     - flow only
     - measured again on the grade: 7.4 ps needed (``runs/margin-1.rst``)

Not run
-------

- A swap of cones to SLVT, since none was needed.
- RTL restructuring, since no cone called for it.
- The tree and hold figures of trial-2 alone. Its layout differs from the
  grade's only in the ``scan_en`` repair.
