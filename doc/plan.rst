SCPPM decoder slice: specification
==================================

The slice ``scppm_slice`` decodes one serially concatenated PPM codeword at a
time for an optical ground-terminal receiver. Twelve slices sit on the chip,
and the front end deals codewords to them round-robin. The block is flat, in
ASAP7, with ``clk_dec`` at 1.0 GHz, two clocks divided from it inside the
block, about 50,000 cells and twelve ``fakeram_256x64`` macros.

What is seen at the ports is specified in the interface notes
(*SCPPM decoder slice: interface*). This document gives the code, the
decoder's arithmetic bit for bit, the memories, the schedule, the clocks, the
floorplan and the budgets. The reference model in ``model/`` follows it and
is the arbiter where a test needs a number.

The code
--------

A codeword carries 2,486 payload bits. We append a CRC-32 and two tail bits
and encode in three steps.

.. list-table::
   :header-rows: 1

   * - step
     - input
     - output
   * - outer code, 4-state rate 1/2
     - 2,520 bits ``u`` (payload, CRC, two zero tail bits)
     - 5,040 coded bits ``v``
   * - interleaver
     - ``v``
     - 5,040 bits ``x``
   * - accumulator and 8-PPM mapper
     - ``x``
     - 1,680 symbols, each a slot number 0 to 7

CRC-32
~~~~~~

Polynomial 0x04C11DB7, initial value 0, no reflection, no final XOR. The
payload goes in first, and the first bit is the highest power. The 32 CRC
bits follow the payload, most significant first (bits ``u[2486]`` to
``u[2517]``). The syndrome of a decided codeword is the same CRC taken over
decided bits 0 to 2,517; it is zero for a valid codeword. Tail bits
``u[2518]`` and ``u[2519]`` are 0 and are not part of the syndrome.

Outer code
~~~~~~~~~~

A feed-forward (5,7) code. At step ``t`` the state is
``s = 2*u[t-1] + u[t-2]`` (start in state 0, and the two tail bits end in
state 0). The coded bits are::

   c0 = u[t] ^ u[t-2]
   c1 = u[t] ^ u[t-1] ^ u[t-2]
   v[2t] = c0,  v[2t+1] = c1

Interleaver
~~~~~~~~~~~

The interleaver works on words of ten bits. Its word permutation of 504 is
the quadratic polynomial::

   pi(q) = (31*q + 84*q*q) mod 504

It is stepped by additions in hardware (``pi(q+1) = pi(q) + d(q)``,
``d(q+1) = d(q) + 168``, all mod 504, with ``pi(0) = 0`` and ``d(0) = 115``).
Inner bit ``i`` (0 to 5,039) takes outer coded bit ``v[P(i)]``::

   g = i div 90          inner sub-window (30 symbols, 90 bits)
   j = i mod 9           word of that sub-window
   l = (i mod 90) div 9  lane in that word
   P(i) = 10 * pi(9*g + j) + l

Neighbouring outer bits (lanes ``l`` and ``l+1`` of one word) thus come from
inner bits nine apart, three symbols, and neighbouring inner bits lie in
different words, which the permutation spreads at least 53 words apart
(within three words of ``q``). ``pi(q + 252) = pi(q) + 252`` (mod 504), which
the bank split below relies on.

Accumulator and mapper
~~~~~~~~~~~~~~~~~~~~~~

``a[i] = a[i-1] ^ x[i]`` with ``a[-1] = 0``. Symbol ``n`` is slot
``m = 4*a[3n] + 2*a[3n+1] + a[3n+2]``.

Channel
~~~~~~~

