SCPPM decoder slice: units
==========================

These notes fix the units of the RTL and the signals between them, so that
each unit can be written and tested on its own. Behaviour at the ports is in
the interface notes, and the arithmetic in the specification.

Conventions
-----------

- SystemVerilog, one module per file in ``rtl/``, file named after the
  module. Top module ``scppm_slice`` with parameter ``WINDOWS = 2``; the RTL
  also implements 1 and stops elaboration for other values. The modules
  below that name ``WINDOWS`` take it from the top.
- Every register is clocked on the rising edge. Resets are synchronous and
  active high, one per domain (``rst_dec``, ``rst_in``, ``rst_out``), made by
  ``clock_reset``. Registers that hold only data (pipelines, arrays, macro
  request flops) have no reset.
- Macros, clock gates and clock muxes are used only through their wrappers
  ``sram_256x64``, ``clock_gate`` and ``clock_mux``.
- Memory access latency through ``sram_256x64`` is three cycles: a request
  presented in cycle ``t`` is registered at the end of ``t``, the macro is
  clocked at the end of ``t+1``, and the read word is in the wrapper's capture
  flop, on ``rdata``, in cycle ``t+3``. ``rdata`` holds until the next read.
- Assertions (``assert property``) may stand in the RTL; no other system task,
  no ``ifdef`` on a tool, no ``translate_off``.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
   * - ``u_clock_reset``
     - ``clock_reset``
     - all
   * - ``u_ingress``
     - ``ingress``
     - ``clk_in``, ``clk_dec``
   * - ``u_channel_memory``
     - ``channel_memory`` (8 x ``sram_256x64``)
     - ``clk_dec``
   * - ``u_decode_control``
     - ``decode_control``
     - ``clk_dec``
   * - ``u_inner_siso``
     - ``inner_siso`` (``WINDOWS`` windows)
     - ``clk_dec``
   * - ``u_interleaver``
     - ``interleaver`` (4 x ``sram_256x64``)
     - ``clk_dec``
   * - ``u_outer_siso``
     - ``outer_siso`` (``WINDOWS`` windows)
     - ``clk_dec``
   * - ``u_egress``
     - ``egress``
     - ``clk_dec``, ``clk_out``

Wrappers
--------

``sram_256x64``::

   input  clk
   input  req_en            request in this cycle
   input  req_we            write (else read)
   input  [7:0]  req_addr
   input  [63:0] req_wdata
   output [63:0] rdata      read word, three cycles after its request

It holds the request flops, the ``fakeram_256x64`` instance ``u_macro``
(ports ``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``) and the
capture flop, which loads only in the cycle after a read. The assertion
``read_word_after_read`` fails when ``rdata`` changes at the second edge
after a cycle without a read request.

``clock_gate``::

   input  clk, enable, test_enable
   output gclk

An ASAP7 integrated clock gate (``ICGx2_ASAP7_75t_L``: ``CLK``, ``ENA``,
``SE``, ``GCLK``), instance ``u_icg``. ``enable`` is sampled while ``clk`` is
low, so it must be set in the cycle before the first gated edge.
``test_enable`` comes from ``scan_en``. The assertion ``gated_edge_enabled``
fails when ``gclk`` rises although ``enable`` and ``test_enable`` were both
0 just before the edge.

``clock_mux``::

   input  clk_a, clk_b, select     select = 1 picks clk_b
   output clk_y

An inverter ``u_select_inv`` (``INVx2_ASAP7_75t_L``) and an AND-OR cell
``u_mux`` (``AO22x2_ASAP7_75t_L``, output pin ``Y``). The generated clocks are
defined on ``u_mux/Y`` of the divided clocks' muxes, so those instance names
are fixed.

clock_reset
-----------

::

   input  clk_dec, clk_scan, scan_mode, scan_en, rst
   output clk_dec_root, clk_in_root, clk_out_root
   output rst_dec, rst_in, rst_out
   output clk_in_phase, clk_out_phase

Instances with fixed names (the constraints use them): ``u_dec_mux``,
``u_in_mux`` and ``u_out_mux`` (``clock_mux``; ``select`` = ``scan_mode``,
``clk_b`` = ``clk_scan``), the divider flops ``in_divider`` and
``out_divider`` (registers on ``clk_dec_root`` whose outputs feed ``clk_a``
of ``u_in_mux`` and ``u_out_mux``), and ``rst_pin`` (the flop that captures
``rst``). ``rst_in`` and ``rst_out`` are registers on ``clk_dec_root``; each
domain's logic samples its reset as an ordinary synchronous input. The
sequence is the one in the interface notes.

ingress
-------

::

   input  clk_in_root, rst_in, clk_dec_root, rst_dec
   input  [31:0] in_data, [1:0] in_tag, in_valid
   output in_credit
   output beat_valid, [1:0] beat_tag, [31:0] beat_data    clk_dec side
   input  beat_ready

Port registers, tag decode and the LLR table on ``clk_in``; symbols are
mapped through the table before they enter an 8-deep beat FIFO that is
written on ``clk_in`` and read on ``clk_dec``. A symbol beat leaves with the
eight slot values in ``beat_data`` (slot ``k`` in bits ``4k+3:4k``); spill and
limit beats leave with their ``in_data`` unchanged. Table beats never enter
the FIFO. A beat leaves in a ``clk_dec`` cycle where ``beat_valid`` and
``beat_ready`` are both 1. The credit counter holds a pool of 7 credits,
granted one per cycle after reset, and returns a credit for each beat that
leaves the FIFO and for each table beat.

