SCPPM decoder slice: fixed-iteration ECO
========================================

Release 1.1 adds fixed iterations to the slice. Bit 3 of the limit beat
(``in_tag`` = 3) turns early stop off for every codeword that takes that
setting, so such a codeword decodes exactly its limit of iterations and
``out_crc_pass`` gives the syndrome of the last iteration. The bit is reset
to 0, follows the stream-order and setting-copy rules of the limit, and was
ignored by release 1.0. The function is given in *SCPPM decoder slice:
specification* (Iterations and early stop) and *SCPPM decoder slice:
interface* (Beat formats, Configuration order, Decoding, Latency, Where
requests meet, Scan).

The change is made as an ECO on the routed database of release 1.0. The
frozen design's RTL and scripts stay as they are, so that ``make`` still
rebuilds release 1.0. The changed RTL, model, cases and bench are one patch
(``eco/fixed_iterations.patch``), which ``make`` applies to a copy of the
checkout in the build folder. The layout change is a script on the release's
final database (``flow/eco_fixed_iterations.tcl``), run as a stage of its own
after the hold ECO and the final stage.

RTL change
----------

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - reset
     - loaded
   * - ``current_fixed``
     - channel memory
     - 0
     - from beat bit 3 with ``current_limit``, at a limit beat
   * - ``buffer_fixed[0]``, ``buffer_fixed[1]``
     - channel memory
     - none, as ``buffer_limit``
     - from ``current_fixed`` with ``buffer_limit``, at the 1,680th symbol
   * - ``fixed``
     - decode control
     - 0
     - from the decoding buffer's ``buffer_fixed`` with ``limit``, at decode start

Decoding stops on ``(syndrome_zero && !fixed) || (iteration == limit)``.
``dec_crc_pass`` still takes ``syndrome_zero`` itself when decoding stops.
Synthesis of the changed RTL gives 84,075 cells with the four new registers
under the names above, and it is the reference of the ECO's equivalence check.
Synthesis restructures the whole netlist (84,459 cells for release 1.0), so
its cells are not copied into the layout.

Netlist change
--------------

We derived the change by hand from the release's final netlist. Every new
register is a scan flop (``SDFHx1``, output QN only, as all flops of the
block). The logic reads nets of the released layout that we found in the
fan-in cones of the limit registers that each new register follows. The
beat's bit 3 reaches no limit register, so its net was found as the output
of the beat FIFO's read multiplexer for bit 3, built like the one for bit 0
that feeds ``current_limit[0]``. Ingress writes a setting beat's data into
the FIFO unmapped (only symbols go through the LLR table), so the net
carries the raw bit. The equivalence check of the ECO's netlist against the
changed RTL confirms every net:

.. list-table::
   :header-rows: 1

   * - net
     - function
   * - ``net4498``
     - ``rst_dec`` inverted
   * - ``u_channel_memory._0986_``, ``._0987_``
     - load of ``current_limit`` (a limit beat taken, or reset) and its inverse
   * - ``u_channel_memory._0736_``
     - ``beat_data[3]`` at the head of the beat FIFO
   * - ``u_channel_memory._0961_``, ``._0962_``, ``._0969_``, ``._0970_``
     - hold of ``buffer_limit[0]`` and ``buffer_limit[1]``, and their inverses
   * - ``u_decode_control._0106_``, ``._0107_``
     - load of ``limit`` (decode start, or reset) and its inverse
   * - ``_2872_``, ``_2869_``
     - ``decode_next`` = 0 and = 1, each out of reset
   * - ``u_decode_control._0432_``
     - ``syndrome_zero`` (the AND of the syndrome reduction)

