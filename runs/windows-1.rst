windows-1: WINDOWS = 1 in the RTL, the model's windows at 1, 2 and 3
=====================================================================

The sizing parameter ``WINDOWS`` (planned 2, accepted 1 to 3) was taken
further. The RTL now decodes at ``WINDOWS`` = 1 as well as 2, bit for bit
with the model, and still stops elaboration at 3, which this run did not
finish (see the last section). At 2 the synthesized netlist is byte for
byte the signed-off one. The work sits on commit 41a9e98, not yet
committed; every figure below comes from that working tree, in the build
folder ``/var/cache/scppm_h1``.

What changed
------------

RTL (at 2 every change reduces to the old text; see the identity below):

- ``scppm_slice``, ``interleaver``: the elaboration stop now refuses only
  values outside 1 and 2. ``inner_siso``, ``outer_siso`` and
  ``decode_control`` lose their own stops.
- ``inner_siso``, ``outer_siso``: counter widths, strobe cycles, sub-window
  counts and channel word bases follow from the window length (1,680 / W
  symbols, 2,520 / W steps) instead of the numbers for 2. Window ports take
  a ten-bit address at one window. The CRC start weights are computed
  (x^(2520 - first bit of the window) mod P; the same two constants at 2),
  and the syndrome is the sum over all windows. Where the last outer
  sub-window completes two decision words (at 1: words 38 and 39), the
  second goes in the cycle after the first (a generate branch, so the logic
  at 2 is the old one).
- ``channel_memory``: always four macros a buffer. At one window the window
  owns all four, ``p[9]`` picks the pair (fill, window port, read return
  and egress), and the decision words start at 840.
- ``egress``: parameter ``WINDOWS``; words a window and the width of each
  window's last word follow from it (at 1: 40 words, the last holding 24).
- The assertions that no macro and no interleaver bank gets two requests in
  one cycle were already written over every window and source; they hold at
  1 and 2 in every run below.

Model and cases: ``model/scppm.py`` already took a ``windows`` argument
(``decode``, ``run_stream``, ``output_beats``) and is unchanged.
``model/make_cases.py`` takes ``--windows``, ``--out`` and ``--only``; the
input streams stay those chosen at 2 and the expected beats come from the
model at the value given. ``model/test_model.py`` compares the model with
the step-by-step SISO at 1, 2 and 3 (it did at 2 and 3), and a new check
shows that the ``hard`` case's output differs between 1, 2 and 3.

Runs at another value: ``tests/scppm_slice_windows.sv`` is a top for own
runs. It instantiates the bench unchanged, sets ``bench.dut.WINDOWS`` by
``defparam`` from its own parameter (given on the simulator's command line
as ``-GWINDOWS=N``), prints ``FIGURE codeword_cycles N`` for every run (the
largest gap between ``out_last`` beats, as the workload run counts it) and
takes ``+watchdog_cycles=N`` in place of the run's watchdog. ``make
windows`` (in ``tools/tools.mk``) writes each value's cases into
``$(BUILD)/windows/wN/cases`` and runs the bench there; ``WINDOWS_RUNS``
(default ``1 2``) and ``WINDOWS_TESTS`` choose.

Synthesis: ``make synth WINDOWS=N`` passes ``-parameter WINDOWS=N`` to
synthesis ahead of the source files that ``tools/synth.tcl`` reads, and adds
a stamp of the value to the inputs only when ``WINDOWS`` is given.
``tools/synth.tcl`` is unchanged.

Identity at 2
-------------

``make synth BUILD=/var/cache/scppm_h1`` on the working tree wrote
``synth/scppm_slice.v`` with sha256
``0c21c78b108d5c640818e249c46a1b86dc32e9408ae7b091773515f3d6d4bd69``, the
sign-off netlist's, and ``cmp`` against ``build/synth/scppm_slice.v`` finds
no difference. So did ``make synth WINDOWS=2``, and a copy of commit
41a9e98 with only the changed RTL files of this run (without the assertions
that are being added to ``sram_256x64``, ``clock_gate`` and ``ingress`` at
the same time). One rewrite changed the netlist at 2 although it kept its
function: an extra term in the decision strobe that is 0 at 2. It now
stands in a generate branch that is not built at 2, and so does the pair
bit that travels with a read of the single window, which would otherwise
be a flop with a constant input at 2, where registers are kept.

Verilator lints the RTL at 1 and 2 with ``-Wall`` and no warning, and the
sign-off bench built by Verilator passes ``clean``, ``noisy``, ``workload``
(17,612), ``hard`` and ``reset``. ``make sim`` (the simulator, ten runs)
passes all ten at 2 with ``FIGURE codeword_cycles 17612``. ``make cases`` in
a scratch copy of the repository with this model writes ``tests/cases``
byte for byte as committed, ``README.rst`` included.

Bench runs
----------

``make windows``: the bench unchanged under the top above, cases from the
model at that value. Every output beat was compared with the model's.