The detector counts photons in each of the eight slots of a symbol. A pulse
puts a fraction of its energy into the following slot, which for slot 7 is
slot 0 of the next symbol. The block sees counts saturated to 15 and maps
each through a 16-entry table to a 4-bit slot value ``lam`` (0 to 15, larger
meaning a pulse is more likely). The table and the spill coefficient ``c``
(0 to 7, in eighths of the main slot's value) are programmed by the front
end. The channel and noise used by the tests are the model's.

Decoder arithmetic
------------------

All numbers are integers. A-priori and extrinsic values are 6-bit two's
complement, saturated to -31..31; ``sat(x)`` below clamps to that range.
Log-likelihood ratios are ``metric(bit = 0) - metric(bit = 1)``.

State metrics are 12-bit two's complement and wrap around. Every maximum is
taken by the sign of the 12-bit difference, and every difference of two
metrics is read as a 12-bit signed number. The model checks that no
true difference reaches 2,048, so the wrap never changes a result, and the
model may use plain integers. Equal candidates give the same maximum, so the
order of comparisons is free.

Inner trellis (equalizer)
~~~~~~~~~~~~~~~~~~~~~~~~~

The state after a symbol is the accumulator bit ``a`` and the spill flag
``sp`` (the symbol was slot 7). Slot 7 ends with ``a = 1``, so the state
``(a, sp) = (0, 1)`` is never entered and is left out of the trellis. The
three live states are numbered::

   S0 = (0, 0)    S1 = (1, 0)    S2 = (1, 1)

From a state ``(a, sp)`` each slot ``m`` is a branch. With
``b0 = m[2]``, ``b1 = m[1]``, ``b2 = m[0]``::

   x0 = a ^ b0,  x1 = b0 ^ b1,  x2 = b1 ^ b2      inner bits 3n, 3n+1, 3n+2
   next state = (b2, m == 7)

The channel part of the branch metric uses the symbol's eight slot values
``lam[0..7]``::

   s[k] = (c * lam[k]) >> 3      k = 0..7;  s[8] = 0
   gc(m, sp) = lam[m] + s[m+1] + sp * s[0]

and the a-priori part adds each a-priori value ``La`` whose bit is 0::

   g(state, m) = gc(m, sp) + sum over k of (xk == 0 ? La[3n+k] : 0)

Between two states there are up to four parallel branches. Their maximum
``G(from, to) = max g`` over those branches does not depend on the state
metrics, so it is taken a stage ahead of the recursion. Each recursion step
then compares three candidates per state::

   A'(to) = max over from of  A(from) + G(from, to)       forward
   B(from) = max over to of   G(from, to) + B'(to)        backward

The extrinsic value of each of the three bits of symbol ``n`` is taken over
the 24 branches (three states, eight slots)::

   M0 = max over branches with xk = 0 of  A(from) + g + B'(to)
   M1 = max over branches with xk = 1 of  the same
   Le[3n+k] = sat(M0 - M1 - La[3n+k])

where ``A`` is the forward metric before the symbol and ``B'`` the backward
metric after it. In the first inner half-iteration of a codeword all
``La`` are 0.

Outer trellis
~~~~~~~~~~~~~

States as in the encoder, four of them, two branches each. With the a-priori
values ``L0 = La[2t]`` and ``L1 = La[2t+1]`` (the inner extrinsics of
``v[2t]`` and ``v[2t+1]``)::

   g(s, u) = (c0 == 0 ? L0 : 0) + (c1 == 0 ? L1 : 0)

Forward and backward recursions compare two candidates per state. The
outputs of step ``t``, over the eight branches, are::

   Le[2t]   = sat(M(c0 = 0) - M(c0 = 1) - L0)
   Le[2t+1] = sat(M(c1 = 0) - M(c1 = 1) - L1)
   decided u[t] = 1 if M(u = 1) > M(u = 0), else 0

Windows and boundaries
~~~~~~~~~~~~~~~~~~~~~~

Each SISO splits its trellis into ``WINDOWS`` windows of equal length that
run side by side: 840 symbols and 1,260 steps at ``WINDOWS`` = 2. A window
runs in sub-windows of 30 steps. Its forward recursion runs through the
whole window; the backward recursion of each sub-window starts at the
sub-window's end from a stored metric.

Initial metrics, with ``K = -256`` for a state that is ruled out:

.. list-table::
   :header-rows: 1

   * - point
     - first iteration
     - later iterations
   * - inner forward, step 0
     - S0 = 0, S1 = S2 = K
     - the same
   * - outer forward, step 0
     - state 0 = 0, others K
     - the same
   * - inner backward, last symbol
     - all 0 (the trellis ends free)
     - the same
   * - outer backward, last step
     - state 0 = 0, others K (the tail ends in 0)
     - the same
   * - forward, start of a later window
     - all 0
     - the previous window's last forward metrics from the previous half-iteration of that SISO
   * - backward, end of a sub-window
     - all 0
     - the backward metrics that the following sub-window reached at this point in the previous half-iteration of that SISO

A metric vector is stored as the differences of each state to the first
(state S0 or state 0), as 12-bit words, and reloaded with the first state at
0. Storing differences changes no output, since each recursion and output
uses only differences.

Iterations and early stop
~~~~~~~~~~~~~~~~~~~~~~~~~

One iteration is an inner half-iteration over the 1,680 symbols followed by
an outer half-iteration over the 2,520 steps. After each outer
half-iteration the syndrome of the decided bits is known. Decoding stops
when the syndrome is zero (CRC pass) or when the iteration count reaches the
codeword's iteration limit (1 to 8). The decided bits of the last outer
half-iteration and the CRC result go out.

Memories
--------

Twelve ``fakeram_256x64`` macros, single port, 64-bit words, no write mask.
Each sits behind the wrapper ``sram_256x64``. Every macro input comes from a
flop beside the macro, and each read word is captured in a flop beside it.

Channel buffers
~~~~~~~~~~~~~~~

Two buffers of four macros each, used as ping-pong buffers. Macros ``2w`` and
``2w+1`` of a buffer form the pair of window ``w``, so each window owns its
own macros while it decodes. A pair-local word address ``p`` (0 to 511)
selects macro ``2w + p[0]`` and macro word ``p[8:1]``.

.. list-table:: Pair map at WINDOWS = 2
   :header-rows: 1

   * - words ``p``
     - content
   * - 0 to 419
     - symbols 840w + 2p (bits 31:0) and 840w + 2p + 1 (bits 63:32); slot ``k`` in bits ``4k+3:4k``
   * - 420 to 439
     - decided bits of the window: bit ``r`` of the window in word ``420 + r div 64``, bit ``r mod 64``; bits 63:44 of word 439 are 0
   * - 441 to 467
     - inner backward metrics at the start of sub-window 1 to 27
   * - 469 to 509
     - outer backward metrics at the start of sub-window 1 to 41

Each window's decided bits start on a word boundary, because a word written
by two windows would lose one part. The metrics at the boundaries between
windows (forward and backward, both SISOs) are held in registers, so no
window reads or writes another window's pair. Symbol reads take one word
every second cycle in each window; metric and decision accesses use the
cycles between.

Interleaver
~~~~~~~~~~~

Ten 6-bit extrinsics to a word (bits 59:0, lane ``l`` in bits ``6l+5:6l``,
bits 63:60 zero), 504 words per direction. Each direction has two macros:
bank 0 holds words 0 to 251 and bank 1 words 252 to 503 (macro word =
address - 252 * bank).

.. list-table::
   :header-rows: 1

   * - direction
     - word ``a`` holds
     - writer
     - reader
   * - inner to outer
     - outer bits ``10a .. 10a+9``
     - inner window: 9 words per sub-window ``g`` at ``pi(9g + j)``, lane ``l`` = inner bit ``90g + j + 9l``
     - outer window: words in sequence
   * - outer to inner
     - outer bits ``10a .. 10a+9``
     - outer window: words in sequence, each collected over five steps
     - inner window: 9 words per sub-window ``g`` at ``pi(9g + j)``, lanes transposed back

Both directions use the same map, so the outer-to-inner path is the exact
inverse of the inner-to-outer path. The inner SISO collects a sub-window of
extrinsics (90 values) in a double-buffered array and writes it transposed;
it reads the next sub-window's nine a-priori words ahead of its forward pass
into a second array. The outer SISO reads and writes whole words in its own
order and needs no transposition.

At ``WINDOWS`` = 2 window 0 uses words 0 to 251 and window 1 words 252 to 503
in both directions, both in the outer order and, through
``pi(q + 252) = pi(q) + 252``, in the inner order. With the windows in step,
their accesses in one cycle always go to different banks. In a
half-iteration each macro is only read or only written.

Schedule and cycle budget
-------------------------

Both windows of a SISO run in step, one trellis step per ``clk_dec`` cycle.
The outer add-compare-select closes in one cycle and is not pipelined.

.. list-table:: Cycles at WINDOWS = 2
   :header-rows: 1

   * - item
     - inner
     - outer
   * - trellis steps per window
     - 840
     - 1,260
   * - last sub-window's backward pass
     - 30
     - 30
   * - a-priori prefetch, memory read and branch pipeline
     - 8 + 9
     - 8
   * - output stage
     - 3
     - 3
   * - last write-back and macro latency
     - 11
     - 11
   * - half-iteration
     - 901
     - 1,312

Eight iterations take 8 x 2,213 = 17,704 cycles, and the codeword start and
buffer hand-over about 20 more, so a codeword takes about 17,724 cycles
against the requirement of 18,000. The syndrome is built while the outer
SISO decides, so the stop decision costs no extra pass. Ingress fills a
buffer in 3,360 ``clk_dec`` cycles and egress drains one in about 320, both
far below one decode, so in a sustained stream decoding never waits.

At ``WINDOWS`` = 3 a window holds 560 symbols, which is not a whole number
of sub-windows, and three windows need three accesses to two interleaver
banks in some cycles; that value needs a shorter last sub-window and
staggered window starts, which the RTL does not implement. The RTL
implements ``WINDOWS`` = 2 and stops elaboration for another value.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk_dec``
     - port, chip PLL
     - 1.0 ns
     - SISOs, interleaver, channel memory, control, egress read side, dividers, macros
   * - ``clk_in``
     - divide by 2 of ``clk_dec``, edge-aligned
     - 2.0 ns
     - ingress port side and LLR table
   * - ``clk_out``
     - divide by 4 of ``clk_dec``, edge-aligned
     - 4.0 ns
     - egress port side
   * - ``clk_scan``
     - port, test pins
     - 10 ns
     - every flop in shift mode

The divider flops run on ``clk_dec``; each divided clock is defined as a
generated clock at the output of the clock mux that follows its divider. In
``shift`` mode (``scan_mode`` = 1) the mux in front of each tree selects
``clk_scan``. Clock gates (ICG wrapper, test enable from ``scan_en``) sit on
each SISO window, each channel buffer and each interleaver bank.

All paths among the three functional clocks are timed as synchronous. A
crossing between ``clk_dec`` and a divided clock has one ``clk_dec`` period
in each direction, less the skew between the trees. There is no false path
and no clock group among them, and no multicycle path.

Resets
~~~~~~

``rst`` is synchronous and active high, captured at the south pin and
distributed through registered pipelines. The sequence is given in the
interface notes. All three domains enter reset on one common rising edge,
the ``clk_dec`` side is released first and the port domains last, and every
domain sees its reset for at least four of its own edges.

Budgets
-------

.. list-table:: Timing budgets
   :header-rows: 1

   * - item
     - figure
   * - setup uncertainty
     - 3% of each period: 30, 60, 120 ps; 300 ps for ``clk_scan``
   * - hold uncertainty
     - 8 ps
   * - derates
     - 5% early and late on cells and nets, 10% on the macros (typical view only)
   * - skew
     - at most 80 ps within a domain and between ``clk_dec`` and a divided clock at registers that exchange data
   * - insertion delay
     - at most 350 ps (``clk_dec``), 420 ps (``clk_in``, ``clk_out``)

The west ports count from the clock pin, because the divided clock is made
inside the block and the chip cannot balance it to the front end. For
``in_credit`` that leaves 2.00 - 1.30 - 0.06 = 0.64 ns, less the derated
``clk_in`` insertion (up to 0.44 ns) and the flop's clock-to-output (about
75 ps): about 120 ps for the output buffer and wire, so its flop and buffer
sit at the pin. Input hold against the insertion needs delay cells on each
``in_*`` input.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - input delay (min, max)
     - output delay (min, max)
     - counted from
   * - ``in_data``, ``in_tag``, ``in_valid``; ``in_credit``
     - ``clk_in``
     - 0.10, 1.30 ns
     - 0, 1.30 ns
     - clock pin
   * - ``out_ready``; ``out_data``, ``out_last``, ``out_crc_pass``, ``out_valid``
     - ``clk_out``
     - 0, 1.80 ns
     - 0, 1.80 ns
     - clock pin
   * - ``rst``
     - ``clk_dec``
     - 0, 0.50 ns
     -
     - mean arrival
   * - ``clk_in_phase``, ``clk_out_phase``
     - ``clk_dec``
     -
     - 0, 0.50 ns
     - mean arrival
   * - ``scan_in``, ``scan_en``; ``scan_out`` (``shift``)
     - ``clk_scan``
     - 0, 3.0 ns
     - 0, 3.0 ns
     - mean arrival

