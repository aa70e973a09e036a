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

The code's CRC is CRC-32/MPEG-2: polynomial 0x04C11DB7, register preset to
all ones, no reflection, no final XOR (check value 0x0376E6E7 for the ASCII
string ``123456789``). The payload goes in first, and the first bit is the
highest power. The 32 CRC bits follow the payload, most significant first
(bits ``u[2486]`` to ``u[2517]``). The syndrome of a decided codeword is the
same CRC taken over decided bits 0 to 2,517; it is zero for a valid
codeword. Tail bits ``u[2518]`` and ``u[2519]`` are 0 and are not part of the
syndrome.

The preset keeps the all-zero word out of the code. When every slot value
of every symbol is equal (a lost link counts 0 in every slot, a saturated
detector 15) every branch ties, ties decide 0, and with a zero preset that
word would pass the CRC. With the preset its syndrome is 0xE5E59769, so
such input fails at the iteration limit and ``out_crc_pass`` stays 0.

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

The inner bits are taken in sub-windows of 90 bits (30 symbols). Sub-window
``g`` fills the nine words ``pi(9g + j)``, ``j`` = 0 to 8, and lane ``l`` of
word ``j`` holds inner bit ``90g + j + 9*sigma_j(l)``. Inner bit ``i`` (0 to
5,039) thus takes outer coded bit ``v[P(i)]``::

   g = i div 90          inner sub-window
   j = i mod 9           word of that sub-window
   r = (i mod 90) div 9  row, r = sigma_j(l)
   P(i) = 10 * pi(9*g + j) + l

Each ``sigma_j`` is a fixed permutation of the ten lanes, the same in every
sub-window:

.. table:: Lane map, sigma_j(l)

   =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===
   j      l = 0  1    2    3    4    5    6    7    8    9
   =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===
   0      7      2    5    1    9    0    4    8    6    3
   1      3      6    9    2    8    1    4    0    5    7
   2      1      4    7    8    9    2    3    6    5    0
   3      1      4    3    6    7    5    0    2    8    9
   4      2      5    0    7    8    1    6    9    3    4
   5      9      1    2    6    3    0    7    4    8    5
   6      0      2    5    4    3    9    8    6    1    7
   7      6      3    0    8    2    5    9    4    1    7
   8      5      4    1    2    3    9    0    7    8    6
   =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===

Neighbouring outer bits of one word thus come from inner bits at least nine
apart, in different symbols, and neighbouring inner bits lie in different
words, which the permutation spreads at least 53 words apart (within three
words of ``q``). ``pi(q + 252) = pi(q) + 252`` (mod 504), which the bank
split below relies on.

The lane map is there for the distance of the code. With the same lanes in
every word (``sigma_j(l) = l``), two words of one sub-window that carry the
same lane pattern put their ten inner bit changes in pairs at most eight bits
apart, and through the accumulator they change only five symbols. Input
errors at ``u[1006]`` and ``u[1801]``, for example, fall in words 201 and
360 and change only symbols 966, 969, 975, 978 and 981. A rotation of the
lanes by ``j`` cannot avoid this, so every word has its own permutation. We
chose the table by a local search over all pairs of input errors. The lowest
PPM symbol distance of two input errors rose from 5 (2,520 pairs) to 12
(504 pairs). A single input error now changes at least 9 symbols (at one
position, 7 before), and three or four errors within 60 steps change at least
15 and 16 symbols (14 and 19 before). The model self-check
``weight_two_distance`` computes the distance of every pair and fails below
12.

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
run side by side: 840 symbols and 1,260 steps at ``WINDOWS`` = 2, and 560
symbols and 840 steps at 3. A window runs in sub-windows of 30 steps,
counted from its own start, so at 3 windows the last inner sub-window of
each window holds 20 symbols. Its forward recursion runs through the whole
window; the backward recursion of each sub-window starts at the
sub-window's end from a stored metric.

``WINDOWS`` is 1, 2 or 3. At 1 the one window holds all 1,680 symbols (56
sub-windows) and 2,520 steps (84). At 3 a window holds 560 symbols and 840
steps; the sub-windows count from the window's start, so the last inner
sub-window of each window has 20 symbols (560 = 18 x 30 + 20) and the outer
windows hold 28 whole sub-windows. The model and the RTL decode at every
value (see the schedule).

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

From release 1.1, bit 3 of the limit beat sets fixed iterations. A codeword
that takes the setting with the bit at 1 decodes exactly its limit of
iterations: the syndrome no longer ends it early, and the CRC result is that
of the last iteration's decided bits. The bit is part of the setting, so it
is copied into the channel buffer with the limit when the codeword's 1,680th
symbol is taken, and into the decoder with the limit when the codeword's
decoding starts. Reset clears it. Release 1.0 ignores the bit, so a stream
that leaves it at 0 decodes exactly as in release 1.0. The change was made
as an ECO on the release 1.0 layout (*SCPPM decoder slice: ECOs and
metal-only fixes*, Release 1.1: the fixed-iteration ECO).

Memories
--------

Twelve ``fakeram_256x64`` macros, single port, 64-bit words, no write mask.
Each sits behind the wrapper ``sram_256x64``. Every macro input comes from a
flop beside the macro, and each read word is captured in a flop beside it.

Macro accesses
~~~~~~~~~~~~~~

A macro is enabled only for an access that a unit takes: a fill write or
an egress read of a channel buffer, or an access in the tables of the window
ports and interleaver accesses below. No window port reads a decision word
(pair words 420 to 439), which the outer SISO writes and only egress reads.
A window port is enabled only while a buffer decodes, because every access
in those tables falls inside a half-iteration.
The capture flop of the wrapper loads only in the cycle after a read, so the
read word holds until the next read. An extra access or a capture after a
write costs power and changes no port, so no test at the ports can find one.
The wrapper asserts the capture rule.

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

At ``WINDOWS`` = 1 the one window needs 1,018 words (840 symbol words, 40
decision words, 55 inner and 83 outer metric words), more than a pair
holds, so it owns all four macros of the buffer. Its word address ``p`` has
ten bits (0 to 1,023): ``p[9]`` picks the pair, ``p[0]`` the macro of the
pair and ``p[8:1]`` the macro word. The map keeps the order of the one
above:

.. list-table:: Word map at WINDOWS = 1
   :header-rows: 1

   * - words ``p``
     - content
   * - 0 to 839
     - symbols 2p (bits 31:0) and 2p + 1 (bits 63:32)
   * - 840 to 879
     - decided bits: bit ``r`` in word ``840 + r div 64``, bit ``r mod 64``; bits 63:24 of word 879 are 0
   * - 881 to 935
     - inner backward metrics at the start of sub-window 1 to 55
   * - 937 to 1,019
     - outer backward metrics at the start of sub-window 1 to 83

At ``WINDOWS`` = 3 a window needs 341 words (280 symbol words, 14 decision
words, 19 inner and 28 outer metric words), so the three windows share the
four macros of a buffer. A window port then carries a ten-bit word address
``A``, which selects macro ``A mod 4`` and macro word ``A div 4``.

