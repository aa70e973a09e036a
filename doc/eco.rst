SCPPM decoder slice: ECOs and metal-only fixes
==============================================

The layouts of both grades carry spare cells, so that a functional fix can
be made in metal only once the masks exist. Every cell, fill cell, tap and
decap then keeps its master and place, and the fix is built from spares by
new wires and vias. The spare islands, the rules of a fix, its reach, the
cost of a detour and the slack that a fix path needs are derived in *SCPPM
decoder slice: specification*, Spare cells and metal-only fixes. These notes
give how a fix is made and checked with the trunk's flow, and keep the
record of release 1.1's fixed-iteration ECO, which placed new cells before
the layouts had spares.

Two fixes have been made on released layouts. Release 1.1 added fixed
iterations to release 1.0's layout with 14 new cells (below). Release 1.5
added the iteration count to release 1.4's layouts from spares alone
(*SCPPM decoder slice: release history*, Release 1.5). The trunk's RTL holds
both changes and both grades are laid out from it, so no ECO stage is in the
build. The scripts, patches and sign-off configurations of the two fixes are
kept in ``eco/``, outside the build and CI, and run from a checkout of
their release commits (eb09f8e and db6df02).

Spare plan
----------

A grid island holds 30 cells, among them two ``AO22x1`` selects, two
``HB2xp67`` hold buffers, two ``INVx4`` and two ``BUFx4`` line drivers, two
``SDFHx1`` scan flops and one tie cell of each polarity. A channel island
beside the macros holds two flops, four hold buffers, four buffers and the
two tie cells. Every spare input is tied to its island's tie nets, the
flops' clocks are tied low, and the spare gates and tie cells are
``dont_touch``. The islands follow each layout's own placement, so their
number differs between layouts.

.. list-table::
   :header-rows: 1

   * - layout
     - grid islands
     - channel islands
     - spares
     - spare flops
   * - release 1.4, 1.0 GHz
     - 94
     - 6
     - 2,892 (293.8 um2)
     - 200
   * - release 1.4, 1.25 GHz
     - 99
     - 6
     - 3,042 (309.0 um2)
     - 210
   * - first release 1.6 layout, 1.0 GHz
     - 96
     - 6
     - 2,952 (299.9 um2)
     - 204
   * - first release 1.6 layout, 1.25 GHz
     - 99
     - 6
     - 3,042 (309.0 um2)
     - 210

Release 1.5 used release 1.4's layouts, with 45 and 49 spares in use. The
release 1.6 figures are counted in the routed DEF of the first layouts of
the trunk's RTL. The release run's spare list is the one to use.

``make spare-list`` reads the grade's routed DEF and writes
``spares.tsv``, every spare with its master, place and island, and
``spare_leaves.tsv``, each island's nearest clock leaf of every gated branch
and of the ungated trees, into ``$(BUILD)/spares``. ``make handoff`` writes
the same two files into the hand-off. The list does not mark spares in use,
so a fix records the spares that it takes in a table of its own, as release
1.5's stage did.

Making a fix
------------

1. Change the RTL, model, cases and bench, and synthesize the changed RTL.
   That synthesis is the reference of the fix's equivalence. Write the RTL
   the way the spares can build it. Release 1.5's count, for one, is written
   past the reset guard, because its select sits in front of the limit
   field's own reset hold.
2. Take the changed registers' fan-in cones from the synthesis and map each
   gate to a spare of the same function within about 30 um (``spares.tsv``).
   Drive wires longer than about 10 um from ``INVx4`` or ``BUFx4``, and
   check each fix path against the slack that the specification gives per
   detour and driver.
3. Clock each fix register from the nearest leaf of its RTL register's own
   gated branch (``spare_leaves.tsv``). Where no such leaf is in reach, take
   an ungated leaf and rebuild the enable as a hold select from spares.
4. Splice each spare flop into one of the shortest chains, with its scan
   input from the chain, its scan enable from the nearest scan-enable net
   and its hold buffers from its island. Each splice lengthens its chain by
   one and flips the polarity at its ``scan_out``, so the fix writes a new
   chain table and the hand-off carries it. In the first release 1.6 layouts
   chains 12 to 15 hold 1,424 flops and the others 1,425.
5. Reconnect in the routed database, remove the wires of every touched net
   and route those nets again. Hold buffers taken from the islands count
   against the grade's 4,000.
6. Sign off in a configuration of the grade's own with the same limits and a
   ``[frozen]`` table that starts from the routed DEF of the layout and
   keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline``, so that
   no cell is added, removed, resized or moved.