Area and outline
----------------

Storage comes first in the estimate: about 1,700 flops beside the macros,
7,400 in the SISO LIFOs and 3,600 in the transposition arrays at
``WINDOWS`` = 2, all scan flops (0.36 um2 each). With the logic that gives
about 8,000 um2 of cells, and the twelve macros add 12 x 16.72 x 42.0 =
8,427 um2. At 54% utilization the core is about 30,400 um2, 220 x 138 um at
1.6:1. The first synthesis replaces these figures (see the run records).

Floorplan
---------

::

   north  [CH0.0|CH0.1] [CH0.2|CH0.3]  [IL io.0|IL io.1]
   west   ingress  inner SISO windows   outer SISO windows   egress  east
   south  [CH1.0|CH1.1] [CH1.2|CH1.3]  [IL oi.0|IL oi.1]
                        rst  clk_dec  clk_scan  scan_*

- Channel buffer 0 takes the west part of the north edge and buffer 1 the
  west part of the south edge. The inner-to-outer interleaver banks take the
  east part of the north edge, the outer-to-inner banks the east part of the
  south edge.
- Macros stay unrotated (R0 or MY), so their M4 pins exit horizontally. They
  are paired back to back, each pair's pin edges facing a channel that holds
  the request and capture flops.
- The inner SISO lies between the channel buffers, the outer SISO between the
  interleaver banks, with decode control between them. Ingress sits at the
  west edge beside its pins, egress at the east edge.
- Macros sit flush with the core edge (rows under 14 um beside a macro get no
  taps), with halos and soft blockages at the channel mouths.

Power
-----

M1 and M2 rails, straps on M5 to M7 and over the macros. Signals and clocks
use M1 to M7; M8 and M9 are left to the chip's grid. The static IR-drop
limit of 3% per rail, with 3 mW per macro, is shared between this block and
the chip's grid (the integration notes give the split and the feed points).

Scan
----

Full scan in 16 chains of equal length (within one flop), swapped and
stitched by location after the first global placement. A chain stays within
one clock tree where it can, and gets a lock-up latch where it crosses
trees. No chain ends on a flop that feeds a divider or a clock mux select.
The scan ports stand in the RTL, with ``scan_out`` tied low until stitching.