.. list-table:: Buffer map at WINDOWS = 3
   :header-rows: 1

   * - words ``A``
     - content
   * - 280w to 280w + 279
     - symbols 560w + 2p and 560w + 2p + 1 of window ``w`` (``p = A - 280w``), placed in macro (A + w) mod 4
   * - 840 + 42w to 853 + 42w
     - decided bits of window ``w``; bits 63:8 of the last word are 0
   * - 855 + 42w to 881 + 42w
     - outer backward metrics of window ``w`` at the start of sub-window 1 to 27
   * - 967 + 19w to 984 + 19w
     - inner backward metrics of window ``w`` at the start of sub-window 1 to 18

Words 854 + 42w, 966 + 19w and 1,023 are not used. In the inner SISO
windows 1 and 2 run 30 cycles (15 symbol words) behind window 0. In a cycle
with symbol reads, where windows 1 and 2 read word ``p``, the three
windows therefore reach macros p + 3, p + 1 and p + 2 (mod 4), and their
metric words, 19 apart, also fall in three different macros. The outer windows run 0, 4 and 13 cycles apart, which
puts their metric and decision accesses in different cycles.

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
     - inner window: 9 words per sub-window ``g`` at ``pi(9g + j)``, lane ``l`` = inner bit ``90g + j + 9*sigma_j(l)``
     - outer window: words in sequence
   * - outer to inner
     - outer bits ``10a .. 10a+9``
     - outer window: words in sequence, each collected over five steps
     - inner window: 9 words per sub-window ``g`` at ``pi(9g + j)``, lanes transposed back

Both directions use the same map, so the outer-to-inner path is the exact
inverse of the inner-to-outer path. The inner SISO collects a sub-window of
extrinsics (90 values) in a double-buffered array and writes it transposed
through the lane map. It reads the next sub-window's nine a-priori words
ahead of its forward pass into a second array and transposes them back
through the same map. The outer SISO reads and writes whole words in its own
order and needs no transposition.

At ``WINDOWS`` = 2 the outer SISO's window 0 uses words 0 to 251 (bank 0)
and window 1 words 252 to 503 (bank 1). The inner SISO's window 0 uses the
addresses ``pi(q)`` for ``q`` = 0 to 251, which fall in both banks, while
window 1 uses ``pi(q + 252) = pi(q) + 252`` at the same time, which always
lies in the other bank. With the windows in step, their accesses in one cycle
therefore go to different banks in both SISOs. In a half-iteration each macro
is only read or only written.

At ``WINDOWS`` = 1 the one window walks all 504 words of each direction
(the outer SISO in sequence, the inner through ``pi(q)`` for ``q`` = 0 to
503) and takes at most one access a cycle in each direction, so no bank
gets two.

At ``WINDOWS`` = 3 the outer windows use words 168w to 168w + 167 and run
0, 4 and 13 cycles apart, so their reads and writes, one every fifth cycle,
fall in different cycles. A window takes its word over five steps, while a
read by another window can replace the bank's capture flop, so each window
keeps its own copy of the word it read.

The inner windows 1 and 2 start 20 and 10 symbols into interleaver
sub-windows 18 and 37. Each inner window therefore reads and writes the
interleaver by interleaver sub-window (group), not by its own sub-windows:
window 0 takes groups 0 to 18, window 1 groups 18 to 37 and window 2 groups
37 to 55. Window ``w`` reads and writes back its groups 10w cycles (modulo
30) after window 0, so the nine requests of each window take their own
third of every 30 cycles and no bank sees two requests in one cycle.
Windows 1 and 2 fill two groups at once while a third is written back, so
the collecting array of every inner window holds three groups.

Groups 18 and 37 hold extrinsics of two windows, and the macros have no
write mask. Each of their words is therefore written once, by the earlier
window, which completes the group last. The later window keeps its part of
the group (nine words, 540 bits) from its first write-back, which goes to
no macro, and the earlier window takes those lanes from it.

Schedule and cycle budget
-------------------------

Both windows of a SISO run in step, one trellis step per ``clk_dec`` cycle.
The outer add-compare-select closes in one cycle and is not pipelined.

.. list-table:: Cycles at WINDOWS = 2
   :header-rows: 1

   * - item
     - inner
     - outer
   * - a-priori prefetch, memory read and branch pipeline
     - 16
     - 5
   * - trellis steps per window
     - 840
     - 1,260
   * - gap before the last sub-window's backward pass
     - 1
     - 1
   * - last sub-window's backward pass
     - 30
     - 30
   * - output stage
     - 3
     - 3
   * - last write-back
     - 10
     - 2
   * - half-iteration
     - 900
     - 1,301

The next half-iteration starts in the cycle after the last request of the
previous one. Its first request reaches the macro one cycle after the last
write, so the macro latency of the write-back is hidden. Eight iterations
take 8 x 2,201 = 17,608 cycles, and the codeword start and buffer hand-over
3 more, so decode starts are 17,611 cycles apart against the requirement of
18,000. The syndrome is built while the outer SISO decides, so the stop
decision costs no extra pass. Ingress fills a buffer in 3,360 ``clk_dec``
cycles and egress drains one in about 320, both far below one decode, so in
a sustained stream decoding never waits.

At ``WINDOWS`` = 1 the same schedule runs over the whole trellis: 1,680
inner and 2,520 outer steps make half-iterations of 1,740 and 2,561 cycles
(the other rows as above), so eight iterations take 8 x 4,301 = 34,408
cycles and decode starts are 34,411 apart, about twice the requirement of
18,000 (the bench's workload case measured 34,412 between ``out_last``
beats against 17,612 at 2). Its last outer sub-window completes two decision
words (38 and 39); the second is written in the cycle after the first, still
before the buffer is handed to egress, so the half-iteration keeps its
length.

At ``WINDOWS`` = 3 the windows no longer run in step. In the inner SISO
windows 1 and 2 start 30 cycles after window 0, and the half-iteration
ends with the last write-back of window 1, 700 cycles after its start. In
the outer SISO windows 1 and 2 run 4 and 13 cycles behind window 0, and the
half-iteration takes 894 cycles. Eight iterations take 8 x 1,594 = 12,752
cycles, and decode starts are 12,755 cycles apart. The RTL takes
``WINDOWS`` = 1, 2 and 3. The layout is made at 2.

Decoder pipelines
-----------------

This section records the choices the RTL makes where the sections above
leave them open. Cycles count from the first cycle of a half-iteration, and
``k`` is the sub-window within the window.

Inner window
~~~~~~~~~~~~

Symbol ``n`` of a window takes its forward step in cycle 16 + ``n``. Its
slot values and a-priori values enter an input register in cycle 11 +
``n`` and pass a five-stage branch pipeline: spill products ``s``, the
channel parts and a-priori sums, the 24 branch metrics, the edge maxima
``G``, and the differences of ``G`` that the comparisons use. Each state
compares three candidates by the signs of 12-bit sums whose ``G`` part is
already a difference.

The backward pass recomputes the branch metrics from the LIFO in the same
way and takes the backward step of symbol ``30k + 29 - j`` in cycle 47 +
``30k`` + ``j``. The output stage takes three cycles after it. A last
sub-window of 20 symbols (``WINDOWS`` = 3) keeps this timing, but its
backward recursion is loaded from the boundary metric 10 cycles later, in
cycle 597, and its first 10 outputs are dropped. The
following identities cut the work, and change no result:

- Every branch from S2 has the metric of the same slot from S1 plus
  ``s[0]``. The backward step of S2 reuses the choice of S1, and the forward
  step compares the S1 and S2 candidates once for all three target states.