7. Prove the synthesis of step 1 equal to the fixed RTL (``make
   equivalence``), then the fixed netlist equal to that synthesis through a
   register map (below). Run the own checks on the fixed layout with its new
   chain table.

Equivalence through a register map
----------------------------------

A fix register is a spare flop, whose instance name synthesis never gives,
so the equivalence check cannot pair it with its RTL register by name.
``make equivalence-mapped`` takes the fixed netlist and a map, and proves a
copy in which each fix register takes the name of the RTL register that it
implements:

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
   * - ``MAPPED_NETLIST``
     - final netlist of the fixed layout (required)
   * - ``MAPPED_MAP``
     - one fix register a line, its instance and the RTL register's
       instance separated by a tab; ``#`` lines and a header line starting
       with ``instance`` are skipped (required)
   * - ``MAPPED_REFERENCE``
     - synthesis of the fixed RTL, by default the grade's own
       (``$(BUILD)/synth/scppm_slice.v``)
   * - ``MAPPED_DIR``
     - work folder, by default ``$(BUILD)/equivalence_mapped``

The copy reads every lock-up latch (``DLLx1`` of any threshold) as a buffer,
since the latches lie only on scan paths and have no partner in the
synthesis. Both sides leave ``scan_out`` out, ``scan_en`` is held at 0 and
every register is paired by name. The target fails when ``MAPPED_NETLIST``
or ``MAPPED_MAP`` is not given. Release 1.5 proved its ECO netlists this
way, after a map with two count registers swapped had been seen to fail.

Rehearsal
---------

``make rehearsal`` (``GRADE=1g25`` for the second grade) runs a scripted fix
on the grade's routed layout in ``$(BUILD)/rehearsal`` without writing to the
layout's own folder. The stage rebuilds one gated register and its input
cone from one grid island within reach, clocks the spare flop from its own
gated branch and splices it into a short chain. ``REHEARSAL_REGISTER`` names
another register; empty takes the stage's default. The flow's final step
and GDS merge then make the final database, DEF, netlist, SPEF and GDS.

The rehearsal is signed off with the grade's rehearsal configuration (the
grade's limits and goals, and a ``[frozen]`` table from the routed DEF),
and its own checks are the scan flush with the new chain table, equivalence
of the final netlist to the RTL, and the clock skew. For the equivalence the
spare flop and the register that it stands for swap names in a copy of the
netlist. The
function does not change. On release 1.4's bases both rehearsals ended
``SIGNOFF PASS`` (29 passed), with 0 cells added, removed, resized or moved,
15 and 16 nets rerouted and their checks passed (run record
``rehearsal-1``). The rehearsal has not yet been run on a release 1.6
layout.

Release 1.1: the fixed-iteration ECO
------------------------------------

Release 1.1 added fixed iterations to the slice. Bit 3 of the limit beat
(``in_tag`` = 3) turns early stop off for every codeword that takes that
setting, so such a codeword decodes exactly its limit of iterations and
``out_crc_pass`` gives the syndrome of the last iteration. The bit is reset
to 0, follows the stream-order and setting-copy rules of the limit, and was
ignored by release 1.0. The function is given in *SCPPM decoder slice:
specification* (Iterations and early stop) and *SCPPM decoder slice:
interface* (Beat formats, Configuration order, Decoding, Latency, Where
requests meet, Scan).

The change was made as an ECO on the routed database of release 1.0, before
the layouts had spares. The frozen design's RTL and scripts stayed as they
were, so that ``make`` still rebuilt release 1.0. The changed RTL, model,
cases and bench were one patch (``eco/fixed_iterations.patch``), which
``make`` applied to a copy of the checkout in the build folder. The layout
change was a script on the release's final database
(``flow/eco_fixed_iterations.tcl``), run as a stage of its own after the
hold ECO and the final stage. Both stay at eb09f8e, release 1.1's commit.
The trunk has folded the patch in since.

RTL change
~~~~~~~~~~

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
Synthesis of the changed RTL gave 84,075 cells with the four new registers
under the names above, and it was the reference of the ECO's equivalence
check. Synthesis restructures the whole netlist (84,459 cells for release
1.0), so its cells were not copied into the layout.

Netlist change
~~~~~~~~~~~~~~

We derived the change by hand from the release's final netlist. Every new
register is a scan flop (``SDFHx1``, output QN only, as all flops of the
block). The logic reads nets of the released layout that we found in the
fan-in cones of the limit registers that each new register follows. The
beat's bit 3 reaches no limit register, so its net was found as the output
of the beat FIFO's read multiplexer for bit 3, built like the one for bit 0
that feeds ``current_limit[0]``. Ingress writes a setting beat's data into
the FIFO unmapped (only symbols go through the LLR table), so the net
carries the raw bit. The equivalence check of the ECO's netlist against the
changed RTL confirmed every net:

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
of the release lost its last load, so none was removed.

