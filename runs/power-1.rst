power-1: where the power of release 1.1 goes
============================================

The slice draws 53.135 mW at TT on the workload in sign-off run ``eco-2``,
the run of the release 1.1 layout (final DEF ``dd00f379...``, netlist
``48f4203f...``). Half of it is the twelve ``fakeram_256x64`` macros, and
nearly all of that is charged on clock edges in which the macro is not
accessed. We split the power by cell class, unit, macro, clock gate and
ungated register, and estimated what three measures would remove before
anything is built. No RTL, flow or layout file was changed, and no power
check was run again.

Count
-----

``scripts/power_by_class.py`` reads ``power/instances.tsv`` and
``activity/activity.tcl`` of a sign-off run folder, the macro view that the
run's power check read (``power/macro0.lib``) and the final netlist of the
same layout. It takes every figure from sign-off's own table, so the power
is the one computed with the activity of the sign-off's workload simulation
(75 us at 1 GHz). It adds nothing from a timer.

::

   python3 scripts/power_by_class.py build/signoff/eco-2 build/flow/eco_final/scppm_slice.v

Classes come from the instance name and master. Each flop and clock buffer
is traced up its clock net through buffers and inverters to a clock gate
and on to the clock mux of its domain (``u_dec_mux``, ``u_in_mux``,
``u_out_mux``), or to the ``clk_scan`` port for the scan delay buffers at
the divided muxes. A register is the flop name without its bit index and
without the synthesis suffix (``$_DFFE_PP_``).

The script fails when a file is missing, a line of the table or of the
activity cannot be parsed, the macro view has no clock pin energy, a netlist
instance has no row in the table or a row has no instance, a flop or clock
buffer cannot be traced to a clock, an instance fits no class, or the
classes or the units differ from the table's ``total_w`` by more than 0.1%.
It was seen to fail on copies of ``eco-2``'s inputs:

::

   FAIL  .../bad-truncated/power/instances.tsv:5000: cannot parse "FILLER_131_2431	DECAPx10_ASAP7_75t_L	0.0"
   FAIL  1 netlist instances not in the power table, first u_egress.fifo_entry[0][3]$_DFFE_PP_
   FAIL  classes add up to 53.135 mW, the table total_w to 54.135 mW
   FAIL  .../bad-activity/activity/activity.tcl:100: cannot parse "set "::so::activity(scan_out\[4\])" {1.9e+09}"
   FAIL  .../nothing/power/instances.tsv: no such file

The third copy has the ``total_w`` of one interleaver macro raised by
1 mW. On ``eco-2`` itself it passes in about 6 s:

::

   PASS  217924 instances; classes and units add up to 53.135 mW, the table to 53.135 mW

Power by class
--------------

In mW, from ``eco-2``. The script prints each gate's flops and each
repair kind on a line of its own.

=============================================== ======= ======== ========= ======= ======== ======
class                                             cells internal switching leakage    total  share
=============================================== ======= ======== ========= ======= ======== ======
macros                                               12   24.358     0.024   1.547   25.929  48.8%
flops behind the ten clock gates                  21222   12.934     0.934   0.056   13.928  26.2%
flops, ungated, ``clk_dec``                        1144    1.434     0.035   0.003    1.472   2.8%
flops, ungated, ``clk_in``                          387    0.249     0.016   0.001    0.266   0.5%
flops, ungated, ``clk_out``                          39    0.013     0.000   0.000    0.013   0.0%
clock gates                                          10    0.012     0.007   0.000    0.018   0.0%
clock tree, ``clk_dec`` above the gates              76    0.307     0.549   0.000    0.856   1.6%
clock tree, ``clk_dec`` below the gates             952    1.700     3.588   0.003    5.292  10.0%
clock tree, ``clk_in``                               19    0.050     0.076   0.000    0.126   0.2%
clock tree, ``clk_out``                               5    0.006     0.005   0.000    0.011   0.0%
clock tree, ``clk_scan`` delay buffers               13    0.003     0.000   0.000    0.003   0.0%
logic                                             61130    1.449     2.150   0.045    3.644   6.9%
hold buffers (``hold*``, 5 ``eco_hold*``)         11005    0.254     0.093   0.009    0.356   0.7%
repair buffers, ``rebuffer*``                      3105    0.184     0.966   0.005    1.154   2.2%
repair buffers, ``remap*``                          209    0.015     0.015   0.000    0.030   0.1%
repair buffers, ``load_slew*``                       11    0.002     0.007   0.000    0.009   0.0%
other                                            118585    0.010     0.015   0.003    0.028   0.1%
total                                            217924   42.980     8.480   1.675   53.135   100%
=============================================== ======= ======== ========= ======= ======== ======