- For each of the three bits, each bit value and each state ``f`` with
  ``f`` = S0 or S1, the best branch metric per target state is taken in the
  pipeline. The backward metrics then give the
  best total per ``f``, and ``max(A(S1), A(S2) + s[0])`` stands in for both
  states with ``a`` = 1. ``M`` is then a comparison of two candidates.

The backward pass of sub-window ``k`` starts in cycle 46 + ``30k``. Except
in the last sub-window it starts from the stored metric word read in cycle
42 + ``30k`` (from zero in the first iteration), which a hold register takes
in cycle 45 + ``30k`` as it returns. The register loads in no other cycle.
A load in another cycle changes no result, because only the backward start
reads the register, but it costs power, since the window's read data
changes with every symbol word. The inner SISO asserts that each load is
followed by a backward start.

Outer window
~~~~~~~~~~~~

Step ``t`` takes its forward step in cycle 5 + ``t``, after two input
registers that take the a-priori pair from the word read five steps at a
time. The backward step of step ``30k + 29 - j`` comes in cycle 36 + ``30k``
+ ``j``. The output stage forms the eight branch totals, then the maxima of
four for ``c0``, ``c1`` and ``u``, then the extrinsic values and the
decision.

LIFO
~~~~

Each window has one 30-entry LIFO. An entry holds the branch inputs of a
step (inner: slot values and three a-priori values, 50 bits; outer: two
a-priori values, 12 bits) and its forward metrics as differences to the
first state (24 and 36 bits). In every cycle the backward pass reads one
entry and the forward pass rewrites the same entry with the next
sub-window's step. The address therefore runs up and down on alternate
sub-windows. The two parts of an entry are written 5 (inner) and 1 (outer)
cycles apart, each part at its own copy of the address.

Stored metrics
~~~~~~~~~~~~~~

A stored metric vector holds the differences to the first state in bits
11:0 (second state), 23:12 (third) and 35:24 (fourth, outer only). The
other bits are 0.

.. list-table:: Window-boundary registers in decode control
   :header-rows: 1

   * - metrics
     - written
     - used
   * - inner forward
     - window 0 after its last symbol (cycle 856)
     - window 1 at the start of the next inner half-iteration
   * - inner backward
     - window 1 at the start of its sub-window 0 (cycle 78)
     - window 0's last sub-window (cycle 856) of the next inner half-iteration
   * - outer forward
     - window 0 after its last step (cycle 1,265)
     - window 1 at the start of the next outer half-iteration
   * - outer backward
     - window 1 at the start of its sub-window 0 (cycle 67)
     - window 0's last sub-window (cycle 1,265) of the next outer half-iteration

Window 1 passes its backward metrics before window 0 needs the previous
half-iteration's value. Each backward boundary therefore has a second
register, loaded at the start of the SISO's half-iteration. All four read as zero in
the first iteration. At ``WINDOWS`` = 1 there is no seam: the one window
starts from the trellis start and its last sub-window from the trellis end,
and these registers go unused. At ``WINDOWS`` = 3 a second set of these registers
holds the seam between windows 1 and 2, written by window 1 (forward) and
window 2 (backward) at their own cycles.

Window ports and interleaver accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both windows use the same pair-local address in the same cycle. Window 1
uses interleaver word ``a`` + 252 (mod 504) where window 0 uses ``a``.

.. list-table:: Accesses of one window
   :header-rows: 1

   * - SISO
     - access
     - cycles
     - word
   * - inner
     - symbol read
     - 7 + 2 ``p``, ``p`` = 0 to 419
     - pair word ``p``
   * - inner
     - backward metric read, not in the first iteration
     - 42 + 30 ``k``, ``k`` = 0 to 26
     - pair word 441 + ``k``
   * - inner
     - backward metric write
     - 78 + 30 ``k``, ``k`` = 1 to 27
     - pair word 440 + ``k``
   * - inner
     - a-priori read, not in the first iteration
     - 30 ``k`` + ``j``, ``j`` = 0 to 8
     - outer-to-inner word pi(9 ``k`` + ``j``)
   * - inner
     - extrinsic write
     - 81 + 30 ``k`` + ``j``, ``j`` = 0 to 8
     - inner-to-outer word pi(9 ``k`` + ``j``)
   * - outer
     - a-priori read
     - 5 ``a``, ``a`` = 0 to 251
     - inner-to-outer word ``a``
   * - outer
     - backward metric read, not in the first iteration
     - 32 + 30 ``k``, ``k`` = 0 to 40
     - pair word 469 + ``k``
   * - outer
     - backward metric write
     - 67 + 30 ``k``, ``k`` = 1 to 41
     - pair word 468 + ``k``
   * - outer
     - extrinsic write
     - 45 + 30 ``k`` + 5 ``i``, ``i`` = 0 to 5
     - outer-to-inner word 6 ``k`` + 5 - ``i``
   * - outer
     - decision write, after a sub-window that completes a word
     - 70 + 30 ``k``
     - pair word 420 + ``m``

Symbol reads take the odd cycles and metric accesses the even ones. A
metric word returns one cycle after a symbol word, which is why the second
symbol of each word is held in a register.

At ``WINDOWS`` = 1 the same cycles hold over the longer window, with the
words of its map: symbol reads for ``p`` = 0 to 839, inner metric reads of
word 881 + ``k`` (``k`` = 0 to 54) and writes of word 880 + ``k`` (``k`` = 1
to 55), inner a-priori reads and extrinsic writes for ``k`` = 0 to 55,
outer a-priori reads for ``a`` = 0 to 503, outer metric reads of word 937 +
``k`` (``k`` = 0 to 82) and writes of word 936 + ``k`` (``k`` = 1 to 83),
outer extrinsic writes for ``k`` = 0 to 83 and decision writes of word 840
+ ``m``. The last sub-window completes words 38 and 39, written in cycles
2,560 and 2,561.
The inner reader and writer each use two 90-value arrays per window. One
array cannot serve the reader, because the next sub-window's nine words
would have to arrive within five cycles at one word per cycle.

At ``WINDOWS`` = 3 the table gives the cycles of window 0. Inner windows 1
and 2 take the same symbol and metric accesses 30 cycles later. Window
``w`` reads its ``k``-th group (from group 0, 18 or 37) in cycles 30 ``k``
+ 10 ``w`` + ``j`` and writes it back in cycles 81 + 30 ``k`` + 10 ``w`` +
``j``, and 30 more for windows 1 and 2, whose first group goes to no macro.
Outer window ``w`` takes every access of the table 0, 4 or 13 cycles later,
with channel words 42 ``w`` and interleaver words 168 ``w`` higher. The
channel word addresses are those of the buffer map at 3.

Decisions and syndrome
~~~~~~~~~~~~~~~~~~~~~~

Decisions leave the output stage in falling step order within a sub-window.
A 128-bit register per window holds the word being completed and the next
one. Word ``m`` is written after sub-window ``k`` once 30 (``k`` + 1) >= 64
(``m`` + 1), and the last word after sub-window 41.

Decided bit ``t`` adds x^(2549 - ``t``) mod P to the syndrome. Each window
keeps the weight of the current bit and multiplies it by x per step, and
keeps the weight at which the next sub-window starts, divided by x per step.
The windows start at x^2520 and x^1260, window 1 skips bits 2,518 and 2,519,
and the two parts are added after the last step. The preset adds
0xFFFFFFFF x^2518 mod P = 0xE5E59769 to the sum, so window 0 clears its part
to that value and the other windows clear theirs to 0. At ``WINDOWS`` = 3 the
three windows start at x^2520, x^1680 and x^840, and window 2 skips the two
tail bits. Each window then has 14 words, and its last sub-window (27)
completes words 12 and 13, which are written in consecutive cycles.