Placement
~~~~~~~~~

Each new cell went on the row sites nearest the mean of the placed cells
on its nets (clock, scan enable and scan input left out), where only filler
and decap cells stood. The six gates read existing nets and went first. Each
inverter and flop then followed the placed new cells on its nets, and the
scan chain places were chosen last, from the flops' places. Those fillers
were removed, and the gaps left beside the new cells were filled again at
the end of the stage. No other cell moved. The cells landed within 1.2 um of
their targets, in the channel memory's and decode control's logic at about
(34 to 47 um, 96 to 109 um).

Clock and scan
~~~~~~~~~~~~~~

Each new flop took the clock net and the scan enable net of the limit flop
that it follows (``current_limit[3]``, ``buffer_limit[0][3]``,
``buffer_limit[1][3]``, ``limit[3]``). The three channel memory flops joined
``clknet_leaf_7__2174_`` and ``fixed`` joined ``clknet_leaf_15__2174_``, both
leaves of the ungated ``clk_dec`` tree. The tree kept its buffers and gained
four sinks.

Before the ECO, chains 0 to 3 held 1,425 flops and chains 4 to 15 held
1,424. Each new flop joined a different chain of the shortest length
(chains 4, 5, 6 and 10), between two neighbours on the ``clk_dec`` tree, at
the place that adds the least wire. The chains then held 1,424 or 1,425
flops, and no chain crossed a tree where it did not before, so no lock-up
latch was added. A new flop took the old scan input of the flop after it
and drove that input from its QN. Every later bit of its chain was inverted,
and the chain's ``scan_out`` changed polarity. The stage wrote the new chain
table, which the scan flush read.

Routing
~~~~~~~

The stage followed every change in an incremental global route, removed
the detailed wires of each net that touches a new cell or lost a pin, and
routed those nets again. The nets came from the change:

- 14 new nets, the outputs of the 14 cells;
- 23 nets at most whose connections change: the 13 nets in the table above,
  2 clock leaves, up to 4 scan enable nets and the 4 scan inputs taken over
  (the flops' own scan outputs are among the new nets);
- one net per hold buffer.

The router could also redraw a few neighbours where a new wire needed room.
The goal allowed 10.

Timing repair
~~~~~~~~~~~~~

Release 1.0 met setup and hold in the flow's view with the hold ECO's
margin of 15 ps, so only the ends of changed paths could miss. After the
first route the stage extracted the wires, timed both corners, and stopped
with an error at any end that missed the hold margin and was not a pin of a
new cell or a load of a net routed again. Each changed end that missed got
``BUFx2`` buffers in front of it, one at a time, on filler sites beside its
load, and was routed again. The stage stopped if one end needed more than
three, or the stage more than 12 in all, so the goals below could not be
missed by a stage that passed. The eight new scan connections were the
likely misses, since a new flop's clock leaf differs from the old
neighbour's, and the release needed hold buffers on about a third of its
scan connections. The new flops' data inputs are short paths too
(``current_fixed`` to ``buffer_fixed`` is two gates on one leaf), so they
shared the same allowance. The flow's view timed the functional paths and
the shift paths together (``scan_en`` free) at both corners, and the stage
ended with a list of the worst setup and hold slack through each new cell.
It took five hold buffers (run record ``eco-fixed-1``).

The new logic paths are short. ``current_fixed`` loads through one
``AO32`` from nets that already fed ``current_limit``, and the stop path
gained one ``AND2`` between the syndrome reduction and the existing OR. The
run record gives the slack of each.

Sign-off
~~~~~~~~

The ECO had its own configuration, ``signoff/scppm_slice_eco.toml`` of
eb09f8e, with the same locked limits. Its ``[frozen]`` table started from
the final DEF of release 1.0 and kept ports, pins, pin order, outline,
placement and the clock tree, with the four new flops excepted from the
clock tree as new sinks. ``equiv`` proved the ECO's final netlist equal to
the synthesis of the changed RTL, and the bench, coverage and mutation
checks ran on the patched copy. The ECO's goals:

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

The own checks ran on the ECO's layout as on the release's: skew and
insertion by domain and crossing, the threshold share, the scan flush
through every chain with the new table, the four-state reset and the
equivalence of the final netlist in the patched copy, and the views. The
whole run ``eco-2`` ended ``SIGNOFF PASS`` (29 passed).