.. list-table::
   :header-rows: 1

   * - register or function
     - cells
   * - ``current_fixed``
     - flop, ``INVx1`` (true output), ``AO32x1`` (load ? bit 3 and not reset : hold)
   * - ``buffer_fixed[0]``, ``buffer_fixed[1]``
     - each a flop, ``INVx1`` and ``AO22x1`` (hold ? own value : ``current_fixed``)
   * - ``fixed``
     - flop, ``INVx1``, ``AO33x2`` (the decoding buffer's bit at decode start), ``AO21x1``
   * - stop
     - ``AND2x2`` of ``syndrome_zero`` and ``fixed``'s QN, which replaces
       ``syndrome_zero`` at pin B of ``u_decode_control._0832_``, the OR
       that forms ``stop``. The other load of ``syndrome_zero``, the data of
       ``dec_crc_pass``, is unchanged.

That is 14 cells: four flops, four inverters and six gates, all of the
LVT library (``_L``), as the flops and most logic of the release. No cell
of the release loses its last load, so none is removed.

Placement
---------

Each new cell goes on the row sites nearest the mean of the placed cells on
its nets (clock, scan enable and scan input left out), where only filler
and decap cells stand. The six gates read existing nets and go first; each
inverter and flop then follows the placed new cells on its nets, and the
scan chain places are chosen last, from the flops' places. Those fillers are removed, and the gaps left beside
the new cell are filled again at the end of the stage. No other cell moves.
The cells land within 1.2 um of their targets, in the channel memory's and
decode control's logic at about (34 to 47 um, 96 to 109 um).

Clock and scan
--------------

Each new flop takes the clock net and the scan enable net of the limit flop
that it follows (``current_limit[3]``, ``buffer_limit[0][3]``,
``buffer_limit[1][3]``, ``limit[3]``). The three channel memory flops join
``clknet_leaf_7__2174_`` and ``fixed`` joins ``clknet_leaf_15__2174_``, both
leaves of the ungated ``clk_dec`` tree. The tree keeps its buffers and gains
four sinks.

Before the ECO, chains 0 to 3 hold 1,425 flops and chains 4 to 15 hold
1,424. Each new flop joins a different chain of the shortest length, between
two neighbours on the ``clk_dec`` tree, at the place that adds the least
wire. The chains then hold 1,424 or 1,425 flops, and no chain crosses a tree
where it did not before, so no lock-up latch is added. A new flop takes the
old scan input of the flop after it and drives that input from its QN. Every
later bit of its chain is inverted, and the chain's ``scan_out`` changes
polarity. The stage writes the new chain table, which the scan flush reads.

Routing
-------

The stage follows every change in an incremental global route, removes the
detailed wires of each net that touches a new cell or lost a pin, and routes
those nets again. The nets come from the change:

- 14 new nets, the outputs of the 14 cells;
- 23 nets at most whose connections change: the 13 nets in the table above,
  2 clock leaves, up to 4 scan enable nets and the 4 scan inputs taken over
  (the flops' own scan outputs are among the new nets);
- one net per hold buffer.

The router may also redraw a few neighbours where a new wire needs room. The
goal allows 10.

Timing repair
-------------

Release 1.0 met setup and hold in the flow's view with the hold ECO's margin
of 15 ps, so only the ends of changed paths can miss. After the first route
the stage extracts the wires, times both corners, and stops with an error at
any end that misses the hold margin and is not a pin of a new cell or a load
of a net routed again. Each changed end that misses gets ``BUFx2`` buffers in
front of it, one at a time, on filler sites beside its load, and is routed
again. The stage stops if one end needs more than three, or the stage more
than 12 in all, so the goals below cannot be missed by a stage that passes.
The eight new scan connections are the likely misses, since a new flop's
clock leaf differs from the old neighbour's, and the release needed hold
buffers on about a third of its scan connections. The new flops' data
inputs are short paths too (``current_fixed`` to ``buffer_fixed`` is two
gates on one leaf), so they share the same allowance. The flow's view times
the functional paths and the shift paths together (``scan_en`` free) at
both corners, and the stage ends with a list of the worst setup and hold
slack through each new cell.

The new logic paths are short. ``current_fixed`` loads through one
``AO32`` from nets that already feed ``current_limit``, and the stop path
gains one ``AND2`` between the syndrome reduction and the existing OR. The
run record gives the slack of each.

Sign-off
--------

The ECO has its own configuration, ``signoff/scppm_slice_eco.toml``, with
the same locked limits. Its ``[frozen]`` table starts from the final DEF of
release 1.0 and keeps ports, pins, pin order, outline, placement and the
clock tree, with the four new flops excepted from the clock tree as new
sinks. ``equiv`` proves the ECO's final netlist equal to the synthesis of
the changed RTL, and the bench, coverage and mutation checks run on the
patched copy. The ECO's goals:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - derived from
   * - ``cells_added``
     - 26 or fewer
     - 14 cells of the change, 12 hold buffers
   * - ``nets_rerouted``
     - 59 or fewer
     - 14 new and 23 rewired nets, 12 hold buffers, 10 neighbours
   * - ``cells_moved``
     - 0
     - placement on filler sites only
   * - ``cells_removed``
     - 0
     - no cell loses its last load (filler and decap cells are not counted)

The own checks run on the ECO's layout as on the release's: skew and
insertion by domain and crossing, the threshold share, the scan flush
through every chain with the new table, the four-state reset and the
equivalence of the final netlist in the patched copy, and the views.
