eco-fixed-1: the fixed-iteration ECO on the release 1.0 layout
===============================================================

The ECO stage (``make eco-layout``, ``flow/eco_fixed_iterations.tcl``) read
the final database of release 1.0 (the layout of commit 029c449, rebuilt by
the release run) and wrote the layout of release 1.1. It was first run with
the stage of commit 94988fd. The stage of 4b30907 (hold buffers capped at
three an end and 12 in all, an unused net dropped, a slack list added)
rebuilt it, and the DEF and the netlist came out byte for byte the same.
Sign-off of the ECO layout is run ``eco-2`` (``--record``); run ``eco-1``
on the same layout passed too, but the patched copy was remade while it ran,
so its record was not kept. The own checks on the ECO layout are run
``eco-own-checks-1``.

Change
------

The stage added the 14 cells of the plan (*SCPPM decoder slice:
fixed-iteration ECO*) and five hold buffers, and removed 33 filler and decap
cells from the sites that the new cells took. No other cell moved. The gaps
left beside the new cells took 17 new filler cells at the end of the stage,
which sign-off does not count.

::

   ECO scan: u_channel_memory.current_fixed$_DFFE_PP_ into chain 4 at position 843, before u_channel_memory.current_spill\[0\]$_DFFE_PP_, 2.5 um of added wire
   ECO scan: u_channel_memory.buffer_fixed\[0\]$_DFFE_PP_ into chain 5 at position 454, before u_inner_siso.g_window\[0\].u_window.metric_wdata\[37\]$_DFF_P_, 0.2 um of added wire
   ECO scan: u_channel_memory.buffer_fixed\[1\]$_DFFE_PP_ into chain 10 at position 642, before u_inner_siso.g_window\[1\].u_window.metric_wdata\[48\]$_DFF_P_, 53.8 um of added wire
   ECO scan: u_decode_control.fixed$_DFFE_PP_ into chain 6 at position 317, before u_inner_siso.g_window\[0\].u_window.class_edge\[2\]\[0\]\[0\]\[13\]$_DFF_P_, 150.6 um of added wire
   ECO nets: 36 routed again
   ECO routed:
   worst slack min -8.7
   ECO hold: u_inner_siso.g_window[0].u_window.metric_wdata[37]$_DFF_P_/SI at -8.7 ps
   ECO hold: u_inner_siso.g_window[0].u_window.metric_wdata[37]$_DFF_P_/SI at 22.7 ps after 3 buffers
   ECO hold: u_inner_siso.g_window[1].u_window.metric_wdata[48]$_DFF_P_/SI at 9.8 ps
   ECO hold: u_inner_siso.g_window[1].u_window.metric_wdata[48]$_DFF_P_/SI at 24.6 ps after 1 buffers
   ECO hold: u_channel_memory.buffer_fixed[0]$_DFFE_PP_/SI at 12.5 ps
   ECO hold: u_channel_memory.buffer_fixed[0]$_DFFE_PP_/SI at 25.4 ps after 1 buffers
   ECO nets: 8 routed again
   ECO hold buffers: 5
   ECO cells: 36 new, 0 moved, 24 removed (filler and decap cells included)

The three hold misses were all on new scan connections, as the plan
expected: two where a new flop's QN now drives the next flop's scan input
on another leaf, and one at a new flop's own scan input. The two long scan
connections (53.8 and 150.6 um) come from the rule that a new flop joins
one of the shortest chains: no chain of 1,424 flops passes near
``buffer_fixed[1]`` or ``fixed``. At 10 ns of shift period they cost
nothing.

.. list-table:: Sign-off's count against the goals (run ``eco-2``)
   :header-rows: 1

   * - figure
     - goal
     - measured
     - what
   * - ``cells_added``
     - 26
     - 19
     - 14 cells of the change, 5 ``BUFx2_ASAP7_75t_L`` hold buffers
   * - ``nets_rerouted``
     - 59
     - 43
     - 19 new nets, 22 with changed connections (13 logic nets, 2 clock
       leaves, 3 scan enable nets, 4 scan inputs taken over), 2 neighbours
       that the router redrew (``u_channel_memory._0976_``,
       ``u_outer_siso.g_window[0].u_window._01921_``)
   * - ``cells_moved``
     - 0
     - 0
     -
   * - ``cells_removed``
     - 0
     - 0
     - filler and decap cells are not counted; the stage's log names the 33
       that it removed

``scripts/def_changes.py`` lists the nets by comparing the two DEF files,
and gives the same 43.

Timing
------

.. list-table:: Worst slack in ps, sign-off, before (``signoff-6``) and after (``eco-2``)
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``func``, SS
     - +170.7
     - +170.7
     - +37.8
     - +37.8
   * - ``func``, FF
     - +299.3
     - +299.6
     - +13.1
     - +13.1
   * - ``shift``, SS
     - +4,449.0
     - +4,449.1
     - +37.8
     - +37.8
   * - ``shift``, FF
     - +4,567.8
     - +4,567.8
     - +13.1
     - +13.1

