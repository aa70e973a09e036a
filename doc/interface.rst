SCPPM decoder slice: interface
==============================

The slice takes a stream of symbols and configuration beats on its west
edge, decodes each codeword of 1,680 symbols, and sends the 2,520 decided
bits of each codeword on its east edge. This document gives everything that
is seen at the ports, fully enough to verify the block from it. The code and
the decoder's arithmetic are in *SCPPM decoder slice: specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_dec``
     - in
     - 1
     -
     - south
     - main clock, 1.0 GHz
   * - ``clk_scan``
     - in
     - 1
     -
     - south
     - scan clock, 100 MHz, used only in scan shift and capture
   * - ``rst``
     - in
     - 1
     - ``clk_dec``
     - south
     - synchronous reset, active high
   * - ``in_data``
     - in
     - 32
     - ``clk_in``
     - west
     - beat payload
   * - ``in_tag``
     - in
     - 2
     - ``clk_in``
     - west
     - beat type
   * - ``in_valid``
     - in
     - 1
     - ``clk_in``
     - west
     - a beat is presented
   * - ``in_credit``
     - out
     - 1
     - ``clk_in``
     - west
     - one credit per cycle high
   * - ``clk_in_phase``
     - out
     - 1
     - ``clk_dec``
     - west
     - high in each ``clk_dec`` cycle that starts with a rising edge of ``clk_in``
   * - ``out_data``
     - out
     - 32
     - ``clk_out``
     - east
     - decided bits
   * - ``out_last``
     - out
     - 1
     - ``clk_out``
     - east
     - last beat of a codeword
   * - ``out_crc_pass``
     - out
     - 1
     - ``clk_out``
     - east
     - the codeword's CRC passed
   * - ``out_valid``
     - out
     - 1
     - ``clk_out``
     - east
     - a beat is presented
   * - ``out_ready``
     - in
     - 1
     - ``clk_out``
     - east
     - the frame processor takes the beat
   * - ``clk_out_phase``
     - out
     - 1
     - ``clk_dec``
     - east
     - high in each ``clk_dec`` cycle that starts with a rising edge of ``clk_out``
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - selects ``clk_scan`` for every tree; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - south
     - shift enable; 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - ``clk_scan``
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk_scan``
     - south
     - chain outputs; in functional use they follow the last flop of each chain and carry no meaning

The block has no other ports. The clocks ``clk_in`` (2.0 ns) and ``clk_out``
(4.0 ns) are divided from ``clk_dec`` inside the block and rise together with
it. A beat on the west edge is sampled at a rising edge of ``clk_in``, and a
beat on the east edge at a rising edge of ``clk_out``; the phase outputs tell
the front end and the frame processor which ``clk_dec`` edges those are.
Port timing budgets are in the specification.

Clock phase outputs
-------------------

``clk_in_phase`` is 1 during the ``clk_dec`` cycle that begins with a rising
edge of ``clk_in``, and 0 in every other cycle; ``clk_out_phase`` likewise for
``clk_out``. Both are registered on ``clk_dec``. In steady operation
``clk_in_phase`` is high every second cycle and ``clk_out_phase`` every
fourth, and every high cycle of ``clk_out_phase`` is also a high cycle of
``clk_in_phase``.

Ingress
-------

Beats and credits
~~~~~~~~~~~~~~~~~

The front end may present a beat only while it holds a credit. A beat is
taken at each rising edge of ``clk_in`` at which ``in_valid`` is 1, and uses
one credit. ``in_credit`` is high for one ``clk_in`` cycle for each credit
granted; the front end counts it at the rising edge that ends that cycle.

- After reset the block grants 7 credits, one per ``clk_in`` cycle. The first
  is high in the ``clk_in`` cycle that starts at ``Er`` + 4, the edge at which
  the port domains leave reset (see Reset), and is counted at ``Er`` + 6. The
  last is high in the cycle that starts at ``Er`` + 16.
- ``in_valid`` is ignored at every ``clk_in`` edge up to and including the
  edge at which the first credit after reset is counted.
- The block returns one credit for each beat that it passes on. A symbol or
  a spill or limit beat is passed on when a channel buffer can take it, in
  stream order; a table beat is passed on at once, even while earlier beats
  wait, since it is applied at the port. While a buffer is free or
  filling, each credit is high in a cycle that starts at most 5 ``clk_in``
  cycles after its beat's acceptance edge. This holds at full rate, right
  after the reset grant and right after a stall alike.