The macro clock buffers (``*_macro_clock_buffer``, 12 cells, 0.152 mW)
count with the tree below the gates. Other holds the scan enable tree
(1,268 cells), port buffers (107), ties (311), the divider data buffers
(4), the two lock-up latches and 116,893 fill, decap and tap cells without
power.

Power by unit
-------------

Flow cells are those without an RTL instance path: the clock tree, hold,
repair, scan enable and port buffers, ties and fill.

======================== ======== ======== ========= ======= ======== ======
unit                        cells internal switching leakage    total  share
======================== ======== ======== ========= ======= ======== ======
``u_channel_memory``         4866   19.700     0.160   1.038   20.897  39.3%
``u_inner_siso``            53158    8.826     1.819   0.069   10.714  20.2%
flow cells                 134672    2.551     5.378   0.021    7.950  15.0%
``u_interleaver``            2229    6.563     0.086   0.518    7.167  13.5%
``u_outer_siso``            19131    4.314     0.949   0.024    5.286   9.9%
``u_egress``                 1596    0.469     0.003   0.002    0.474   0.9%
``u_ingress``                1648    0.289     0.079   0.002    0.370   0.7%
``u_decode_control``          604    0.244     0.001   0.001    0.246   0.5%
``u_clock_reset``              20    0.024     0.005   0.000    0.029   0.1%
======================== ======== ======== ========= ======= ======== ======

Macros
------

The macro view charges 1.345 pJ on every rise and every fall of ``clk``,
whatever ``ce_in`` is, and 0.013 pJ a toggle on the other inputs. The clock
pin alone accounts for 24.33 of the macros' 24.36 mW of internal power.
In the table, clock is the macro's rising edges per ``clk_dec`` edge and
access is the share of time ``ce_in`` is high. Since ``ce_in`` is the
wrapper's request flop (``request_enable``) on the same clock, access is
also the share of ``clk_dec`` cycles with an access. Internal is the
macro's internal power and gated its clock pin power with a gate enabled by
the access, both in mW.

============================================= ======= ======= ========= =========
macro (``.u_sram.u_macro``)                     clock  access  internal     gated
============================================= ======= ======= ========= =========
``u_channel_memory.g_buffer[0].g_macro[0]``     0.754  0.0660     2.030     0.178
``u_channel_memory.g_buffer[0].g_macro[1]``     0.754  0.0668     2.030     0.180
``u_channel_memory.g_buffer[0].g_macro[2]``     0.754  0.0660     2.030     0.178
``u_channel_memory.g_buffer[0].g_macro[3]``     0.754  0.0668     2.030     0.180
``u_channel_memory.g_buffer[1].g_macro[0]``     0.944  0.0660     2.541     0.178
``u_channel_memory.g_buffer[1].g_macro[1]``     0.944  0.0668     2.541     0.180
``u_channel_memory.g_buffer[1].g_macro[2]``     0.944  0.0660     2.541     0.178
``u_channel_memory.g_buffer[1].g_macro[3]``     0.944  0.0668     2.541     0.180
``u_interleaver.g_direction[0].g_bank[0]``      0.572  0.2151     1.543     0.579
``u_interleaver.g_direction[0].g_bank[1]``      0.572  0.2151     1.543     0.579
``u_interleaver.g_direction[1].g_bank[0]``      0.555  0.2017     1.495     0.542
``u_interleaver.g_direction[1].g_bank[1]``      0.555  0.2017     1.495     0.542
============================================= ======= ======= ========= =========

A channel macro is accessed in 7% to 9% of its own clock edges and an
interleaver macro in 36% to 38%. The channel buffers' gates are enabled
whenever the buffer is not FREE (*SCPPM decoder slice: units*, section
channel_memory), which on the workload is 75% and 94% of the time. The bank
gates of the interleaver are enabled in the request cycle and the three
after it (*SCPPM decoder slice: specification*, section Clock gates).

Clock gates
-----------

Duty is the toggle rate of ``GCLK`` over that of ``CLK``. Flop power is
that of the flops behind the gate, tree power that of the clock buffers
below it.

=============================================== ===== ====== ======= ======= ======
gate                                             duty  flops flop mW tree mW macros
=============================================== ===== ====== ======= ======= ======
``u_channel_memory.g_buffer[0].u_gate``         0.754    556   0.513   0.305      4
``u_channel_memory.g_buffer[1].u_gate``         0.944    556   0.645   0.367      4
``u_inner_siso.g_window[0].u_clock_gate``       0.385   7316   4.204   1.438
``u_inner_siso.g_window[1].u_clock_gate``       0.385   7316   4.215   1.451
``u_interleaver.g_direction[0].g_bank[0]...``   0.572    139   0.109   0.052      1
``u_interleaver.g_direction[0].g_bank[1]...``   0.572    139   0.110   0.070      1
``u_interleaver.g_direction[1].g_bank[0]...``   0.555    135   0.105   0.053      1
``u_interleaver.g_direction[1].g_bank[1]...``   0.555    135   0.101   0.052      1
``u_outer_siso.g_window[0].u_clock_gate``       0.556   2465   1.966   0.783
``u_outer_siso.g_window[1].u_clock_gate``       0.556   2465   1.960   0.720
=============================================== ===== ====== ======= ======= ======

