windows-1: WINDOWS = 1 and 3 in the RTL, the model's windows at 1, 2 and 3
===========================================================================

The sizing parameter ``WINDOWS`` (planned 2, accepted 1 to 3) was taken
further. The RTL now decodes at ``WINDOWS`` = 1 and 3 as well as 2, bit for
bit with the model. At 2 the synthesized netlist is byte for byte the
signed-off one. The part at 1 is commit b8e054e, with its figures from a
build folder of its own. The part at 3 sits on b8e054e, not yet committed,
with its figures from two more build folders of its own.

What changed
------------

RTL at one window (at 2 every change reduces to the old text; see the
identity below):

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

RTL at three windows. Every addition sits in a generate branch that is built
only at 3, or in a term that is constant at 2, so the netlist at 2 stays the
same:

- ``scppm_slice``, ``interleaver``: the elaboration stop accepts 1 to 3.
  Window addresses have ten bits at 1 and 3.
- ``decode_control``, both SISOs: parameter ``SEAMS`` (2 at three windows).
  The boundary ports widen to two seams, and decode control holds a second
  set of forward, backward and used-backward registers for the seam between
  windows 1 and 2.
- ``inner_siso``: each window runs on its own schedule, computed from the
  half-iteration count. Windows 1 and 2 start their recursions 30 cycles
  after window 0. A window reads and writes back by interleaver group
  (windows 1 and 2 start 20 and 10 symbols into groups 18 and 37), 10w
  cycles after window 0 modulo 30, with its own pi stepping from group 0, 18
  or 37. The last sub-window of 20 symbols loads its backward recursion from
  the boundary metric 10 cycles late and drops its first 10 outputs. The
  later window of groups 18 and 37 keeps its part (nine words) from its
  first write-back instead of writing it, and the earlier window merges it
  by lane into its last write-back. The half-iteration ends at 700 cycles.
- ``inner_window``: parameter ``WRITER_BUFFERS`` (3 at three windows), as a
  window that starts inside a group fills two groups while a third is
  written back.
- ``outer_siso``: windows 1 and 2 take window 0's registered strobes and its
  requests from two delay lines, 4 and 13 cycles long, with channel words
  42w and interleaver words 168w higher. Their clock gates stay open for the
  13 extra cycles, and ``done`` comes from window 2.
- ``interleaver``: each window keeps the word its read returned, as a read
  by another window can replace the bank's capture flop while the outer
  window still takes lanes from the word.
- ``channel_memory``: the three windows share the four macros of a buffer
  (word ``A`` at macro ``A mod 4``). Symbol word ``a`` of window ``w`` goes to
  macro ``(a + w) mod 4``; decided word ``e`` is read at 840 + 42 (e div 14)
  + e mod 14. A new assertion checks that at most one window reaches a macro
  in a cycle.
- ``egress``: each window's last word holds 8 bits, and words land at any
  multiple of 8 up to 64, placed by a shift at three windows.

The specification (sections Windows and boundaries, Memories, Interleaver,
Schedule and cycle budget, Decoder pipelines, Decisions and syndrome), the
units and interface notes and the README follow.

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
``tools/synth.tcl`` is unchanged. Commit b8e054e does not hold these two
additions to the tool include; the runs at 3 used them as described here.

Identity at 2
-------------

``make synth`` with a build folder of its own on the working tree wrote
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

With the changes for three windows, ``make synth`` in another build
folder again gives sha256 ``0c21c78b...``, and
``cmp`` against the netlist of b8e054e finds no difference. ``make synth
WINDOWS=1`` still gives 47,678 cells. The signals that only three windows
drive are tied to 0 at 1 and 2 in branches of their own.

Verilator lints the RTL at 1, 2 and 3 with ``-Wall`` and no warning, and the
sign-off bench built by Verilator passes ``clean``, ``noisy``, ``workload``
(17,612), ``hard`` and ``reset``, also after the changes for three windows.
``make sim`` (the simulator, ten runs) passes all ten at 2 with ``FIGURE
codeword_cycles 17612``, before and after those changes. ``make cases`` in a scratch copy of the
repository with this model writes ``tests/cases`` byte for byte as
committed, ``README.rst`` included.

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
     - pass, 3,360
   * - ``noisy``
     - pass, 12,968
     - pass, 6,664
     - pass, 4,720
   * - ``reset`` (reset in mid-codeword)
     - pass, 12,896
     - pass, 6,540
     - pass, 4,736
   * - ``workload`` (8 iterations)
     - every beat equal, 34,412: over the 18,000-cycle budget, so the bench fails it
     - pass, 17,612
     - pass, 12,756
   * - ``hard``
     - pass, 12,916
     - pass, 6,648
     - pass, 4,996
   * - ``config``
     - pass, 9,372
     - pass, 7,280
     - pass, 6,748