- The line carries one credit a cycle and a credit leaves 2 ``clk_in`` cycles
  after its beat when the line is free. The pool of 7 keeps the line free in
  time: with 8, the grant after reset (or the credits of the beats that
  waited through a stall) would hold every later credit 6 cycles behind its
  beat for as long as the front end sent at full rate.
- With both buffers busy (one decoding, the other full, or either waiting
  for egress), symbol, spill and limit beats wait inside the block and get
  no credit, so the front end can send at most as many of them as it holds
  credits (7 after a reset). A table beat is still credited at once.
- When a buffer frees, the credits of the waiting beats go out one per
  cycle. The credit of a beat that was taken while both buffers were busy is
  high at most 5 ``clk_in`` cycles after the ``out_last`` of the codeword
  that held the buffer, or in the cycle right after the credit before it.
  Each beat after them is again answered within 5 cycles of its acceptance.
- A beat sent without a credit is outside this specification.

Beat formats
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``in_tag``
     - beat
     - ``in_data``
   * - 0
     - symbol
     - photon count of slot ``k`` in bits ``4k+3:4k``, slots 0 to 7
   * - 1
     - LLR table write
     - bits 1:0 select entries ``4q`` to ``4q+3``; entry ``4q+e`` takes bits ``8+4e+3 : 8+4e``
   * - 2
     - spill coefficient
     - bits 2:0 = ``c``, 0 to 7, in eighths
   * - 3
     - iteration limit
     - bits 2:0 = limit - 1 (limit 1 to 8); bit 3 = fixed iterations (release 1.1)

Bits not named are ignored. Release 1.0 ignores bit 3 of the limit beat as
well, so a front end written for release 1.0 that sets it (a limit packed as
four bits, or spare bits driven high) must clear it for release 1.1. Bits
31:4 of the limit beat stay ignored. The LLR table maps a photon count (0 to 15) to a slot value (0 to 15).
After reset the table is the identity (entry ``k`` holds ``k``), ``c`` = 0,
the limit is 8 and fixed iterations are off (bit 3 = 0).

Configuration order
~~~~~~~~~~~~~~~~~~~

Configuration follows stream order.

- A table write applies to every symbol after it in the stream, and to none
  before it.
- Spill and limit beats update the block's current setting. A codeword is
  decoded with the setting that is current when its 1,680th symbol is taken
  into its buffer, so a beat anywhere among a codeword's symbols, or between
  the previous codeword's last symbol and its first, applies to that
  codeword, and a later beat of the same kind wins. A codeword that gets no
  beat keeps the setting of the one before.
- Bit 3 of the limit beat (release 1.1) is part of the limit setting. It is
  loaded with the limit and copied with it, so the rules above apply to it
  unchanged.
- Beats for the next codeword have no effect on a codeword already decoding
  or waiting to decode.

Codeword framing
~~~~~~~~~~~~~~~~

Symbols carry no codeword marker. After reset the first symbol is symbol 0
of a codeword, and every 1,680th symbol ends one. After a reset of the block
the front end must drop its credits and restart at a codeword boundary.

Egress
------

Each codeword leaves as 79 beats in decode order. Beat ``b`` carries decided
bits ``32b`` to ``32b+31`` in ``out_data`` bits 0 to 31 (bit ``32b + i`` in
bit ``i``), for ``b`` = 0 to 78. Beat 78 carries bits 2,496 to 2,519 in bits
23:0 and has ``out_last`` = 1. The 2,520 bits are the payload (bits 0 to
2,485), the CRC (2,486 to 2,517) and the two tail bits, exactly as decided.
``out_crc_pass`` is 1 on all 79 beats of a codeword whose syndrome was zero
after its last iteration.

From release 1.5 on, bits 27:24 of beat 78 carry the number of iterations
that the codeword took, 1 to 8 in binary, and bits 31:28 are 0. With fixed
iterations the count is the limit. With early stop it is the iteration
after which the syndrome was zero, or the limit when it never was. No other
beat, flag or cycle changes, and the beat format does not depend on
``WINDOWS``. Release 1.6 gives beat 78 exactly as release 1.5 does.

.. list-table:: Beat 78
   :header-rows: 1

   * - bits
     - releases 1.0 to 1.4
     - releases 1.5 and 1.6
   * - 23:0
     - decided bits 2,496 to 2,519
     - decided bits 2,496 to 2,519
   * - 27:24
     - 0
     - iterations taken, 1 to 8
   * - 31:28
     - 0
     - 0

Which builds give which format:

- Release 1.4's layouts of both grades, and every earlier layout, give 0 in
  bits 27:24.