The internal power of the flops behind the gates is 12.93 mW, of which
7.76 mW are in the inner windows. An ASAP7 scan flop that never changes
draws 1.26 uW of internal power on an ungated ``clk_dec`` (mean of 102 such
flops), so the gated flops' power follows their duty.

Ungated flops
-------------

Of the 1,570 ungated flops, 1,203 change Q in at most 1% of their clock
edges. Q changes at an edge exactly when D differs from Q, so the share of
edges with a change is the Q toggle rate over the rising edge rate.

=================== ======= ================
Q changes in          flops  internal, mW
=================== ======= ================
no edge                 128            0.144
up to 1% of edges      1075            1.077
1% to 10%               232            0.287
10% to 50%              126            0.169
over 50%                  9            0.018
=================== ======= ================

=========== ==================== ======= ========= ========
domain      unit                   flops  internal    total
=========== ==================== ======= ========= ========
``clk_dec`` ``u_egress``             373     0.454    0.455
``clk_in``  ``u_ingress``            387     0.249    0.266
``clk_dec`` ``u_inner_siso``         177     0.232    0.244
``clk_dec`` ``u_decode_control``     201     0.241    0.242
``clk_dec`` ``u_channel_memory``     189     0.235    0.237
``clk_dec`` ``u_outer_siso``         153     0.200    0.216
``clk_dec`` ``u_interleaver``         32     0.045    0.047
``clk_dec`` ``u_clock_reset``         14     0.022    0.024
``clk_out`` ``u_egress``              39     0.013    0.013
``clk_dec`` ``u_ingress``              5     0.007    0.008
=========== ==================== ======= ========= ========

The largest registers that hold in at least 90% of edges (the script lists
50 of them with 1.342 mW of internal power):

.. list-table::
   :header-rows: 1

   * - register
     - domain
     - flops
     - Q changes per edge
     - internal, mW
   * - ``u_ingress.fifo_entry``
     - ``clk_in``
     - 272
     - 0.004
     - 0.167
   * - ``u_egress.pack_bits``
     - ``clk_dec``
     - 128
     - 0.002
     - 0.161
   * - ``u_egress.fifo_entry``
     - ``clk_dec``
     - 136
     - 0.000
     - 0.160
   * - ``u_channel_memory.write_data``
     - ``clk_dec``
     - 64
     - 0.008
     - 0.080
   * - ``u_egress.word``
     - ``clk_dec``
     - 64
     - 0.001
     - 0.077
   * - ``u_decode_control.outer_forward_stored``, ``outer_backward_stored``, ``outer_backward_used``
     - ``clk_dec``
     - 108
     - 0.000
     - 0.132
   * - ``u_ingress.llr_table``
     - ``clk_in``
     - 64
     - 0.000
     - 0.040
   * - ``u_channel_memory.assembly_low``
     - ``clk_dec``
     - 32
     - 0.008
     - 0.040
   * - ``u_decode_control.inner_forward_stored``, ``inner_backward_stored``, ``inner_backward_used``
     - ``clk_dec``
     - 72
     - 0.000
     - 0.085

Estimates
---------

All figures are the power removed at its cause, at TT on the workload, in
the same views as ``eco-2``. Nothing was built or re-run.

**(a) A clock gate for each macro, enabled by its access.** A
``clock_gate`` inside ``sram_256x64`` between ``clk`` and ``u_macro.clk``,
enabled by ``request_enable`` (the flop that drives ``ce_in``), pulses the
macro clock only in the cycle of the access. The enable is a flop beside
the macro and has the whole cycle before the gated edge. The macro's
clock pin power becomes 2 x access x 1 GHz x 1.345 pJ:

- macros: 20.660 mW (24.33 mW of clock pin power down to 3.67 mW)
- the 12 macro clock buffers, if placed below the new gates: 0.130 mW of
  their 0.152 mW
- the 12 new gates: minus 0.022 mW, at the 1.85 uW that the present ten
  gates draw on average

That is about 20.8 mW, 39% of the block. The figure holds for the
fakeram view, which charges a full access energy on every clock edge. A
compiled SRAM usually draws far less on a cycle without ``ce_in``, so the
saving on silicon depends on the real macro's view and may be much
smaller. The macro clock also arrives later by the gate's delay. That
helps setup into the macro but takes hold margin from the macro inputs,
which in the layout counted in ``growth-1`` already needed 1,765 hold
buffers, and it takes the same delay from the path of ``rd_out`` to the
capture flop. Neither was timed.

