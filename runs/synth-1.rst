First synthesis and the choice of WINDOWS
=========================================

The first synthesis of the whole RTL at ``WINDOWS`` = 2 (``make synth``,
slow corner, LVT first with SLVT offered, registers kept) gave 83,254 cells,
22,788 flops, 10 clock gates and 12 macros, 20,851.6 um2 in all, of which
about 12,596 um2 are standard cells. The synthesis tool's own estimate met
1.0 GHz by 5 ps; OpenSTA without wires gave +147.6 ps. The count is the
RTL of commit 8bb412f with the periphery of 04003c8; the lane-map change of
ccc5e89 added about 500 cells to each inner window.

.. list-table:: Cells per unit (``build/synth/cells_by_unit.txt``)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area um2
   * - ``u_inner_siso``
     - 51,892
     - 14,809
     - 7,991.0
   * - ``u_outer_siso``
     - 19,316
     - 5,083
     - 2,894.6
   * - ``u_channel_memory`` (8 macros)
     - 5,022
     - 1,298
     - 6,222.7
   * - ``u_interleaver`` (4 macros)
     - 2,271
     - 580
     - 3,067.7
   * - ``u_egress``
     - 1,656
     - 412
     - 263.1
   * - ``u_ingress``
     - 1,616
     - 392
     - 239.8
   * - ``u_decode_control``
     - 567
     - 200
     - 96.7
   * - top and ``u_clock_reset``
     - 914
     - 14
     - 76.0

The plan's storage-first estimate (about 12,700 flops, 8,000 um2 of cells,
50,000 cells) was low. Each inner window holds 6,886 flops (LIFO 2,220, the
two double-buffered transposition arrays 2,160, pipelines about 2,500) and
each outer window 2,369; the a-priori reader of the inner window needs its
own double buffer, which the estimate left out.

Choice of WINDOWS
-----------------

.. list-table::
   :header-rows: 1

   * - WINDOWS
     - cells
     - cycles a codeword at limit 8
     - verdict
   * - 1
     - about 47,500 (estimate: less one inner and one outer window)
     - about 34,000 (8 x (1,680 + 2,520) steps and the same overheads)
     - misses the 18,000-cycle requirement
   * - 2
     - 83,254 (measured)
     - 17,612 (bench run ``workload``)
     - chosen
   * - 3
     - about 119,000 (estimate: one more inner and outer window)
     - about 12,000 (estimate)
     - further from 50,000, over the 100,000 ceiling of the limits

``WINDOWS`` = 2 is the only value that keeps the cycle requirement and it is
the nearest to the planned 50,000 cells of those that do. The cell count is
66% over the plan's estimate and under the limits' ceiling.