Clock gates
~~~~~~~~~~~

A window's gate is enabled from the start pulse to the end of its SISO's
half-iteration. A bank's gate is enabled in the cycle of each request and
the three cycles after it, for the request, macro and capture edges. A
buffer's gate is enabled while the buffer is not free and three cycles
after.

Every gate is also open through reset: a window's while ``rst`` is high, a
bank's and a buffer's through reset and three cycles after. Reset does not
set the registers behind the gates (the wrappers' request and capture
registers among them), so an edge during reset flushes them. A bank gate
that stayed shut through reset would let the first decode's first bank edge
reach the macro with the power-up request, and load the capture register
without a read.

From release 1.2 every macro also has a gate of its own, behind its buffer's
or bank's gate, enabled by the registered request that drives ``ce_in``. The
macro then sees an edge exactly in the cycles in which it takes a request,
and a macro without an edge keeps its words and its read data as one clocked
with ``ce_in`` low. In shift the test enable opens it, as the other gates.
Two assertions check it: the macro is never clocked without a request, and
every registered request gets its macro edge.

In functional use (``scan_mode`` and ``scan_en`` low) a gated clock pulses
only in cycles whose enable is high, so an idle window, buffer or bank gets
no edge. A gate held open changes only power, so the wrapper ``clock_gate``
asserts that ``enable`` or ``test_enable`` is high just before every rising
edge of its gated clock.

Iteration count in the last beat
--------------------------------

Bits 27:24 of beat 78 of every codeword carry the number of iterations that
the codeword took, 1 to 8 in binary, and bits 31:28 stay 0 (*SCPPM decoder
slice: interface*, Egress). The frame processor tracks link margin from it.
Every other beat, ``out_last``, ``out_crc_pass``, the handshakes, the latency
and the cycle counts are those of a slice without the count.

The count is decode control's ``iteration`` register at ``dec_done``. With
fixed iterations decoding stops at the limit, so the count is the limit. With
early stop it is the iteration after which the syndrome was zero, or the
limit when it never was.

.. list-table::
   :header-rows: 1

   * - unit
     - register or signal
     - function
   * - decode control
     - ``dec_iterations``
     - the ``iteration`` register, set to 1 at decode start and counted up
       after every outer half-iteration that does not stop, so it holds the
       count from the last half-iteration until the next decode start
   * - channel memory
     - ``buffer_limit[0]``, ``buffer_limit[1]``
     - the buffer's limit field: the limit from the fill when the buffer's
       1,680th symbol is taken, then ``dec_iterations`` at that buffer's
       ``dec_done``
   * - channel memory
     - ``drain_iterations``
     - the limit field of the buffer that ``drain_next`` names
   * - egress
     - ``codeword_iterations``, 4 registers without reset
     - take ``drain_iterations`` at drain start, beside the CRC flag
   * - egress
     - FIFO write data, bits 27:24
     - ``pack_bits[27:24] | codeword_iterations`` when the last-beat flag is
       set

The OR in front of the FIFO leaves bits 27:24 of every other beat as they
were, because the last-beat flag is 0 there, and gives the count in beat 78,
because the packer holds only 24 bits in that beat and ``pack_bits[27:24]``
is 0.

Two details follow the netlist of release 1.5's metal-only fix, so that the
RTL says what that netlist built. The count is written into the limit field
past the channel memory's reset guard, which differs from a write inside it
only while reset and ``dec_done`` coincide. The count registers have no
reset, as the spare flops had none, and every drain loads them before its
beat 78.

Why the count is taken at drain start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The count must reach beat 78 of its own codeword under every order of
events, and beat 78 is written after the buffer's last word has arrived.

- ``drain_done`` is registered in the cycle after the last word arrives. At
  ``WINDOWS`` = 2 beats 77 and 78 are both written after that word, one a
  ``clk_out`` slot, so beat 78 is always written after the channel memory
  has freed the buffer and turned ``drain_next``. A count kept per buffer and
  selected by the drain pointer, as ``drain_crc_pass`` is, gives every
  codeword the other buffer's count, and the first codeword after reset a
  field that was never written.
- The inverted pointer fails under back-pressure. With codeword A held at
  beat 78 by ``out_ready``, buffer 0 refills with codeword C in 3,360
  cycles, and C can stop after one iteration 2,535 cycles later and write 1
  over A's 8.

Egress therefore takes the count into 4 registers of its own at drain
start, as it takes the CRC flag. Until then the buffer's limit field keeps
it. The field is written when the buffer's last symbol is taken and read
when its decode starts. Nothing reads it after that until drain start, and
the next fill of that buffer can begin only once the buffer is free, after
``drain_done`` and so after drain start. The field can therefore take the
count at ``dec_done``. Drain start comes at the earliest in the cycle after
``dec_done``, when the buffer's state has become ``DRAINING`` at the same
edge as the field took the count. Per-buffer count fields and the egress
registers would take 12 registers, and this scheme takes 4.

Checks
~~~~~~

The bench compares every beat with the model's, so bits 27:24 of every beat
78 are checked in every run, and it requires bits 31:28 at 0 and bits 27:24
within 1 to 8 in every expected last beat. The RTL holds the order in three
per-cycle assertions that act in every run, since the simulator takes no
unbounded sequence: ``count_kept_at_fill`` and ``count_kept_while_draining``
in the channel memory, and ``done_while_draining`` in egress.

The whole rule is that no fill writes a buffer's limit field between that
buffer's ``dec_done`` and its drain start, and that egress takes there the
count that this ``dec_done`` wrote. A checker with one flag and one copy of
the count per buffer (``tests/order_check.sv``) holds it when it is bound
into the design beside the bench. It also fails the ``backpressure`` run if
no decode ends in a buffer while egress has not yet written beat 78 of that
buffer's previous codeword, since a count read late from the field would go
unseen without that order. The sign-off command refuses a bind in its bench,
so ``make sim-checkers`` binds the checker into every run of the grade's
bench (each run must take at least one count), ``make windows-checkers``
into the ``WINDOWS`` runs with the order case at 1, 2 and 3, and ``make
checker-faults`` into broken copies, one of which has ``dec_done`` write the
other buffer's field and must fail the order rule. No run of these targets
on the trunk is recorded yet. On release 1.5's patched
copy the checker passed every run of both grades and failed 10 of the 12
runs of that broken copy. In ``workload`` and ``limit1`` every count equals
the value that the field already holds, so the wrong write changes nothing
there.

The cases cover early stop after the first iteration, limit 1, limit 8 with
fixed iterations, a codeword that never meets the syndrome, reset in
mid-traffic, and back-pressure long enough that a third codeword fills the
first buffer and ends its decode before the first codeword's beat 78 leaves
(the ``order`` case, which the ``backpressure`` run plays first). That run
lets the first codeword out one beat at a time until a beat of the third
codeword gets its credit, which shows at the ports that the first buffer is
free while its beat 78 still waits in egress. This takes 71 beats at one and
two windows and 72 at three.

