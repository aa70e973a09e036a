Mutation survivors answered by assertions
=========================================

Sign-off run ``signoff-5`` left the eight survivors argued in *Mutation
survivors of the frozen RTL*. Five of them break rules that the
specification can state but that no port shows: a capture after a write (12
and 104), extra macro reads (110), a bank's clock gate held open (15) and an
ingress read pointer that moves outside its slot (29). We wrote the rules
into *SCPPM decoder slice: specification* and *SCPPM decoder slice: units*
and made the memory wrapper, the clock gate wrapper and ingress assert them.
All five now fail the bench: 12, 15, 29 and 104 through the three
wrappers, and 110 through a fourth assertion at the window ports of
``channel_memory``. 92, 98 and 99 keep their written arguments.

The first runs used commit 41a9e98 with this change applied, in a scratch
copy. The replay, the bench and synthesis were then run again on the
integrated RTL (``WINDOWS`` = 1 added, the ``channel_memory`` assertion
added) in a build folder of its own, with the results below.

Rules and assertions
--------------------

.. list-table::
   :header-rows: 1

   * - rule
     - section of the specification
     - assertion
   * - The capture flop of ``sram_256x64`` loads only in the cycle after a
       read, so ``rdata`` holds at the second edge after a cycle without a
       read request.
     - Memories, Macro accesses
     - ``read_word_after_read`` in ``sram_256x64``
   * - A gated clock rises only with ``enable`` or ``test_enable`` high just
       before the edge.
     - Memories, Clock gates
     - ``gated_edge_enabled`` in ``clock_gate``
   * - The beat FIFO's read pointer moves by one at the end of a read slot in
       which a beat leaves, and holds otherwise.
     - Clocks, Beat FIFO
     - ``read_pointer_step`` in ``ingress``

Each assertion reports its instance through ``%m``. The clock gate check
fails only where both enables are known to be 0, so that the unknown
enables before reset pass in a four-state run. The specification also
states that no window port reads a decision word, which is the rule that
110 breaks (see below).

The first version of the wrapper's check used ``|-> ##2``. The simulator
accepted it, but sign-off's Verilator 5.046 stopped on it ("Unsupported:
Implication with sequence expression"), so the check is written with
``$past`` and ``|=>`` alone.

Replay of the survivors
-----------------------

``make check-survivors`` with a build folder of its own copies the bench's
sources into ``checks/survivors`` of the build folder, one copy per mutant,
and changes only the instance that the sign-off note names. Each changed
module compares its own ``%m`` with the instance path, and the check fails
unless exactly that one instance reports itself. Every copy is built and run
through all ten bench runs. The unmutated copy must pass all ten, and each
mutant must fail at least one run through its own assertion in the named
instance.

.. list-table::
   :header-rows: 1

   * - mutant
     - change in the copy
     - runs failed
     - first failure (``clean``)
   * - 12
     - load of ``rdata`` forced in
       ``u_interleaver.g_direction[1].g_bank[0].u_sram``
     - 9 of 10 (``limit1`` passes)
     - 7,712.5 ns, ``read_word_after_read``
   * - 15
     - ``SE`` of ``u_icg`` tied high in
       ``u_interleaver.g_direction[1].g_bank[1].u_clock_gate``
     - 10 of 10
     - 0.5 ns, ``gated_edge_enabled``
   * - 29
     - ``read_pointer[2]`` inverted at the flop output in ``u_ingress``, the
       flop reloading the inverted value when it holds
     - 10 of 10
     - 1.5 ns, ``read_pointer_step``
   * - 104
     - ``read_pending`` loaded with 1 in
       ``u_channel_memory.g_buffer[1].g_macro[0].u_sram``
     - 9 of 10 (``limit1`` passes)
     - 6,905.5 ns, ``read_word_after_read``