- Release 1.5's layouts give the count. They are release 1.4's layouts with
  the count built in metal only from spare cells, and release 1.5's trunk
  RTL still gave 0 while the change stood in a patch.
- Release 1.6's layouts give the count. From release 1.6 on the trunk's RTL,
  model and cases hold it, and both grades are laid out from that RTL.

- A beat moves at a rising edge of ``clk_out`` at which ``out_valid`` and
  ``out_ready`` are both 1.
- Once ``out_valid`` is 1 it stays 1, with ``out_data``, ``out_last`` and
  ``out_crc_pass`` unchanged, until the beat moves. ``out_valid`` does not
  depend on ``out_ready`` in the same cycle.
- While ``out_valid`` is 0, ``out_data``, ``out_last`` and ``out_crc_pass``
  are 0.
- With ``out_ready`` at 1, beats 0 to 77 may leave at any spacing before
  ``out_last``; only the cycle of ``out_last`` is given (Latency).
- ``out_ready`` may stay low for any time. The block then holds decoded
  codewords in its channel buffers and stops returning credits once both
  buffers are taken.

Decoding
--------

A codeword is decoded as the specification describes, with the LLR table,
spill coefficient and iteration limit given above. Decoding stops after the
first iteration whose decided bits give a zero CRC syndrome, or after the
limit. The decided bits are those of the last iteration. Codewords leave in
the order in which they came in.

A codeword whose setting has fixed iterations (release 1.1) has no early
stop and decodes exactly its limit of iterations. ``out_crc_pass`` still
gives the syndrome check after the last iteration. Its latency is therefore
that of a codeword that never meets the syndrome at the same limit. With
the bit at its reset value 0 a stream decodes exactly as in release 1.0.

Latency
~~~~~~~

A codeword is decoded once its 1,680th symbol is taken and the decoder is
free. Decoding takes ``C`` ``clk_dec`` cycles an iteration. Codeword ``n``
is ready at the later of:

- the cycle that takes its 1,680th symbol, plus ``L`` + ``C`` × ``i``, plus
  the cycles that the symbol waits in the block behind earlier beats;
- the ready cycle of codeword ``n`` - 1, plus 3 + ``C`` × ``i``;

where ``i`` is the number of iterations that it takes and ``C`` and ``L``
depend on ``WINDOWS``:

.. list-table::
   :header-rows: 1

   * - ``WINDOWS``
     - ``C``, cycles an iteration
     - ``L``
     - codeword spacing at limit 8, 3 + 8 ``C``
   * - 1
     - 4,301
     - 334
     - 34,411
   * - 2 (laid out)
     - 2,201
     - 334
     - 17,611
   * - 3
     - 1,594
     - 346
     - 12,755

Its ``out_last`` beat leaves at the first ``clk_out`` edge at or after that
cycle, with ``out_ready`` at 1 at every ``clk_out`` edge since reset at which
``out_valid`` is 1. With fixed iterations ``i`` is the limit, so the latency
is known in advance: at limit 8 with an idle decoder and ``WINDOWS`` = 2 the
codeword is ready 17,942 cycles after its 1,680th symbol, and ``out_last``
follows within one ``clk_out`` period.

Which release a slice holds can be seen at its ports. After reset, send a
limit beat of 0x0000000F (limit 8, fixed iterations) and then a codeword
that meets the syndrome after its first iteration. Release 1.1 makes it
ready 17,942 cycles after its 1,680th symbol, and release 1.0 after 2,535.
From release 1.5 on, beat 78 of every codeword tells it as well: a count of
1 to 8 in bits 27:24 is release 1.5 or later, and 0 is an earlier release.
Releases 1.5 and 1.6 cannot be told apart at the ports in functional use.
Release 1.7 grants 7 credits after reset, where earlier releases grant 8.
The hand-off views name their release as well.

Throughput
~~~~~~~~~~