The read pointer moves by one at the end of a read slot (the ``clk_dec``
cycle that begins with a rising edge of ``clk_in``) in which a beat leaves,
and holds otherwise. The assertion ``read_pointer_step`` checks this on
``clk_dec``, beside ``fifo_overflow`` and ``one_departure_per_cycle`` on
``clk_in``. It finds the read slot from ``clk_in_root``, which is high
through the slot, and not from ``read_slot``, so that a fault in
``read_slot`` fails it as well.

channel_memory
--------------

::

   input  clk_dec_root, rst_dec, scan_en
   input  beat_valid, [1:0] beat_tag, [31:0] beat_data
   output beat_ready
   output full_valid, [2:0] full_spill, [3:0] full_limit, full_fixed   a FULL buffer waits
   input  dec_start                       pulse: that buffer becomes DECODING
   input  dec_done, dec_crc_pass          pulse: the DECODING buffer becomes DRAINING
   input  [3:0] dec_iterations            count written into that buffer's limit field
   input  [WINDOWS-1:0] win_en, win_we    per window, pair-local port
   input  [WINDOWS*A-1:0]  win_addr       A = 9 bits, 10 at one window
   input  [WINDOWS*64-1:0] win_wdata
   output [WINDOWS*64-1:0] win_rdata      three cycles after the request
   output drain_valid, drain_crc_pass     a DRAINING buffer is first in line
   output [3:0] drain_iterations          that buffer's limit field, its count
   input  eg_rd_en, [5:0] eg_rd_addr      decided word 0 to 39 of that buffer
   output [63:0] eg_rd_data               three cycles after the request
   input  drain_done                      pulse: that buffer becomes FREE

Two buffers of four ``sram_256x64`` each, ``g_buffer[b].g_macro[m].u_sram``,
with one ``clock_gate`` per buffer. Buffer states, the fill target (buffers
alternate), the word assembly register (two symbols to a word), the current
spill and limit setting and each buffer's copy. ``full_limit`` is 1 to 8.
At ``dec_done`` the decoded buffer's limit field takes the iteration count,
which it keeps until egress takes it at drain start. The assertions
``count_kept_at_fill`` and ``count_kept_while_draining`` check that no fill
writes the field in that time.
Egress word ``e`` is pair ``e div 20``, word ``p = 420 + e mod 20``. Window
``w`` of the decoder reaches only macros ``2w`` and ``2w+1`` of the DECODING
buffer, with ``p[0]`` choosing the macro. At ``WINDOWS`` = 1 the one window
reaches all four macros with a ten-bit ``p``, ``p[9]`` choosing the pair,
and egress word ``e`` is word ``p = 840 + e``. An assertion checks that no
macro gets two requests in one cycle, at every ``WINDOWS`` value. Two more
check the window ports: no port reads a decision word
(``window_reads_no_decision``), and a port is enabled only while a buffer
is DECODING (``window_port_while_decoding``).

At ``WINDOWS`` = 1 and 3 the window address has ten bits. At 3 every
window reaches all four macros of the DECODING buffer (macro ``A mod 4`` of
address ``A``, by the buffer map of the specification, section Memories),
egress word ``e`` is word 840 + 42 (``e div 14``) + ``e mod 14``, and a
second assertion checks that no two windows reach one macro in a cycle.

decode_control, inner_siso, interleaver, outer_siso
----------------------------------------------------

These four form the decoder. ``decode_control`` holds the iteration count,
the limit and spill copied at ``dec_start``, the boundary metrics between
windows, and the syndrome; it starts each half-iteration and raises
``dec_done`` at the end, with the count on ``dec_iterations``. The SISOs drive the window ports of
``channel_memory`` (inner: symbols and inner metrics; outer: outer metrics
and decisions); in each cycle only one SISO drives them. Each SISO window and
each interleaver bank has its own ``clock_gate``. An assertion in
``interleaver`` checks that no bank gets two requests in one cycle, at every
``WINDOWS`` value. In ``inner_siso``, ``held_word_taken_next`` checks for
each window that the held backward metric word is loaded only in the cycle
before a backward start.

At ``WINDOWS`` = 3 ``decode_control`` holds a second set of boundary
metrics for the seam between windows 1 and 2. Each inner window then runs
on its own schedule, and the outer windows run 0, 4 and 13 cycles apart
(specification, section Schedule and cycle budget).

egress
------

::

   input  clk_dec_root, rst_dec, clk_out_root, rst_out
   input  drain_valid, drain_crc_pass, [3:0] drain_iterations
   output drain_done
   output eg_rd_en, [5:0] eg_rd_addr
   input  [63:0] eg_rd_data
   output [31:0] out_data, out_last, out_crc_pass, out_valid
   input  out_ready

Parameter ``WINDOWS``. Reads the 40 decided words of the buffer first in
line on ``clk_dec``, packs the 2,520 valid bits (1,260 from each window's 20
words, the last of which holds 44; at one window 40 words, the last holding
24) into 79 beats of 32 bits, and writes them into an output FIFO read on
``clk_out``. ``drain_done`` is raised once all 40 words are read. The port
registers are on ``clk_out``. At drain start the CRC flag and the iteration
count are taken into registers of their own, and the count is ORed into
bits 27:24 of beat 78. The assertion ``done_while_draining`` checks that
``drain_done`` comes only during a drain. At ``WINDOWS`` = 3 it reads 42 words, 14 from
each window, the last of which holds 8 bits.

The read address is loaded only when a read is issued, so ``eg_rd_addr``
holds the word of the last read until the next one. The channel memory uses
the address only with ``eg_rd_en``, and an address that moves between reads
changes no port. The assertion ``read_address_with_read`` fails when
``eg_rd_addr`` changes in a cycle where ``eg_rd_en`` is 0.