Each failure names the mutated instance and carries the assertion's own
message ("read word changed without a read", "gated clock pulsed in a
disabled cycle", "read pointer moved outside a departure"). The check
printed::

   PASS  unmutated: all 10 runs pass
   PASS  12 (read_pending stuck at 1): caught by 9 of 10 runs, first test=clean (exit 1)
   PASS  15 (pin SE of u_icg stuck at 1): caught by 10 of 10 runs, first test=clean (exit 1)
   PASS  29 (read_pointer[2] inverted at the flop output): caught by 10 of 10 runs, first test=clean (exit 1)
   PASS  104 ('request_enable & ~request_write' stuck at 1 in read_pending): caught by 9 of 10 runs, first test=clean (exit 1)
   survivors: 5 passed, 0 failed

The same script with a plain Verilator build gave the same verdicts, each
first failure 0.5 ns later. On the RTL of commit 41a9e98, without the new
assertions, the check fails as it should: 12, 15 and 104 survive all ten
runs, and 29 fails them only through the older ``one_departure_per_cycle``.

``limit1`` decodes one codeword in one iteration, so buffer 1 is never used
and the outer-to-inner bank is only written, over words that are still 0.
15 and 29 fail before reset in the zero-start bench. The four-state reset
bench shows both after reset as well. 15 fails in every cycle from 11.5 ns
to the end of the run at 106.5 ns, and 29 from 23.5 ns, just after the
``clk_dec`` side leaves reset. With the error limit raised, ``clean`` on
mutant 29 gave 10,084 failures of ``read_pointer_step``, 10,077 of them after
reset, and still ended with ``BENCH PASS``. This confirms that its ports stay
correct in zero-delay simulation, as the earlier record argued.

The older assertion ``one_departure_per_cycle`` samples the pointer before
the ``clk_dec`` flops update, so it too sees the inverted bit in the RTL. 29
survived sign-off only because the mutation netlist carries no assertions.

Survivor 110
------------

The wrapper cannot tell whether a unit takes a read, so no assertion in
``sram_256x64``, ``clock_gate`` or ``ingress`` sees 110. The extra reads use
the address that the outer SISO presents between its own accesses, which is
decision word 420 + ``m``. Decision words are written by the windows and
read only by egress (specification, Memories, Macro accesses), so
``channel_memory`` now asserts ``window_reads_no_decision`` at each window
port. On the integrated RTL::

   PASS  unmutated: all 10 runs pass
   PASS  110 (inner_win_en[0] stuck at 1 in the window 0 enable): caught by 10 of 10 runs, first test=clean
   survivors: 6 passed, 0 failed

Survivors 92, 98 and 99
-----------------------

We went through the three again and found no case visible at the ports and
no specified rule that the mutant can break in a reachable state.

- 92 acts only when the last word of a codeword arrives in a ``clk_out``
  slot cycle, which the read timing never allows. A rule on the flush term
  would never fire either.
- 98 changes the spill of the buffer being filled, which decode control
  reads only once that buffer is full and started. A full buffer that has
  not started takes no beat, so its spill cannot change.
- 99 unmasks a tail bit that is always decided 0, so the syndrome does not
  change.

Their copies (92 with ``!word_valid`` forced true, 98 with the fill target's
spill written in every cycle, 99 with ``count == 1269`` forced false)
survive all ten runs. The arguments in *Mutation survivors of the frozen
RTL* stay as written.

Synthesis and equivalence
-------------------------

Synthesis drops the assertions, and the synthesis script is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 41a9e98
     - with the assertions
   * - netlist sha256
     - ``0c21c78b...d4bd69``
     - ``0c21c78b...d4bd69``
   * - cells, registers
     - 84,471, 22,788
     - 84,471, 22,788
   * - area um2
     - 20,895.8
     - 20,895.8
   * - equivalence to the RTL
     - not run here
     - EQUIVALENT (exit 0)

Bench and sign-off
------------------

``make sim`` passed all ten runs (``FIGURE codeword_cycles 17612``), and
``make check-fourstate`` passed with resets of 1 and 24 cycles. Sign-off's
``design``, ``bench`` and ``coverage`` passed on the scratch copy (14 of 14,
14 of 14 in 39 s, 3 of 3 in 49 s).

The mutation check, run as
``signoff run signoff/scppm_slice.toml --only mutants -j 4`` (out folder
``signoff-mutants`` in that build folder), drew the same mutants as
``signoff-5`` and left the same eight survivors::

   PASS  mutants      2 of 2 items passed, 545 s
   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  75 % (at least 70), 15 of 20 caught (1 others proved equivalent, 1 set aside)

Its mutants are made in a flat netlist read without assertions, so the new
checks cannot catch them there, and the sign-off draw will keep listing 12,
15, 29, 104 and 110. The replay above is the answer to them.

Draws on the final RTL
----------------------

The mutation check ran with the default draw in the whole sign-off run
``signoff-6`` and with seeds 2 and 3, each with its own output folder
(``mutants-s2``, ``mutants-s3``), on the RTL with ``WINDOWS`` 1 to 3 built.
Each passed its bars:

.. list-table::
   :header-rows: 1

   * - run
     - all
     - control
     - survivors
     - answered
   * - ``signoff-6`` (default)
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - all: 12, 15, 29. control: 92, 99, 104, 110
     - 12, 15, 29, 104 and 110 by the replay above. 92 (``word_valid`` in
       ``beat_write``) and 99 (the spill after ``rst_dec``, the earlier 98)
       keep their arguments.
   * - ``mutants-s2``
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - all: 5, 9, 30. control: 100
     - 5 (pin ``ENA`` of the inner window 0 clock gate stuck at 1) and 100
       (``outer_win_en[0]`` stuck at 1) by the replay, as ``s2-5`` and
       ``s2-100``: 8 of 8 verdicts pass. 9 and 30 (bits of the outer
       window's metric compares) have no test and no argument yet.
   * - ``mutants-s3``
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
     - all: 2, 6, 12, 17. control: 92, 100, 103, 105
     - none yet

The survivors of seed 3 were found at the end of this work and are listed
open: 2 (a bit of the inner writer array's lane write), 6
(``u_channel_memory.win_en[1]`` stuck at 1, the window 1 twin of 110), 12
and 103 (``clear`` of a window's CRC syndrome stuck at 0), 17 (the inner
LIFO branch address compare inverted), 92 (ingress ``read_slot``
inverted), 100 (the spill after ``last_symbol``) and 105 (a constant in
``decision_load``). Survivor numbers are those of each draw. The section
below answers them, with 9 and 30 of seed 2.

Not run or not checked
----------------------

- Gate-level simulation, the scan shift check and the layout were not run,
  because the netlist is byte-identical.
- From a random start, ``read_word_after_read`` can fail at the second edge,
  before reset, because ``$past`` has no history at the first one. The
  clock-phase and ``one_departure_per_cycle`` assertions already fail there
  from random starts. The bench and sign-off start from zeros.
- 98's copy follows the reading of the mutant in the earlier record, as the
  sign-off note does not say which mux input it changes.
- ``check-survivors`` joined the project's own checks, which ``make signoff``
  runs after the sign-off command.

Survivors of seeds 2 and 3
--------------------------

We located the ten open survivors of ``mutants-s2`` and ``mutants-s3`` in
the draw's own netlist (``mutated.v``, where each mutant is one gate
on a select line) and the netlist it was read from (``rtl.json``). None
breaks a rule at the ports. Three break a rule of the specification
inside the block and now fail the bench through an RTL assertion. The
other seven change no output from a start of zeros, and the sign-off's
proof of each ran out of time with no verdict (empty ``proof*.log``).

.. list-table::
   :header-rows: 1

   * - survivor
     - change, as placed in the draw's netlist
     - answer
   * - s2-9
     - bit 3 of a 12-bit compare of ``max4`` (window 0 class metrics) stuck
       at 0 at the input of ``$signed(compare) < 0``
     - no output changes (comparator bits, below)
   * - s2-30
     - bit 6 of the forward compare (window 1) inverted at the input of
       ``$signed(compare) >= 0``
     - no output changes (comparator bits)
   * - s3-2
     - bit 4 of a writer array index (inner window 1) stuck at 0 at the
       input of the index bound ``>= -16`` that the reader adds
     - no output changes (comparator bits)
   * - s3-6
     - ``win_en[1]`` of the channel memory stuck at 1
     - ``window_reads_no_decision``, and now ``window_port_while_decoding``
   * - s3-12, s3-103
     - ``clear`` stuck at 0 in the load of ``weight`` of the CRC syndrome of
       window 1 (12) and window 0 (103)
     - no output changes (strobes, below)
   * - s3-17
     - ``phase_value < offset`` inverted in the inner
       ``lifo_branch_address``
     - no output changes (mirrored LIFO, below)
   * - s3-92
     - ingress ``read_slot`` inverted
     - ``read_pointer_step``, which now takes the slot from ``clk_in_root``
   * - s3-100
     - write enable of ``buffer_spill`` (``symbol_take && last_symbol``)
       stuck at 1 outside reset
     - no output changes (buffer order, as 98 in *Mutation survivors of the
       frozen RTL*)
   * - s3-105
     - reset value of ``decision_load`` inverted
     - ``window_port_while_decoding`` (new)

Rules and assertions
~~~~~~~~~~~~~~~~~~~~

**s3-105.** The outer SISO holds ``decision_load`` at 1 through every
reset. In the first cycle after reset it raises ``win_en`` and ``win_we``
of both windows for one cycle, a write of decision word 420, while both
buffers are FREE. The channel memory passes no window request to a buffer
that is not DECODING, and the decision collect register that shifts during
reset is cleared at the start of every outer half-iteration, so no port
changes. Every access in the table of window port accesses lies inside a
half-iteration. We wrote this into *SCPPM decoder slice: specification*
(Memories, Macro accesses) as "a window port is enabled only while a buffer
decodes", and ``channel_memory`` asserts it as
``window_port_while_decoding``.

**s3-92.** With ``read_slot`` inverted, beats leave the FIFO in the other
``clk_dec`` cycle of each ``clk_in`` period, and the read pointer moves at
rising edges of ``clk_in`` instead of falling ones. In zero-delay
simulation the ``clk_in`` flops take the new pointer at that edge, so
credits stay within the 5-cycle rule of *SCPPM decoder slice: interface*
(Ingress, Beats and credits). The ``credits`` and ``fifo`` runs shift by a
few cycles (the longest credit stall in ``credits`` is 6,295 cycles against
6,297 without the fault), all within the rules. On silicon the credit logic
would sample a pointer that changes at its own edge, which the
specification (Clocks, Beat FIFO) rules out.
``read_pointer_step`` stated that rule but took the slot from
``read_slot`` itself, so the check moved with the fault. It now takes the
slot from ``clk_in_root``, which is high through the read slot.

**s3-6.** As for 110, window 1 gets a read of the decoding buffer in every
cycle in which neither SISO uses its port, at the outer SISO's idle address
420 + ``m``. On the RTL of commit 19468b4 ``window_reads_no_decision`` of
``g_window_check[1]`` catches it in all ten runs (first at 1.5 ns in
``clean``). With the new assertion the copy fails half a cycle earlier in
``window_port_while_decoding``, since the port is enabled while no buffer
decodes.

Arguments for the other seven
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Comparator bits (s2-9, s2-30, s3-2).** The reader keeps each compare
with zero as a signed comparator of the 12-bit difference against a 1-bit
signed 0 (72 such ``$lt`` cells at line 84 and 8 ``$ge`` cells at line 152
of ``outer_window.sv``). Such a comparator reads only bit 11, so a change
of bit 3 or bit 6 at its input cannot change its output. For the writer
array the reader adds the bounds ``0 > ~i`` and ``~i >= -16`` on the
5-bit signed value ``~i`` of each 4-bit index ``i`` (12 ``$ge`` cells at
line 561 of ``inner_window.sv``). No 5-bit signed value is below -16, so
the second bound is 1 whatever bit 4 holds. ``make check-comparators``
proves each of the three comparators equal to its changed copy with the
SAT solver of Yosys, on ``tests/comparator_bits.sv``. With
``CHECKS_COMPARATOR_FAULT=1`` the change moves to bit 11 (and the bound to
-15) and all three proofs fail, as they must.

**CRC weight (s3-12, s3-103).** The mutant loads ``weight`` under
``enable`` even while ``clear`` is high, so it differs only in a cycle in
which both are high. At ``WINDOWS`` = 2 ``clear`` is ``crc_clear`` and
``enable`` is ``output_valid`` of ``outer_siso``. Both are flops of one
always block with one reset, loaded from the same ``count``, the first
with ``count == 1`` and the second with ``39 <= count <= STEPS + 38``.
They are never high together, so ``weight`` takes the same values in every
reachable state. A failing codeword followed by a passing one cannot show
it, because the mutant never acts.

**Mirrored LIFO (s3-17).** Inverting the compare inverts ``down`` in
``lifo_address``, so the branch address becomes ``29 - a`` wherever it was
``a``. Addresses run from 0 to 29 in both, and the address drives only the
branch field of the two window LIFOs, for writes and reads alike. From a
start of zeros the branch entries of the mutant at ``29 - a`` hold what the
design holds at ``a``, and every read returns the same word. The address
flop holds 0 in the first cycle only, before any write or decode.

**Spill enable (s3-100).** The fill target's ``buffer_spill`` takes
``current_spill`` in every cycle outside reset instead of at the last
symbol only. This is the change that the replay entry 98 makes, and the
argument of *Mutation survivors of the frozen RTL* holds. Decode control
reads ``full_spill`` only when it starts a FULL buffer. The fill target is
never FULL, because a buffer that fills while the other waits FULL would
need the decoder busy, and it can be busy only with a DECODING buffer.
After a buffer becomes FULL it takes no further write before its start,
and the write at its last symbol is the same in both.

Replay
~~~~~~

``scripts/replay_survivors.py`` has entries ``s3-6``, ``s3-92`` and
``s3-105``, which joined the default list of ``check-survivors``, and
``s3-12``, ``s3-103``, ``s3-17`` and ``s3-100``, which survive and stay
out of it. ``make check-survivors`` in a build folder of its own
printed::

   PASS  unmutated: all 10 runs pass
   PASS  12 (read_pending stuck at 1): caught by 9 of 10 runs, first test=clean (exit 1)
   PASS  15 (pin SE of u_icg stuck at 1): caught by 10 of 10 runs, first test=clean (exit 1)
   PASS  29 (read_pointer[2] inverted at the flop output): caught by 10 of 10 runs, first test=clean (exit 1)
   PASS  104 ('request_enable & ~request_write' stuck at 1 in read_pending): caught by 9 of 10 runs, first test=clean (exit 1)
   PASS  110 (inner_win_en[0] stuck at 1 in the window 0 enable): caught by 10 of 10 runs, first test=clean
   PASS  s2-5 (pin ENA of u_icg stuck at 1): caught by 10 of 10 runs, first test=clean (exit 1)
   PASS  s2-100 (outer_win_en[0] stuck at 1 in the window 0 enable): caught by 10 of 10 runs, first test=clean
   PASS  s3-6 (win_en[1] of the channel memory stuck at 1): caught by 10 of 10 runs, first test=clean
   PASS  s3-92 (read_slot inverted): caught by 10 of 10 runs, first test=clean (exit 1)
   PASS  s3-105 (reset value of decision_load inverted): caught by 10 of 10 runs, first test=clean
   survivors: 11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - survivor
     - commit 19468b4
     - with the new checks
     - first failure (``clean``)
   * - s3-6
     - caught, 10 of 10
     - caught, 10 of 10
     - 0.5 ns, ``window_port_while_decoding``
   * - s3-92
     - survives all 10
     - caught, 10 of 10
     - 40.5 ns, ``read_pointer_step``
   * - s3-105
     - survives all 10
     - caught, 10 of 10
     - 20.5 ns, ``window_port_while_decoding``
   * - s3-12, s3-103, s3-17, s3-100
     - survive all 10
     - survive all 10
     -

s3-92 and s3-105 fail after reset, s3-92 as the first beats leave the FIFO
and s3-105 in the cycle after the ``clk_dec`` side leaves reset. A plain
Verilator build (``--x-initial unique``, as sign-off builds the bench) gave
the same verdicts for s3-6, s3-92 and s3-105, each first failure 0.5 ns
later.

Checks of the change
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make sim``
     - 10 of 10 runs pass, ``FIGURE codeword_cycles 17612``
   * - ``make windows``
     - 18 of 18 pass at ``WINDOWS`` 1, 2 and 3 (workload at 1 over the
       budget only, as before)
   * - ``make check-fourstate``
     - pass with resets of 1 and 24 cycles
   * - ``make synth``
     - netlist sha256 ``0c21c78b...d4bd69``, 84,471 cells, unchanged
   * - sign-off ``design``, ``bench``, ``coverage``
     - 14 of 14, 14 of 14 (runs 3.0 s of simulation, stage 40 s), 3 of 3
   * - ``make check-comparators``
     - 3 of 3 proved, and 3 of 3 fail with ``CHECKS_COMPARATOR_FAULT=1``
   * - mutation check, seed 3 (``--only mutants --seed 3 -j 4``)
     - all 26 of 30 (86.7%), control 16 of 20 (80%), survivors 2, 6, 12,
       17, 92, 100, 103 and 105 as before, 549 s
   * - mutation check, seed 2
     - all 27 of 30 (90%), control 19 of 20 (95%), survivors 5, 9, 30 and
       100 as before, 494 s

The draws did not move, because the mutation netlist is read without
assertions. They keep listing s3-6, s3-92 and s3-105, which the replay
answers, and the seven survivors argued above.

Left open
~~~~~~~~~

- The arguments for s3-12, s3-103, s3-17 and s3-100 are written, not
  proved by a tool. The seven were not run through a longer equivalence
  proof of the whole design.
- The mirror argument for s3-17 needs a start whose LIFO entries are the
  same under the mirror, such as zeros or all ones. From a random start a
  read of an entry not yet written in that half-iteration could differ, and
  we did not check whether any such read reaches an output.
- The sign-off lock item was not run, since this copy has no lock to
  compare with. Gate-level simulation and the layout were not run, because
  the netlist is byte-identical.
