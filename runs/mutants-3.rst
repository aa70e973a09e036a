Survivors of the seed 4 draw
============================

The review draw of the mutation check in the release run (seed 4, run
``review-mutants``) left six survivors without a test: 3, 14, 24 and 25 of
the whole draw and 100 and 109 of the control draw. We found each one in the
draw's own netlist (``mutated.v``, where the mutant is one gate on a select
line) and read the RTL around it. None changes a port in any bench run.

- Four break a rule inside the block and now fail the bench through an RTL
  assertion (3, 14, 100 and 109). Two of these rules were already stated and
  asserted, and two are new.
- 25 changes a reset value of the LLR table. The bench used the entry, but
  its codewords decoded to the same beats with it. The ``reset`` run now
  sees it.
- 24 is a comparator input bit that the comparator never reads. It is
  proved with the other comparator bits.

The work was done on da1a077 in a build folder of its own and landed as ecb2f11.
Synthesis still gives the signed-off netlist byte for byte.

.. list-table::
   :header-rows: 1

   * - survivor
     - change, as placed in the draw's netlist
     - answer
   * - 3
     - ``u_ingress.in_toggle_seen`` inverted where ``read_slot`` reads it
       (the flop itself is unchanged)
     - ``read_pointer_step`` (existing)
   * - 14
     - pin ``ENA`` of the clock gate of channel buffer 0 tied to 1
     - ``gated_edge_enabled`` (existing)
   * - 24
     - bit 0 of ``compare_12`` inverted at the input of
       ``$signed(compare_12) >= 0`` in inner window 1
     - comparator proof ``inner_at_least_zero`` (new)
   * - 25
     - reset value of ``llr_table[7]`` written as 3 instead of 7 (bit 2 of
       the constant data of that entry's reset write)
     - ``reset`` run, with a new ``reset_post`` codeword
   * - 100
     - ``eg_rd_addr`` loaded from ``next_word`` in every cycle instead of
       only with ``read_issue``
     - ``read_address_with_read`` in ``egress`` (new)
   * - 109
     - inner ``backward_hold`` high in every cycle of sub-windows 1 to 27
       instead of only at phase 15
     - ``held_word_taken_next`` in ``inner_siso`` (new)

Rules and assertions
--------------------

**3.** Inverting ``in_toggle_seen`` at its use inverts ``read_slot``, which
is survivor s3-92 of the seed 3 draw by another route. Beats leave the beat
FIFO in the other ``clk_dec`` cycle of each ``clk_in`` period, and the
ports stay correct in zero-delay simulation. ``read_pointer_step`` takes
the slot from ``clk_in_root`` since ``mutants-2``, so it catches this one
as well, 40.5 ns into ``clean``, as the first beat leaves.

**14.** This is the same fault as s2-5, on the gate of channel buffer 0
instead of an inner window. The gate's ``enable`` is low while buffer 0 is
FREE and its hold of three cycles has run out, which happens after every
reset. ``gated_edge_enabled`` fails from 0.5 ns in the zero-start
bench. With the error limit raised, ``clean`` gave 4,200 failures, 4,192 of
them after the ``clk_dec`` side left reset (the first at 22.5 ns), and
still ended with ``BENCH PASS``.

**100.** ``eg_rd_addr`` then takes ``next_word`` one cycle after each read
instead of at the next read, and goes to 40 after the last read and to 0
after the codeword's last beat. The channel memory reads the address only
with ``eg_rd_en``, and its return pipes take it in the read's own cycle, in
which both designs present the same word, so no port changes. We wrote the
rule into *SCPPM decoder slice: units* (egress): the read address is loaded
only when a read is issued and holds the word of the last read until the
next one. ``egress`` asserts it as ``read_address_with_read``, which fails
when ``eg_rd_addr`` changes in a cycle where ``eg_rd_en`` is 0.

**109.** The hold register of the stored backward metric word
(``backward_held`` in ``inner_window``) then loads in every cycle of
sub-windows 1 to 27. The only reader is the backward start one cycle after
phase 15, and the mutant also loads at phase 15, so the start takes the same
word and nothing downstream changes. The extra loads follow the window's
read data, which changes with every symbol word, so the fault costs power
only. We wrote the load cycle into *SCPPM decoder slice: specification*
(Decoder pipelines, Inner window): the register takes the word in cycle
45 + 30k as it returns and loads in no other cycle. ``inner_siso`` asserts
for each window that a load is followed by a backward start in the next
cycle (``held_word_taken_next``), with the strobes of the window's own
schedule at ``WINDOWS`` = 3.

Reset table (25)
----------------

The ingress resets the LLR table to the identity, and the mutant makes
entry 7 reset to 3. Only ``reset_post`` decodes with the reset table, and
both of its codewords (seeds 702 and 721) converged, in 7 and 3 iterations.
With entry 7 at 3 they still converge (in 6 and 3), so every beat stays
the same. This is a port-visible fault that the case did not reach.

We changed the second ``reset_post`` codeword to one that fails its CRC at
the reset limit of 8 (seed 703, on the same channel). The decided bits of
its eighth iteration go out, and with entry 7 at 3 the decoder converges
instead, so ``out_crc_pass`` differs on the first beat. The model now also lists the variant among the
case checks in *Simulation cases*. Over all 64 single-bit changes of the
reset table, the model finds the output changed by 38 with the new case
(every bit of entries 0 to 8 and bit 3 of entries 9 and 10) against 21
before (entries 0 to 4 and one bit of 5). Counts of 9 and more are rare on
this channel, which leaves the higher entries unchecked.

The ``reset`` run grows from 35.3 to 46.4 us of simulated time. Only
``reset_post``'s files and the case notes changed, and the other cases
were written again identical. At ``WINDOWS`` = 1 the new case decodes to
the same bits as at 2. At 3 both codewords fail (the first one did before
the change too), so the comment on ``make windows`` now names reset among
the runs whose expected beats differ.

Comparator bit (24)
-------------------

The reader keeps ``$signed(compare_12) >= 0`` as a comparator of the 12-bit
value against a 1-bit signed 0 (``$signed({...[11:1], bit}) >= $signed(1'h0)``
in ``mutated.v``), which reads only bit 11. The ``< 0`` compare of the same
value is a separate cell and is not changed. ``tests/comparator_bits.sv``
has a new module ``inner_at_least_zero`` (bit 0 inverted), which
``make check-comparators`` proves equal to its changed copy with the SAT
solver of Yosys. With ``CHECKS_COMPARATOR_FAULT=1`` the change moves to
bit 11 and the proof fails with ``value`` = 0 as the counterexample, as do
the other three.

::

   PASS  sign_below_zero: equal to its changed copy
   PASS  sign_at_least_zero: equal to its changed copy
   PASS  inner_at_least_zero: equal to its changed copy
   PASS  index_at_least: equal to its changed copy

Replay
------

``scripts/replay_survivors.py`` has entries ``s4-3``, ``s4-14``, ``s4-25``,
``s4-100`` and ``s4-109``, which joined the default list of
``check-survivors``. ``s4-25`` has no message, so any failing run catches
it. ``make check-survivors BUILD=build`` printed (messages cut)::

   PASS  unmutated: all 10 runs pass
   ...
   PASS  s4-3 (in_toggle_seen inverted): caught by 10 of 10 runs, first test=clean (exit 1): [40500] ... u_ingress.read_pointer_step: read pointer moved outside a departure
   PASS  s4-14 (pin ENA of u_icg stuck at 1): caught by 10 of 10 runs, first test=clean (exit 1): [500] ... u_channel_memory.g_buffer[0].u_gate.gated_edge_enabled: gated clock pulsed in a disabled cycle
   PASS  s4-25 (bit 2 of the reset value of llr_table[7] inverted): caught by 1 of 10 runs, first test=reset
   PASS  s4-100 (read_issue stuck at 1 in the load of eg_rd_addr): caught by 10 of 10 runs, first test=clean (exit 1): [5609500] ... u_egress.read_address_with_read: read address moved without a read
   PASS  s4-109 ('active && (phase == 5'd15)' stuck at 1 in backward_hold): caught by 10 of 10 runs, first test=clean (exit 1): [3435500] ... u_inner_siso.g_window[0].held_word_taken_next: backward metric word held without a backward start next
   survivors: 16 passed, 0 failed

The ten earlier entries passed as in ``mutants-2``. ``s4-25`` fails
``reset`` with::

   BENCH FAIL: codeword 1 beat 0: got crc_pass=1 last=0 data=0d123772, expected crc_pass=0 last=0 data=0d123772 (clk_dec cycle 42793, 42793050)

The same mutant binary run against the old case files passes ``reset``.

.. list-table::
   :header-rows: 1

   * - survivor
     - review draw (release run)
     - with the new checks
     - first failure
   * - 3
     - survives all 10
     - caught, 10 of 10
     - 40.5 ns, ``read_pointer_step``
   * - 14
     - survives all 10
     - caught, 10 of 10
     - 0.5 ns, ``gated_edge_enabled``
   * - 24
     - survives all 10
     - proved equal to the unchanged comparator
     -
   * - 25
     - survives all 10
     - caught by ``reset``
     - 42.8 us, ``crc_pass`` of the second ``reset_post`` codeword
   * - 100
     - survives all 10
     - caught, 10 of 10
     - 5.6 us, ``read_address_with_read``
   * - 109
     - survives all 10
     - caught, 10 of 10
     - 3.4 us, ``held_word_taken_next``

Checks of the change
--------------------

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
     - netlist sha256 ``0c21c78b108d5c640818e249c46a1b86dc32e9408ae7b091773515f3d6d4bd69``,
       the signed-off netlist, byte for byte
   * - sign-off ``design``, ``bench``, ``coverage``
     - 14 of 14, 14 of 14 (runs 2.8 s of simulation, stage 44 s), 3 of 3
   * - ``make check-comparators``
     - 4 of 4 proved, and 4 of 4 fail with ``CHECKS_COMPARATOR_FAULT=1``
   * - ``make check-survivors``
     - 16 of 16 verdicts pass
   * - mutation check, seed 4 (``--only mutants --seed 4 -j 4``)
     - all 27 of 30 (90%, was 86.7%), control 18 of 20 (90%), 25 now caught
       by ``reset``, survivors 3, 14, 24, 100 and 109 as before, 555 s

The draw keeps listing 3, 14, 100 and 109, because the mutation netlist is
read without assertions, and 24, which no run can see. The replay and the
comparator proof answer them.

Left open
---------

- The new reset case sees 38 of the 64 single-bit changes of the reset
  table. A change of entries 11 to 15, or of bits 0 to 2 of entries 9 and
  10, leaves its beats as they are.
- The sign-off ``lock`` item was not run.
- The rules behind ``read_address_with_read`` and ``held_word_taken_next``
  concern power and what ``eg_rd_addr`` shows between reads, not any port,
  so only the assertions check them.
- The synthesis run was pinned to four cores, since its script asks for
  eight threads. Gate-level simulation, equivalence and the layout were not
  run, because the netlist is byte-identical.