With the limit at 8, no early stop and ``out_ready`` at 1, a sustained
stream of codewords leaves one codeword every 18,000 ``clk_dec`` cycles or
fewer at ``WINDOWS`` = 2: the time between ``out_last`` beats of consecutive
codewords, once the stream has started, is at most 18,000 cycles. The rule
above gives 17,611, and the bench measures 17,612, since ``out_last`` moves
at ``clk_out`` edges. At ``WINDOWS`` 1 and 3 the spacing is that of the
table in Latency. The block needs 3,360
``clk_dec`` cycles to take in a codeword at one symbol per ``clk_in`` cycle,
and decodes one codeword while it takes in the next.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - channel buffer
     - ingress, decoder, egress
     - one user at a time: a buffer is FREE, FILLING, FULL, DECODING or DRAINING; ingress fills FREE buffers alternately, the decoder takes a FULL buffer when idle, egress drains in decode order
   * - macro of a buffer being decoded
     - symbol read, metric read or write, decision write of its window
     - each window owns two macros (at ``WINDOWS`` = 3 the windows share four); one access per macro per cycle, fixed by the schedule
   * - interleaver bank
     - accesses of the two windows
     - the two windows use different banks in every cycle (at ``WINDOWS`` = 3 the windows take different cycles); one access per bank per cycle
   * - LLR table
     - table write and a symbol in flight
     - stream order: the symbol after a write uses the new entry
   * - spill and limit setting (with fixed iterations from release 1.1)
     - beat and a buffer turning full
     - the setting is copied when the 1,680th symbol is taken; a beat after it belongs to the next codeword
   * - egress FIFO
     - write from the decoder side and read by the port in one cycle
     - both happen; a full FIFO stops the decoder side's reads, an empty one holds ``out_valid`` at 0

Reset
-----

There is one reset input, ``rst``, sampled by ``clk_dec``. It resets the
whole block, every clock domain together: no domain can be reset alone. A
pulse of one ``clk_dec`` cycle is enough, and ``rst`` may stay high for any
time. The block starts the sequence at a rising edge of ``rst``, so ``rst``
must be sampled low at the two edges before each pulse, at power-up too; a
block that powers up with ``rst`` already high cannot know when the pulse
began. Number the ``clk_dec`` rising edges from ``E0``, the first edge at
which ``rst`` is sampled high after two edges at which it was sampled low.

1. From ``E0`` + 1 the divided clocks finish their current high phase and
   stop low. No divided pulse or period is shorter than nominal. Both phase
   outputs are 0 in the cycles that start at ``E0`` + 1 to ``E0`` + 4.
2. At ``E0`` + 5 both divided clocks rise together with ``clk_dec``, and from
   then on every fourth edge (``E0`` + 5 + 4k) is a common rising edge of all
   three clocks and ``clk_in`` also rises halfway between. The phase after a
   reset therefore depends only on ``E0``.
3. All three domains enter reset at ``E0`` + 5, together.
4. Let ``E1`` be the first edge after ``E0`` at which ``rst`` is sampled low.
   The ``clk_dec`` side leaves reset at the first common edge ``Er`` that is
   at or after both ``E0`` + 17 and ``E1`` + 2, and the ``clk_in`` and
   ``clk_out`` sides at ``Er`` + 4. Every domain thus sees at least four of
   its own edges in reset.
5. A new rising edge of ``rst`` restarts the sequence. The domains stay in
   reset from the first sequence into the second.

During reset ``in_credit``, ``out_valid``, ``out_data``, ``out_last`` and
``out_crc_pass`` are 0, and they stay 0 until all three domains are out of
reset. A reset empties both channel buffers, the beat FIFO and the egress
FIFO, stops any decode, drops any codeword not yet sent, and restores the
table, spill coefficient and limit to their reset values. Beats presented
during reset are ignored.

A reset drops the codeword that is leaving, so the beats already taken from
it never get their ``out_last``, and a beat that was presented when the
divided clocks stopped (``E0`` + 1 to ``E0`` + 4) moves at ``E0`` + 5 if
``out_ready`` is 1. When the chip resets a slice, the frame processor must
discard the beats taken from it since its last ``out_last``, the one at
``E0`` + 5 included.

Across the chip the twelve slices share one phase. The chip must therefore
assert ``rst`` at every slice, including a slice reset alone, on an edge
``E0`` that is the same modulo four ``clk_dec`` cycles as for the others, so
that the divided clocks of all slices stay aligned to the front end and the
frame processor. The phase outputs show the phase that a slice has.

Before the first reset after power-up the divided clocks and all state are
undefined.

Scan
----

With ``scan_mode`` = 1 every flop, the dividers included, is clocked by
``clk_scan`` through the clock muxes, and with ``scan_en`` = 1 it shifts.
There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``; their lengths
and order are given by the stitching run and written with the netlist. In
release 1.1 the ECO adds one flop to each of chains 4, 5, 6 and 10, so
those chains hold 1,425 flops in place of 1,424 and their ``scan_out``
changes polarity; the hand-off carries the chain table of each release.
Scan chains invert where the kit's scan flop has only an inverted output, so
a pattern is checked against the chain's own inversion count. Functional
use requires ``scan_mode`` = 0 and ``scan_en`` = 0.