Release 1.5 built this change in metal only, from spares of release 1.4's
routed layouts of both grades, and kept the RTL change in a patch. Release
1.6 has it in the trunk's RTL and lays out both grades anew. The netlist of
the metal-only fix is described in *SCPPM decoder slice: release history*,
Release 1.5.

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

Beat FIFO
~~~~~~~~~

Ingress writes the beat FIFO on ``clk_in`` and reads it on ``clk_dec``. A
read slot is a ``clk_dec`` cycle that begins with a rising edge of
``clk_in``. The read pointer moves by one at the end of a read slot in which
a beat leaves, and holds in every other cycle, so it changes only at falling
edges of ``clk_in``. The credit logic samples the pointer at rising edges of
``clk_in`` and never sees it change at its own edge. A pointer that moves at
other edges can keep every port correct in a zero-delay simulation and still
return a wrong credit on silicon, so ingress asserts the rule on ``clk_dec``.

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
   * - every other port (``shift``)
     - ``clk_scan``
     - 0, 3.0 ns
     - 0, 3.0 ns
     - mean arrival
   * - ``scan_in``; ``scan_out`` (``func``)
     - ``clk_dec``
     - 0, 0.50 ns
     - 0, 0.50 ns
     - mean arrival

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
5 fF, which stand for the chip's boundary buffer and a short wire to it. The
scan ports have no function in ``func`` and the functional ports none in
``shift``; they are given the budgets above so that every path stays timed
without an exception.

Area and outline
----------------

The outline is sized from the first synthesis, as the floorplan stage
computes it from the netlist before any repair or scan swap:

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - cells of the synthesized netlist (84,459 at ``WINDOWS`` = 2)
     - 12,640.1 um2
   * - twelve macros, 12 x 16.72 x 42.0 um
     - 8,426.9 um2
   * - core area at 54% starting utilization, (12,640.1 + 8,426.9) / 0.54
     - 39,013 um2
   * - core height, sqrt(39,013 / 1.6) rounded to a step of 2.16 um (eight rows, 45 M4 tracks)
     - 155.520 um
   * - core width, 39,013 / 155.520 rounded to a step of 0.432 um (eight sites)
     - 250.992 um
   * - core, 250.992 x 155.520 um
     - 39,034 um2, 53.97% utilized, 1.614:1
   * - die, with 2.16 um from core to die on every side, 255.312 x 159.840 um
     - 40,809 um2

The estimate made before synthesis (about 8,000 um2 of cells and a core of
about 30,400 um2) counted 12,700 flops, where synthesis found 22,788, two
thirds of them in the inner SISO windows, with their logic. From RTL freeze on the die area
of 40,809 um2 is held as a goal of at most 40,810 um2.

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
use M1 to M7; M8 and M9 are left to the chip's grid.

The static IR-drop limit is 3% of 0.7 V per rail, with 3 mW per macro and
the workload's activity for the cells. The drops of the block's grid and of
the chip's grid add, so the limit is split:

.. list-table::
   :header-rows: 1

   * - part
     - share per rail
     - what it covers
   * - block
     - 1.0% (7 mV)
     - M1 to M7, from the M7 strap pins to every cell and macro pin
   * - chip
     - 2.0% (14 mV)
     - bumps, M9 and M8 straps, and the vias down to the block's M7 straps

The block is analysed with its M7 strap pins as ideal sources, as the chip's
M8 straps will cross every one of them. We give the chip the larger share
because its grid carries twelve slices and their neighbours from bumps
tens of microns apart on thin top metal, while the block's grid feeds each
cell from straps 10.8 um apart.

Scan
----

Full scan in 16 chains of equal length (within one flop), swapped and
stitched by location after the first global placement. A chain stays within
one clock tree where it can, and gets a lock-up latch where it crosses
trees. No chain ends on a flop that feeds a divider or a clock mux select.
The scan ports stand in the RTL, with ``scan_out`` tied low until stitching.

Speed grade at 1.25 GHz
-----------------------

The block comes in two grades of the same RTL, function and cycle counts, in
the same outline, pins, macro placement, grid and chain plan, so that the
chip can take either into one slot. The 1.0 GHz grade is described above.
The 1.25 GHz grade differs only in its clocks, one port budget, its power
figure and the placement of three port registers. Each grade has its own
sign-off configuration, design description, constraints, layout settings and
build folder, because the testbench and the power check run ``clk_dec`` at
the period that the description gives.

.. list-table:: Clocks of the 1.25 GHz grade
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk_dec``
     - 0.8 ns
     - 24 ps
     - 8 ps
   * - ``clk_in``
     - 1.6 ns
     - 48 ps
     - 8 ps
   * - ``clk_out``
     - 3.2 ns
     - 96 ps
     - 8 ps
   * - ``clk_scan``
     - 10 ns
     - 300 ps
     - 8 ps

- Every port keeps the 1.0 GHz delays, since the chip's wires are no
  faster: west inputs 0.10 to 1.30 ns, east inputs and outputs 1.80 ns,
  ``rst`` 0.50 ns, and the phase outputs and scan ports in ``func`` 0.50 ns
  from the mean ``clk_dec`` arrival.
- ``in_credit`` has an output budget of 1.04 ns (65% of ``clk_in``), because
  the chip retimes the credit return with a register of its own. That leaves
  1.60 - 1.04 - 0.048 = 0.51 ns for the ``clk_in`` insertion, clock to
  output and the pin wire. Its register and buffer are placed at the pin.
- ``clk_in_phase`` and ``clk_out_phase`` leave 0.276 ns after their budget,
  which the wire from the clock and reset unit to the east pin would not
  fit. Both phase registers are placed beside their pins, with the long wire
  on their input, which has a whole ``clk_dec`` cycle from the dividers.
- Tree targets stay absolute: skew at most 80 ps within a domain and across
  exchanging registers, insertion at most 350 ps for ``clk_dec`` and 420 ps
  for the divided clocks, with the macros counted as ``clk_dec`` sinks.
- The SLVT share may rise to 28% of cells. Hold is repaired at FF after any
  swap.
- Power and IR drop are judged at the grade's clock with 3.75 mW per macro.
  The IR split of the Power section holds in both grades.
- The setup goal is +20 ps at SS in both modes, as in the 1.0 GHz grade,
  with at most 4,000 hold buffers.

Spare cells and metal-only fixes
--------------------------------

The bases of both grades are built to take a functional fix in metal only.
Such a fix can add no cell and resize none, so its gates, its registers and
the buffers that its timing needs come from spare cells placed in the base.
We size the spares for a fix of about 40 gates and 8 registers anywhere in
the standard-cell area, with the hold buffers that it needs. The spare
tables of this section are generated by ``scripts/spare_figures.py`` from the
kit's SS LVT Liberty files, the platform's RC settings and the placed DEF of
each base, and are regenerated with::

   python3 scripts/spare_figures.py

Spare islands
~~~~~~~~~~~~~

Spares are placed in islands of two kinds. A grid island holds 30 cells,
two each of ten masters (among them the 2-to-1 select ``AO22x1`` and the
hold buffer ``HB2xp67``), one each of six more, two of the scan flop
``SDFHx1`` that the scan swap uses and one tie cell of each polarity. A
channel island holds 12 cells for the registers beside the macros, namely
two flops, four hold buffers, four buffers and the two tie cells. All are
LVT.