The worst paths are those of release 1.0. In the flow's view at both
corners the new cells' paths have setup slack of +330.8 ps or more and hold
slack of +22.7 ps or more; the stop path through the new ``AND2`` has
+402.2 ps of setup and +90.5 ps of hold, and the data input of
``current_fixed`` +28.9 ps of hold.

Clock and scan
--------------

The clock tree kept every buffer; ``clk_dec`` has 22,377 sinks in place of
22,373, and its skew (38.4 ps at SS, 26.9 ps at FF) and insertion (305.3 and
182.2 ps) are those of release 1.0. The scan chains:

.. list-table::
   :header-rows: 1

   * - chains
     - flops before
     - flops after
     - ``scan_out`` after
   * - 0 to 3
     - 1,425
     - 1,425
     - inverted, as before
   * - 4, 5, 6, 10
     - 1,424
     - 1,425
     - inverted (was true)
   * - 7, 8, 9, 11 to 15
     - 1,424
     - 1,424
     - true, as before

The chain table of the ECO (``scan_chains.tsv`` in the ECO's results, and
``scppm_slice_scan_chains.tsv`` in the hand-off) gives every bit's place
and inversion, and the scan flush passed through all 16 chains with it.

Hand-off
--------

``make handoff`` collected release 1.1's views, with the chain table and
the standalone SDC of each mode and corner, whose reference pins equal the
ones that sign-off used. ``make check-handoff-sdc`` then timed the ECO
layout with each standalone file and with its sign-off SDC: all 56 worst
slacks (seven interfaces, setup and hold, two modes, two corners) agree to
0.0000 ps (``runs/excerpts/handoff-sdc-eco.txt``).

Bench
-----

The patch adds two runs to the bench, so it has 12, which take 17.9 s of
simulation together. ``fixed`` sends six codewords at full rate: a clean
codeword with the bit set and limit 8 (eight iterations), one that keeps
the setting, one whose clearing beat waited while both buffers were taken
(early stop again), limit 1 with the bit set, a noisy codeword whose limit
beat with the bit comes just before its last symbol (six iterations in
place of three) and one after the clear. ``fixed_reset`` resets the block
between a limit beat with the bit set and its codeword, which then stops
early. The bench checks every beat, and every codeword's ``out_last``
cycle against the model's latency rule.

Each new run fails on the release 1.0 RTL and passes on the patched copy,
and the ten runs of release 1.0 pass on both:

::

   1.0 RTL:  FAIL  fixed
             FAIL  fixed_reset
             BENCH FAIL: codeword 0: out_last at 5948, the model's 8 iterations give 21356
   patched:  codeword 0: 8 iterations, last symbol at 3412, model ready at 21354, out_last at 21356
             codeword 2: 1 iterations, last symbol at 24708, model ready at 41169, out_last at 41172
             codeword 3: 1 iterations, last symbol at 42320, model ready at 44855, out_last at 44856
             configuration beats taken while both buffers were busy: 2
             BENCH PASS

Four faulty copies of the changed RTL were caught too: ``current_fixed``
without its reset (by ``fixed_reset``), ``out_crc_pass`` forced low with
the bit set, a fixed codeword always taking eight iterations, and the bit
copied at the first symbol (by ``fixed``). The model's self-checks pass
(37 of 37). ``make eco-windows`` runs the patched bench at ``WINDOWS`` 1,
2 and 3 with the two new runs and their cases: 24 of 24 pass, bit for bit
and cycle for cycle with the model (run ``eco-windows-1``,
``runs/excerpts/eco-windows-1.txt``). At one window ``fixed`` needs the
workload's longer watchdog. Sign-off's
bench, coverage (lines 99.8%, branches 99.0%), gate-level simulation and
mutation checks ran on the patched copy in ``eco-2``, the mutation draw at
90% of all mutants and 80% of control mutants.

Not run
-------

- The release run's own checks of the ECO did not include the replay of
  mutation survivors and the comparator proofs. They ran after it in the
  patched copy (run ``eco-replay-1``, ``runs/excerpts/eco-replay-1.txt``):
  16 of 16 verdicts with the 12 runs of the patched bench, and 4 of 4
  proofs, and are now among the ECO's own checks. The ECO's mutation draw
  left the survivors that the replay answers (12, 15, 29, 104 and 111, the
  last being 110 of 1.0's draw) and 92 and 99, which keep their arguments.
- The ECO's sign-off DRC drew its own windows; the map of windows
  (``make drc-coverage``) was not made for the ECO layout. The ECO touched
  the region of about (34 to 55 um, 96 to 109 um) and the routes of its 43
  nets.