.. list-table::
   :header-rows: 1

   * - run
     - ``WINDOWS`` = 1
     - ``WINDOWS`` = 2
     - ``WINDOWS`` = 3
   * - ``clean``
     - pass, 4,304
     - pass, 3,360
     - not run
   * - ``noisy``
     - pass, 12,968
     - pass, 6,664
     - not run
   * - ``reset`` (reset in mid-codeword)
     - pass, 12,896
     - pass, 6,540
     - not run
   * - ``workload`` (8 iterations)
     - every beat equal, 34,412: over the 18,000-cycle budget, so the bench fails it
     - pass, 17,612
     - not run
   * - ``hard``
     - pass, 12,916
     - pass, 6,648
     - not run
   * - ``config``
     - pass, 9,372
     - pass, 7,280
     - not run

The figures are ``FIGURE codeword_cycles``. Outside ``workload`` they count
fill time, early stops and back-pressure as well and are not throughput
figures. At 1 the ``workload`` run needs about 142,000 cycles, past its
watchdog of 120,000, so it ran with ``+watchdog_cycles=300000``; it then
compares all 316 beats and fails only on the budget, as the plan expected
(about twice 18,000). The other runs of the bench (``limit1``,
``backpressure``, ``credits``, ``fifo``) also pass at 1 with cases made at 1.

The codewords of ``clean``, ``noisy``, ``reset``, ``workload`` and
``limit1`` decode to the same bits at 1 and at 2, so their expected beats
are the same and these runs show the timing at 1 but do not tell the
windows apart. The runs that do are ``hard`` (40 of 237 beats differ
between 1 and 2) and ``config`` (1 beat).

Cells after synthesis
---------------------

``make synth WINDOWS=N`` (``cells_by_unit.txt``):

.. list-table::
   :header-rows: 1

   * - unit
     - ``WINDOWS`` = 1
     - ``WINDOWS`` = 2
   * - ``u_inner_siso``
     - 26,716
     - 53,169
   * - ``u_outer_siso``
     - 10,416
     - 19,204
   * - ``u_channel_memory`` (8 macros)
     - 4,870
     - 4,939
   * - ``u_interleaver`` (4 macros)
     - 1,731
     - 2,239
   * - ``u_egress``
     - 1,631
     - 1,598
   * - ``u_ingress``
     - 1,638
     - 1,657
   * - ``u_decode_control``
     - 113
     - 599
   * - top and ``u_clock_reset``
     - 563
     - 1,066
   * - total
     - 47,678 (12,758 registers, 15,354.6 um2)
     - 84,471 (22,788 registers, 20,895.8 um2)

At 1 the synthesis estimate meets 1.0 GHz with 4 ps to spare (13 ps at 2);
the latest path is the inner backward recursion into the output stage. At 3
synthesis stops at the elaboration check, so there is no count.

Not run
-------

- No layout at 1 or 3, and no sign-off, equivalence, gate-level simulation
  or own checks at 1. The layout, floorplan, constraints and limits are
  those of 2.
- Nothing at 3 in the RTL: synthesis and the simulator stop at the
  elaboration check. The model decodes at 3 (its self-checks compare it at
  3 with the step-by-step SISO), and ``make_cases.py --windows 3`` writes
  cases, but no RTL checks them.

What 3 still needs
------------------

The specification's schedule lists the parts. In short, with the numbers
checked against the model's map:

- The inner windows 1 and 2 start 20 and 10 symbols into a 30-symbol
  interleaver sub-window, so their a-priori reads and extrinsic writes must
  follow the interleaver's sub-windows (groups of nine words) rather than
  their own. The extrinsic array then fills two groups at once, which needs
  three buffers instead of two, and the first group of windows 1 and 2 must
  be read before their own start (a start 30 cycles after window 0 gives
  that, and puts the nine reads of the three windows in cycles 0 to 8, 10
  to 18 and 20 to 28 of each 30, so no bank sees two).
- 18 words of the inner-to-outer direction (groups 18 and 37) hold
  extrinsics of two windows. Without a write mask each must be written once,
  by the window that finishes its part last, with the other window's part
  kept until then (a fourth buffer of 540 bits in windows 1 and 2).
- The last inner sub-window has 20 symbols: its backward pass starts at its
  20th symbol from the boundary metric, and nothing may be taken from the
  ten steps after it.
- The outer windows use words ``168w`` to ``168w + 167``; in step, window 1
  shares a bank with window 0 or 2 in all 168 read cycles. Staggering window
  ``w`` by ``w`` cycles separates the accesses, but the bank's capture flop
  then changes while a window still uses its word, so each window keeps the
  word it read.
- Channel buffers: three windows of 341 words (280 symbol, 14 decision, 19
  inner and 28 outer metric words) fill 1,023 of 1,024 words, so the
  windows share the four macros. The three symbol reads of one cycle need
  three different macros, and the metric and decision accesses of the
  windows need cycles or macros of their own.
- Decode control needs a boundary register set for the second seam; the
  syndrome adds three parts (start weights x^2520, x^1680, x^840); egress
  packs 3 x 14 words, each window's last word holding 8 bits.