.. list-table:: Spare island contents (Liberty area at SS, um2)
   :header-rows: 1

   * - master
     - grid island
     - channel island
     - area each
     - grid island area
     - channel island area
   * - ``INVx2``
     - 2
     -
     - 0.05832
     - 0.117
     -
   * - ``INVx4``
     - 2
     -
     - 0.08748
     - 0.175
     -
   * - ``BUFx2``
     - 2
     - 2
     - 0.07290
     - 0.146
     - 0.146
   * - ``BUFx4``
     - 2
     - 2
     - 0.10206
     - 0.204
     - 0.204
   * - ``NAND2xp5``
     - 2
     -
     - 0.05832
     - 0.117
     -
   * - ``NOR2xp33``
     - 2
     -
     - 0.05832
     - 0.117
     -
   * - ``AOI22xp5``
     - 2
     -
     - 0.08748
     - 0.175
     -
   * - ``OAI22xp5``
     - 2
     -
     - 0.08748
     - 0.175
     -
   * - ``AO22x1``
     - 2
     -
     - 0.13122
     - 0.262
     -
   * - ``HB2xp67``
     - 2
     - 4
     - 0.07290
     - 0.146
     - 0.292
   * - ``AND2x2``
     - 1
     -
     - 0.08748
     - 0.087
     -
   * - ``OR2x2``
     - 1
     -
     - 0.08748
     - 0.087
     -
   * - ``XOR2xp5``
     - 1
     -
     - 0.13122
     - 0.131
     -
   * - ``XNOR2xp5``
     - 1
     -
     - 0.13122
     - 0.131
     -
   * - ``NAND3xp33``
     - 1
     -
     - 0.07290
     - 0.073
     -
   * - ``NOR3xp33``
     - 1
     -
     - 0.07290
     - 0.073
     -
   * - ``SDFHx1``
     - 2
     - 2
     - 0.36450
     - 0.729
     - 0.729
   * - ``TIELOx1``
     - 1
     - 1
     - 0.04374
     - 0.044
     - 0.044
   * - ``TIEHIx1``
     - 1
     - 1
     - 0.04374
     - 0.044
     - 0.044
   * - island
     - 30
     - 12
     -
     - 3.033
     - 1.458

A grid island takes 3.033 um2 and a channel island 1.458 um2. The Liberty
area of each of the 19 masters equals its LEF size, so the figures hold
whichever view the area is counted from.

Placement
~~~~~~~~~

The islands are placed after timing-driven global placement and the scan
stitch, and before the clock tree. The core (250.992 x 155.520 um) is cut
into an 11 x 7 grid of bins of 22.8 x 22.2 um, and the islands follow the
logic of each bin:

- A bin with at least 200 logic cells gets one island at the centroid of its
  cells.
- A bin in which the inner and outer SISOs hold at least 80% of the cells,
  and whose cell count is above the mean of the bins with an island, gets
  two, at the centroids of its west and east halves. Over the busiest SISO
  logic the pitch is thus about 11 um by 22 um.
- A grid island whose anchor falls in a channel is kept, because the edge
  channels hold ingress and interleaver logic that needs gates within reach.
- The cells of each island are dealt to the three rows nearest its anchor
  and placed FIXED on free sites. Detailed placement then legalizes the
  logic around them.

A channel is the gap between a macro's pin edge and the next macro or the
core edge. The six channels, three on the north edge and three on the south,
are at most 25 um wide (16.5 um at the core edges, 20 um between the pairs
of a channel buffer) and 42 um deep. Each gets a channel island at its
middle, placed beside any grid island there. The request and capture
registers in the channels carry the macro timing and most of the macro-input
hold buffers, so the channel island offers flops, hold buffers and buffers.

The bins follow each grade's own global placement, so the two grades have
their own grids of islands. In both bases every channel holds two grid
islands beside its channel island.

.. list-table:: Islands of the bases
   :header-rows: 1

   * - grade
     - grid islands
     - channel islands
   * - 1.0 GHz
     - 94
     - 6
   * - 1.25 GHz
     - 99
     - 6

These are release 1.4's bases, on which the tables of this section were
made. Release 1.6 places both grades anew with the same rules, and its first
layouts hold 96 and 99 grid islands with the six channel islands (2,952 and
3,042 spares, counted in their routed DEFs). The tables were not made again
for them.

Tie-off and names
~~~~~~~~~~~~~~~~~

- Every input of a spare gate is tied to its island's TIEHI net
  (``spare_<island>_tiehi``). The flops' ``CLK``, ``D``, ``SI`` and ``SE``
  go to the island's TIELO net (``spare_<island>_tielo``). Outputs are left
  open.
- Spare gates, tie cells and tie nets are ``dont_touch``.
- Spare flops are not ``dont_touch`` before the tree, because a
  ``dont_touch`` flop stops the tree builder. They are FIXED, sit on tie
  nets only and are left out of the scan stitch by name. After the tree they
  are set ``dont_touch`` by name, so that timing repair, power recovery and
  hold repair leave them alone.
- The project's chain check leaves the unused spare flops out by name,
  because they belong to no chain until a fix splices them in.

A spare is named ``spare_<island>_<master>_<k>``, with ``<k>`` counting from
0 within the island. A grid island is named ``g<column><row><a|b>``, with a
two-digit column, a one-digit row, and ``a`` for the first island of the bin
and ``b`` for the east one. The channel islands are ``c0`` to ``c5``. For
example, ``spare_g053b_NAND2xp5_1`` is the second ``NAND2xp5`` of the east
island in column 5, row 3.

Rules of a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~

A fix changes wires and vias only. Every cell of the base keeps its master
and its place, fill, taps and decap included.

- A fix register takes its clock from the nearest leaf of the gated branch
  that clocks its RTL register. Equivalence then proves that branch's clock
  gate as the register's enable, and the hold check keeps the common-path
  credit of the branch. Where no such leaf is in reach, the register takes
  an ungated leaf, and its enable is rebuilt from spares as a hold select, a
  2-to-1 select (``AO22x1`` with an ``INVx2``) that keeps the register's
  value while the enable is low.
- Each spare flop that a fix uses is spliced in metal into one of the
  shortest scan chains. Its scan input comes from the chain, its scan enable
  from the nearest scan-enable net and its hold buffers from its island. In
  release 1.4's bases chains 0 to 7 held 1,425 flops and chains 8 to 15
  held 1,424. Release 1.6 has four more registers, and in its first layouts
  chains 0 to 11 hold 1,425 flops and chains 12 to 15 hold 1,424. The first
  four fix registers therefore go one to each chain of 1,424 flops, and
  further ones one to each chain of 1,425, so the 16 chains stay equal
  within one flop (*SCPPM decoder slice: integration notes*, Release 1.6).
- The original register of a rebuilt cone stays in its chain.
- Hold buffers taken from the islands count against the 4,000 hold buffers
  of each grade, together with those of the flow.
- Sign-off of a fix runs a configuration of its own with the same limits.
  Its ``[frozen]`` table starts from the base's routed database and keeps
  ``base_layers``, ``pins``, ``pin_order`` and ``outline``.

Reach
~~~~~