The figures are ``FIGURE codeword_cycles``. Outside ``workload`` they count
fill time, early stops and back-pressure as well and are not throughput
figures. At 1 the ``workload`` run needs about 142,000 cycles, past its
watchdog of 120,000, so it ran with ``+watchdog_cycles=300000``; it then
compares all 316 beats and fails only on the budget, as the plan expected
(about twice 18,000). The other runs of the bench (``limit1``,
``backpressure``, ``credits``, ``fifo``) also pass at 1 with cases made at 1,
and at 3 with cases made at 3.

At 3 the six runs also pass in the simulator's four-state mode, which
stops on a failed assertion. There the figures of
``noisy``, ``reset``, ``hard`` and ``config`` come out as 4,896, 4,724,
4,944 and 6,700, and ``clean`` and ``workload`` as above. The four-state
reset check passes at 3 as at 2 (107 and 119 cycles). Verilator itself
does not take the top above (a ``defparam`` through two levels is not
supported), so a scratch copy of the bench with ``WINDOWS`` = 3 on its
instance was built there, and it passes the six runs (``workload``
12,756).

The codewords of ``clean``, ``noisy``, ``reset``, ``workload`` and
``limit1`` decode to the same bits at 1 and at 2, so their expected beats
are the same and these runs show the timing at 1 but do not tell the
windows apart. The runs that do are ``hard`` (40 of 237 beats differ
between 1 and 2) and ``config`` (1 beat). At 3 the expected beats differ
from those at 2 in ``hard`` (111 beats), ``config`` (2) and the second
stream of ``reset`` (79).

While the first failures at 3 were found, the interleaver words were
compared with the model's extrinsics after every half-iteration of the
first ``noisy`` codeword. That check showed a wrong pi step at the start
of each window (the step of 115 wrapped at 512 instead of 504); after the
fix all 504 words of both directions matched in all eight half-iterations.

Cells after synthesis
---------------------

``make synth WINDOWS=N`` (``cells_by_unit.txt``):

.. list-table::
   :header-rows: 1

   * - unit
     - ``WINDOWS`` = 1
     - ``WINDOWS`` = 2
     - ``WINDOWS`` = 3
   * - ``u_inner_siso``
     - 26,716
     - 53,169
     - 87,559
   * - ``u_outer_siso``
     - 10,416
     - 19,204
     - 31,722
   * - ``u_channel_memory`` (8 macros)
     - 4,870
     - 4,939
     - 5,680
   * - ``u_interleaver`` (4 macros)
     - 1,731
     - 2,239
     - 3,614
   * - ``u_egress``
     - 1,631
     - 1,598
     - 2,159
   * - ``u_ingress``
     - 1,638
     - 1,657
     - 1,546
   * - ``u_decode_control``
     - 113
     - 599
     - 1,071
   * - top and ``u_clock_reset``
     - 563
     - 1,066
     - 1,899
   * - total
     - 47,678 (12,758 registers, 15,354.6 um2)
     - 84,471 (22,788 registers, 20,895.8 um2)
     - 135,250 (36,500 registers, 28,605.0 um2)

At 1 the synthesis estimate meets 1.0 GHz with 4 ps to spare (13 ps at 2,
22 ps at 3); the latest path is the inner backward recursion. At 3 the
synthesis log reads::

   Note: [FLOW-040] 135250 cells, 36500 of them registers, area 28605.0;
   the clock of 1000 ps is met with 22 ps to spare, by an estimate of the
   layout (wires, clock tree, buffers at the ports)

Most of the growth at 3 is the third window of each SISO. The rest is the
per-window schedules and hold words of the inner SISO, the third writer
buffer of each inner window, the delay lines of the outer SISO and the
shared macro selection.

Not run
-------

- No layout at 1 or 3, and no sign-off, equivalence, gate-level simulation
  or own checks at 1 or 3 beyond the four-state reset check at 3. The
  layout, floorplan, constraints and limits are those of 2. At 3 the cells
  and macros take 28,605 um2, against 20,896 um2 in the die of 40,810 um2 at
  2, so the outline would have to grow; this was not tried.
- The timing of the new logic at 3 is only the synthesis estimate. The
  per-window schedules compute their phases from the count with constant
  divisions, which a layout at 3 may want as counters.