**(b) Clock gates for ungated registers that hold.** The enable duty is
taken from the activity of a flop that marks it (``draining``,
``running``, ``write_pointer[0]``, ``symbol_count[0]``). The low figure is
the flops' internal power times (1 - duty), less the new gates at 1.85 uW
each on ``clk_dec`` and half that on ``clk_in``. The high figure adds the
power of the leaf buffers that drive those flops, shared by sink count,
times (1 - duty). It holds only when the tree builder puts the group below
its gate on leaves of its own. The duty and leaf figures came from a short
calculation on the same inputs that is not part of the script.

.. list-table::
   :header-rows: 1

   * - group (registers)
     - domain
     - flops
     - enable
     - flop internal, mW
     - duty
     - saving, mW
   * - ingress beat FIFO (``u_ingress.fifo_entry``), a gate for each of the 8 entries
     - ``clk_in``
     - 272
     - ``fifo_write`` and ``write_pointer[2:0]`` equal to the entry
     - 0.167
     - 0.022
     - 0.16 to 0.22
   * - ingress LLR table (``llr_table``)
     - ``clk_in``
     - 64
     - ``table_write`` or ``rst_in``
     - 0.040
     - 0.000
     - 0.04 to 0.06
   * - egress read and pack (``pack_bits``, ``pack_count``, ``word``, ``eg_rd_addr``, ``next_word``, ``arrived_words``, ``beat_index``)
     - ``clk_dec``
     - 225
     - ``draining`` or ``rst_dec``
     - 0.279
     - 0.017
     - 0.27 to 0.38
   * - egress output FIFO (``u_egress.fifo_entry``), a gate for each of the 4 entries
     - ``clk_dec``
     - 136
     - ``beat_write`` and ``write_pointer[1:0]`` equal to the entry
     - 0.160
     - 0.001
     - 0.15 to 0.22
   * - channel memory fill (``assembly_low``, ``write_data``, ``write_word``, ``write_pair``, ``fill_word``, ``fill_pair``, ``symbol_count``)
     - ``clk_dec``
     - 127
     - ``symbol_take`` or ``rst_dec``
     - 0.158
     - 0.090
     - 0.14 to 0.20
   * - decode control boundary metrics (``inner_*`` and ``outer_*``, ``_stored`` and ``_used``)
     - ``clk_dec``
     - 180
     - any of the six capture and start strobes that load them
     - 0.215
     - 0.002
     - 0.21 to 0.30
   * - inner SISO schedule registers at the top of ``u_inner_siso`` (addresses, ``count``, ``phase``, ``block``, steps)
     - ``clk_dec``
     - 177
     - ``active`` or ``rst``, one cycle longer
     - 0.232
     - 0.385
     - 0.14 to 0.20
   * - outer SISO schedule registers at the top of ``u_outer_siso``
     - ``clk_dec``
     - 153
     - ``active`` or ``rst``, one cycle longer
     - 0.200
     - 0.556
     - 0.09 to 0.12
   * - total, 15 gates
     -
     - 1334
     -
     - 1.451
     -
     - 1.20 to 1.69

The SISO schedule registers clear when ``active`` falls, so their gate must
stay open for the cycle after, and ``running`` itself must stay ungated.
The egress enable assumes that ``word_valid`` is low while ``draining`` is
low, which the RTL suggests but which was not checked. The enable muxes in
front of these flops could go once they are gated. Their power, which is
small because they switch only with the data, is not counted.

**(c) Hold and repair buffers.** The hold buffers draw 0.356 mW (0.7%) and
the repair buffers 1.194 mW (2.2%). Removing a buffer removes its internal
power and leakage (0.263 mW for the hold buffers, 0.206 mW for the repair
buffers) but not the wire it drives, which goes back to the driver ahead of
it. The switching power of their output nets (0.093 and 0.988 mW) would
therefore mostly stay. About 0.5 mW is the most that fewer buffers could
remove, and measures (a) and (b) are each worth more.

Not checked
-----------

- No power check was run on a changed design. The estimates take ``eco-2``'s
  activity as it stands. A new gate changes the clock activity only below
  itself, but a new tree and new hold or setup repair would change the cell
  list around it.
- The enables in (b) were read from the RTL and their duty from single
  flops of the activity, not from a simulation of the gated design. The
  equivalence check and the testbench would have to show that the gated
  registers keep their values.
- The tree below new gates was estimated from the leaf buffers only. Upper
  levels feed the gates' own clock pins and stay.
- No timing was run for the new gates, the later macro clock or the
  enables.
- The fakeram view's clock energy stands in for a real macro, so estimate
  (a) is that of the view.