A fix of about 40 gates and 8 registers draws on islands within about 30 um
of the logic that it changes. Each island holds two flops, so eight
registers need four islands. The table counts, for every logic cell of a
unit, the islands within 30 um of it (Manhattan distance to the centroid of
the island's cells). A grid island is counted for the unit that owns most of
the logic within 15 um of it.

.. list-table:: Grid islands by unit, and islands within 30 um of each logic cell
   :header-rows: 1

   * - unit
     - 1.0 GHz grid islands
     - 1.0 GHz fewest within 30 um
     - 1.0 GHz cells with 4 or more
     - 1.25 GHz grid islands
     - 1.25 GHz fewest within 30 um
     - 1.25 GHz cells with 4 or more
   * - ``u_inner_siso``
     - 62
     - 1
     - 87.3%
     - 66
     - 1
     - 90.0%
   * - ``u_outer_siso``
     - 22
     - 1
     - 85.9%
     - 25
     - 2
     - 86.9%
   * - ``u_channel_memory``
     - 4
     - 0
     - 55.4%
     - 4
     - 0
     - 55.8%
   * - ``u_interleaver``
     - 3
     - 1
     - 23.1%
     - 2
     - 1
     - 37.8%
   * - ``u_ingress``
     - 2
     - 2
     - 21.3%
     - 2
     - 2
     - 20.6%
   * - ``u_egress``
     - 1
     - 2
     - 77.0%
     - 0
     - 2
     - 83.0%
   * - ``u_decode_control``
     - 0
     - 2
     - 86.5%
     - 0
     - 2
     - 74.7%
   * - ``u_clock_reset``
     - 0
     - 2
     - 85.0%
     - 0
     - 3
     - 75.0%

In the two SISOs, egress, decode control and the clock and reset unit about
three quarters of the logic cells or more have four islands within 30 um,
and in the channel memory a little over half. Most of ingress and about half
of the interleaver sit in the channels at the west and east core edges. Most
ingress cells there have the three islands of their channel within 30 um and
no fourth, so a fix of eight registers in ingress or the interleaver reaches
farther and pays the longer detour of the tables below.

Detour cost
~~~~~~~~~~~

A detour is the wire that a fix adds to reach a spare, and we count it on
the spare's output. Its cost is the delay that the driver adds for the
wire's capacitance and the wire's own Elmore delay:

- The wire is the platform's signal wire of the RC settings (``set_wire_rc
  -signal``), 0.1733 fF/um and 32.3 ohm/um. The per-layer values of M2 to M7
  range from 0.147 to 0.189 fF/um.
- The driver's part comes from the Liberty ``cell_rise`` and ``cell_fall``
  tables at SS, at an input slew of 30 ps (interpolated between the 20 and
  40 ps rows), from a load of two ``NAND2xp5`` inputs (1.01 fF) to that load
  plus the wire. The worst edge and arc is taken.
- The wire's part is r L (c L / 2 + 1.01 fF), 3.5 ps at 30 um.

.. list-table:: Detour cost at SS, ps (30 ps input slew, 2 x NAND2xp5 = 1.01 fF at the end, 0.1733 fF/um, 32.3 ohm/um)
   :header-rows: 1

   * - driver
     - driver, ps/um
     - 10 um, ps
     - 20 um, ps
     - 30 um, ps
   * - ``INVx2``
     - 0.54
     - 6.8
     - 13.0
     - 19.6
   * - ``INVx4``
     - 0.31
     - 3.7
     - 8.0
     - 12.7
   * - ``BUFx2``
     - 0.48
     - 5.7
     - 11.5
     - 17.8
   * - ``BUFx4``
     - 0.28
     - 3.4
     - 7.4
     - 11.8
   * - ``NAND2xp5``
     - 1.35
     - 14.6
     - 29.0
     - 43.9
   * - ``NOR2xp33``
     - 2.52
     - 26.1
     - 52.4
     - 79.2
   * - ``AOI22xp5``
     - 1.70
     - 18.0
     - 36.0
     - 54.5
   * - ``OAI22xp5``
     - 1.70
     - 18.0
     - 36.0
     - 54.6
   * - ``AO22x1``
     - 0.94
     - 10.6
     - 20.9
     - 31.6
   * - ``HB2xp67``
     - 1.37
     - 14.9
     - 29.4
     - 44.5
   * - ``AND2x2``
     - 0.50
     - 6.0
     - 12.1
     - 18.5
   * - ``OR2x2``
     - 0.48
     - 5.7
     - 11.6
     - 17.9
   * - ``XOR2xp5``
     - 1.71
     - 18.1
     - 36.1
     - 54.7
   * - ``XNOR2xp5``
     - 1.69
     - 17.7
     - 35.7
     - 54.2
   * - ``NAND3xp33``
     - 1.65
     - 17.5
     - 35.0
     - 53.1
   * - ``NOR3xp33``
     - 2.50
     - 25.8
     - 51.9
     - 78.5
   * - ``SDFHx1``
     - 1.08
     - 13.3
     - 24.3
     - 35.9

Behind ``NAND2xp5`` and ``NOR2xp33`` a 30 um detour (5.2 fF) costs 44 and
79 ps, close to the estimates of about 40 and 80 ps made when the spares
were planned. Behind ``INVx2`` and ``BUFx2`` it costs 20 and 18 ps, against
about 14 ps estimated, because their tables are steeper at a load of about
1 fF than at larger loads, and the wire adds 3.5 ps. Per um, the
fractional-drive gates cost four to nine times as much as ``INVx4`` and
``BUFx4``.

Slack a fix path needs
~~~~~~~~~~~~~~~~~~~~~~

A fix that adds one spare stage to a path adds the spare's own delay (at the
same load and input slew as above), the detour cost and the slowdown of the
receiving gate, a ``NAND2xp5`` at the same load, from the slower edge at the
end of the detour. The table gives the sum, the setup slack at SS that the
path must have in the base to take that stage.

.. list-table:: Setup slack at SS that a fix path needs for one spare stage and its detour, ps
   :header-rows: 1

   * - driver
     - own delay
     - receiver slowdown at 30 um
     - 10 um
     - 20 um
     - 30 um
     - fits in +20 ps
   * - ``INVx2``
     - 11.3
     - 7.4
     - 20.8
     - 29.4
     - 38.3
     - none
   * - ``INVx4``
     - 9.6
     - 4.1
     - 14.8
     - 20.4
     - 26.3
     - 10 um
   * - ``BUFx2``
     - 27.1
     - 8.0
     - 35.7
     - 44.1
     - 52.9
     - none
   * - ``BUFx4``
     - 34.8
     - 3.9
     - 39.4
     - 44.8
     - 50.5
     - none
   * - ``NAND2xp5``
     - 21.5
     - 15.4
     - 42.2
     - 61.8
     - 80.8
     - none
   * - ``NOR2xp33``
     - 27.7
     - 23.9
     - 63.2
     - 97.5
     - 130.7
     - none
   * - ``AOI22xp5``
     - 26.1
     - 17.8
     - 51.0
     - 74.5
     - 98.4
     - none
   * - ``OAI22xp5``
     - 26.1
     - 17.6
     - 50.9
     - 74.4
     - 98.3
     - none
   * - ``AO22x1``
     - 35.9
     - 12.5
     - 51.5
     - 65.6
     - 80.0
     - none
   * - ``HB2xp67``
     - 46.2
     - 16.0
     - 67.6
     - 87.5
     - 106.7
     - none
   * - ``AND2x2``
     - 29.1
     - 7.9
     - 38.0
     - 46.6
     - 55.5
     - none
   * - ``OR2x2``
     - 30.5
     - 7.8
     - 38.9
     - 47.4
     - 56.2
     - none
   * - ``XOR2xp5``
     - 33.2
     - 18.1
     - 58.4
     - 82.0
     - 106.0
     - none
   * - ``XNOR2xp5``
     - 32.4
     - 17.8
     - 57.0
     - 80.5
     - 104.4
     - none
   * - ``NAND3xp33``
     - 23.4
     - 17.6
     - 47.9
     - 71.0
     - 94.2
     - none
   * - ``NOR3xp33``
     - 30.0
     - 23.2
     - 64.9
     - 98.9
     - 131.7
     - none
   * - ``SDFHx1``
     - 62.0
     - 11.6
     - 79.9
     - 94.5
     - 109.4
     - none

Only an ``INVx4`` on 10 um fits within the +20 ps of the setup goal at SS in
both modes, which is the room a fix has on a path at the goal. At 10 um the
other inverters, buffers, ``AND2x2`` and ``OR2x2`` need 21 to 39 ps, the
fractional-drive gates 42 to 65 ps, and at 30 um the fractional-drive gates
need 81 to 132 ps. We draw these rules from the tables:

- A detour longer than about 10 um is driven from an ``INVx4`` or a
  ``BUFx4``, from the ``INVx4`` where the polarity allows, since the
  ``BUFx4`` adds 35 ps of its own. A fractional-drive spare drives only
  short wires, within its island or to a load within about 10 um.
- On a path at the goal a fix puts a spare in place of one of the path's own
  gates, which costs the difference of the two delays and the detour, and
  adds no stage beyond an ``INVx4`` on 10 um. A fix that adds stages is
  planned on paths whose slack in the base covers the sum of their rows.
- The own delay of ``SDFHx1`` is the clock-to-output delay that the RTL
  register which it stands in for also has. Against the base, a fix
  register's output path therefore pays only the detour, the slowdown and
  any difference in clock arrival between its leaf and the old register's.
- ``HB2xp67`` is for hold repair. Its row gives the setup slack that a path
  must keep to take one.

Cell area
~~~~~~~~~

The 1.0 GHz grade's cell area goal stays 15,100 um2 for the logic and takes
the spares' own Liberty area on top, rounded up to 0.1 um2. The spare area of
a base is the count of each master in its DEF times the master's Liberty
area, summed. The goal of the second table below is the one that the grade's
sign-off configuration holds. The 1.25 GHz grade has no cell area goal, and
its spares are listed for the record.

.. list-table:: Spare cells of the bases (all ``_ASAP7_75t_L``, Liberty area at SS, um2)
   :header-rows: 1

   * - master
     - area each
     - 1.0 GHz count
     - 1.0 GHz area
     - 1.25 GHz count
     - 1.25 GHz area
   * - ``INVx2``
     - 0.05832
     - 188
     - 10.964
     - 198
     - 11.547
   * - ``INVx4``
     - 0.08748
     - 188
     - 16.446
     - 198
     - 17.321
   * - ``BUFx2``
     - 0.07290
     - 200
     - 14.580
     - 210
     - 15.309
   * - ``BUFx4``
     - 0.10206
     - 200
     - 20.412
     - 210
     - 21.433
   * - ``NAND2xp5``
     - 0.05832
     - 188
     - 10.964
     - 198
     - 11.547
   * - ``NOR2xp33``
     - 0.05832
     - 188
     - 10.964
     - 198
     - 11.547
   * - ``AOI22xp5``
     - 0.08748
     - 188
     - 16.446
     - 198
     - 17.321
   * - ``OAI22xp5``
     - 0.08748
     - 188
     - 16.446
     - 198
     - 17.321
   * - ``AO22x1``
     - 0.13122
     - 188
     - 24.669
     - 198
     - 25.982
   * - ``HB2xp67``
     - 0.07290
     - 212
     - 15.455
     - 222
     - 16.184
   * - ``AND2x2``
     - 0.08748
     - 94
     - 8.223
     - 99
     - 8.661
   * - ``OR2x2``
     - 0.08748
     - 94
     - 8.223
     - 99
     - 8.661
   * - ``XOR2xp5``
     - 0.13122
     - 94
     - 12.335
     - 99
     - 12.991
   * - ``XNOR2xp5``
     - 0.13122
     - 94
     - 12.335
     - 99
     - 12.991
   * - ``NAND3xp33``
     - 0.07290
     - 94
     - 6.853
     - 99
     - 7.217
   * - ``NOR3xp33``
     - 0.07290
     - 94
     - 6.853
     - 99
     - 7.217
   * - ``SDFHx1``
     - 0.36450
     - 200
     - 72.900
     - 210
     - 76.545
   * - ``TIELOx1``
     - 0.04374
     - 100
     - 4.374
     - 105
     - 4.593
   * - ``TIEHIx1``
     - 0.04374
     - 100
     - 4.374
     - 105
     - 4.593
   * - spares
     -
     - 2,892
     - 293.816
     - 3,042
     - 308.979

.. list-table:: Cell area goal of the 1.0 GHz grade, um2
   :header-rows: 1

   * - part
     - area
   * - logic
     - 15,100.0
   * - spares of the 1.0 GHz base (2,892 cells)
     - 293.816
   * - goal, rounded up to 0.1 um2
     - 15,393.9

The run record of each base gives its cell area split into logic and
spares. The first release 1.6 layout of the 1.0 GHz grade has 96 grid
islands and 2,952 spares of 299.881 um2, so by this rule its goal would be
15,399.9 um2. The grade's configuration still holds 15,393.9 um2, which
leaves the logic 6.1 um2 less than 15,100 um2.

Hold targets
~~~~~~~~~~~~

The flow's hold repair first worked to one hold uncertainty of 17 ps
everywhere, sign-off's 8 ps plus a margin of 9 ps (*SCPPM decoder slice: area
and power recovery plan*, Hold margin). On its first base with spares the
1.25 GHz grade needed 4,171 hold buffers with that target, over its 4,000.
The repair's target is therefore set per class of capturing cell, from what
the flow's timer reads above sign-off in each grade.

We measured this on each grade's first base with spares, with the flow's
view of the constraints as built and the shift-mode repair. For each endpoint
class we take the worst difference of the flow's hold slack over sign-off's,
over the class's endpoints whose sign-off hold slack is below 100 ps
(``scripts/margin_classes.py``). The target of a capturing cell is 8 ps, plus
the worst difference of its classes, plus a cushion of 2 ps, rounded up to
0.5 ps. Registers take the worst of the flop classes (functional, shift in
the same branch, shift across branches, shift from ``scan_in`` and scan
enable), and the macros' clock pins take the macro-input class.

.. list-table:: Hold targets of the repair
   :header-rows: 1

   * - grade
     - capturing cell
     - worst class
     - worst difference, ps
     - target, ps
   * - 1.0 GHz
     - registers
     - functional
     - 5.2
     - 15.5
   * - 1.0 GHz
     - macro clock pins
     - macro input
     - 5.6
     - 16
   * - 1.25 GHz
     - registers
     - shift, same branch
     - 6.3
     - 16.5
   * - 1.25 GHz
     - macro clock pins
     - macro input
     - 5.1
     - 15.5

The targets are set in ``flow/hold_targets.tcl``. The scan chains keep the
order of the stitch. The hold buffer count of each grade is read at global
route, before detailed routing, and must come to at most 4,000. The run
record of each base gives the counts.
