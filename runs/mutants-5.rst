Survivors of the folded RTL
===========================

Release 1.6 builds both grades from the trunk's RTL with the iteration count
in bits 27:24 of beat 78 (eff4b7b), where release 1.5 had it only in a
patched copy. We ran the sign-off command's function checks on the trunk in
both grades, drew seeds 2 to 6 again, and brought the survivor replay to the
new draws. The RTL, the sign-off bench, the cases and the comparators are
unchanged by this work.

The sign-off bench does not take the bound checkers (the sign-off command
refuses a bind in its bench), so the order check and the power-intent
checks run beside it and the mutation figures below are those of the bench
alone. The checks bound in for the replay are counted only by ``make
check-survivors``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - commit
     - time
   * - ``function_work`` (1.0 GHz)
     - ``signoff run signoff/scppm_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_work -j 4``
     - 8c32a9b
     - 10 min 4 s
   * - ``function_work`` (1.25 GHz)
     - the same with ``signoff/scppm_slice_1g25.toml`` into ``build/1g25/signoff/function_work``
     - 8c32a9b
     - 9 min 57 s
   * - ``mutants_seed6``
     - ``signoff run signoff/scppm_slice.toml --only mutants --seed 6 --out build/signoff/mutants_seed6 -j 4``
     - dddd9fc
     - 8 min 37 s
   * - ``mutants_seed2`` to ``mutants_seed5``
     - the same with ``--seed`` 2, 3, 4 and 5
     - 5969aae
     - 7 min 47 s, 9 min 37 s, 8 min 18 s, 7 min 6 s

The function runs were made first on 0b884b7 (1.0 GHz, 9 min 21 s) and
e33fb95 (1.25 GHz, 10 min 23 s), before the bench's order case changed
(8a18b00), and again on 8c32a9b. Both gave the same verdicts mutant for
mutant. The grades share the RTL and the bench, and the 1.25 GHz run gave
the items, percentages and survivors of the 1.0 GHz run below, with the same
verdict for every mutant of the draw. The seed draws were run at 1.0 GHz
only.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 30 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 601 s
   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)

Coverage is 99.8% of lines (1,206 of 1,208) and 99.0% of branches (403 of
407) in both grades, as for the patched RTL of release 1.5. No input
reaches the points left: the ``default`` arm of decode control's state
machine (``decode_control.sv`` lines 138 and 139), the two padding guards of
``word_of`` and ``lane_of`` in ``inner_window``, and the ``else`` of ``if
(!rst_pin)`` at the last step of the reset sequence in ``clock_reset`` (line
103), because ``rst`` high at that step takes the branch above it.

.. list-table:: Draws on the folded RTL against the same seed on earlier RTL
   :header-rows: 1

   * - draw
     - all, before
     - all, folded
     - control, before
     - control, folded
     - survivors, folded
   * - default
     - 28 of 30
     - 28 of 30 (93.3%)
     - 16 of 20
     - 16 of 20 (80%)
     - 12, 29, 92, 99, 104, 111
   * - seed 2
     - 27 of 30
     - 28 of 30 (93.3%)
     - 19 of 20
     - 19 of 20 (95%)
     - 8, 9, 100
   * - seed 3
     - 26 of 30
     - 26 of 30 (86.7%)
     - 16 of 20
     - 17 of 20 (85%)
     - 2, 6, 12, 17, 100, 103, 105
   * - seed 4
     - 27 of 30
     - 29 of 30 (96.7%)
     - 18 of 20
     - 18 of 20 (90%)
     - 24, 100, 109
   * - seed 5
     - 29 of 30
     - 29 of 30 (96.7%)
     - 20 of 20
     - 20 of 20 (100%)
     - 15
   * - seed 6
     - 27 of 30
     - 27 of 30 (90%)
     - 17 of 20
     - 17 of 20 (85%)
     - 5, 15, 29, 90, 100, 106

"Before" is the default draw of release 1.5's patched RTL (``eco-3``) and
the seed draws as their records give them: seeds 2 to 4 on release 1.0's
RTL (seed 4 with the reset case of *Survivors of the seed 4 draw*), seed 5
on release 1.1's ECO copy, and seed 6 on release 1.5's patched RTL, whose
figures follow from its six survivors. The default and seed 6 draws keep
release 1.5's survivors under the same numbers, so the fold moved none of
them. Seeds 2 and 4 moved with the RTL changes since release 1.0, and the
replay keys had not followed.

Survivors and answers
---------------------

No survivor changes a port in any bench run. Of the 26, fifteen break a
rule inside the block that an assertion holds, two show only in scan mode,
five are comparator bits that the comparator never reads, and four have a
written argument.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - answer
   * - 12
     - ``read_pending`` stuck at 1 in an interleaver bank's ``sram_256x64``
     - replay ``12``: ``read_word_after_read``, 11 of 12 runs
   * - 29
     - ingress ``read_pointer[2]`` inverted at the flop output
     - replay ``29``: ``read_pointer_step``, 12 of 12
   * - 92
     - ``word_valid`` stuck at 0 in ``!word_valid`` of egress ``beat_write``
     - equivalent, argued below; the premise is checked in every run
   * - 99
     - the spill copy of the fill target loaded in every cycle
     - replay ``99``: the new copy check, 12 of 12
   * - 104
     - ``read_pending`` of buffer 1, macro 0 set in every cycle
     - replay ``104``: ``read_word_after_read``, 11 of 12
   * - 111
     - ``inner_win_en[0]`` stuck at 1 in the channel memory's window enable
     - replay ``111``: ``window_reads_no_decision``, 12 of 12
   * - s2-8
     - pin ``ENA`` of inner window 0's clock gate stuck at 1
     - replay ``s2-8``: ``gated_edge_enabled``, 12 of 12
   * - s2-9
     - bit 3 of ``compare`` stuck at 0 at ``$signed(compare) < 0`` in ``max4``
     - proof ``sign_below_zero``
   * - s2-100
     - ``outer_win_en[0]`` stuck at 1 in the window enable
     - replay ``s2-100``, 12 of 12
   * - s3-2
     - bit 4 of a writer array index stuck at 0 at the bound the reader adds
     - proof ``index_at_least``
   * - s3-6
     - ``win_en[1]`` of the channel memory stuck at 1
     - replay ``s3-6``, 12 of 12
   * - s3-12, s3-103
     - ``clear`` stuck at 0 in the ``weight`` load of a window's CRC syndrome
     - argued in *Mutation survivors answered by assertions*, Survivors of
       seeds 2 and 3 (strobes)
   * - s3-17
     - ``phase_value < offset`` inverted in ``lifo_branch_address``
     - argued there (mirror of the LIFO)
   * - s3-100
     - the spill copy loaded with every symbol, not only the last
     - replay ``s3-100``: the copy check, 12 of 12
   * - s3-105
     - reset value of ``decision_load`` inverted
     - replay ``s3-105``, 12 of 12
   * - s4-24
     - bit 0 of ``compare_12`` inverted at ``$signed(compare_12) >= 0``
     - proof ``inner_at_least_zero``
   * - s4-100
     - ``read_issue`` stuck at 1 in the load of ``eg_rd_addr``
     - replay ``s4-100``: ``read_address_with_read``, 12 of 12
   * - s4-109
     - ``backward_hold`` in every cycle of sub-windows 1 to 27
     - replay ``s4-109``: ``held_word_taken_next``, 12 of 12
   * - s5-15, s6-15
     - ``clk_b`` of a clock root's mux stuck at 0 (``clk_in``) or inverted
       (``clk_dec``)
     - replay in the scan-mode bench, 2 of 2 each
   * - s6-5, s6-29
     - bits of ``compare`` in ``max4`` at ``>= 0``, and of the difference
     - proofs ``max4_at_least_zero`` and ``max4_difference_stuck``
   * - s6-90, s6-100, s6-106
     - a macro or buffer clocked while idle
     - replay with the power-intent checks, 12 of 12 each

The first failure of the new entries is in ``clean``, as the first spill
beat is taken::

   PASS  99 (spill copy of the fill target loaded in every cycle) in scppm_slice_tb: caught by 12 of 12 runs, first test=clean (exit 1): [40500] %Error: survivor_checks.sv:35: Assertion failed in scppm_slice_tb.dut.u_channel_memory.u_copy_checks.unnamedblk1: ... spill copy of buffer 0 changed outside its last symbol (0 to 1)
   PASS  s3-100 (spill copy loaded with every symbol, not only the last) in scppm_slice_tb: caught by 12 of 12 runs, first test=clean (exit 1): [43500] ...

**Copy check (99, s3-100).** Each channel buffer keeps a copy of the spill,
fixed and limit setting, taken when its 1,680th symbol is taken (*Design
review*, DR-5). The limit field takes the iteration count at the buffer's
``dec_done`` as well, and the CRC flag is taken only at ``dec_done``
(*SCPPM decoder slice: specification*, Iteration count in the last beat).
Decode control reads the spill copy only at decode start, after the last
symbol, so a copy loaded more often gives the same decode, and both
mutants change only power. ``buffer_copy_checks`` in
``tests/survivor_checks.sv`` is bound into ``channel_memory`` and fails when
a copy changes at any other edge. It sees only a change of value, which
every run gives at its first spill beat.

**92.** The argument of *Mutation survivors of the frozen RTL* stands, since
the fold left the packer and the read timing as they were. The changed term
decides only when the last word of a codeword arrives in a ``clk_out`` slot
with 1 to 31 bits in the packer. The read of the last word is issued in the
cycle after a slot and arrives five cycles later, off the slot phase.
``packer_slot_check`` in the same file fails a run in which the last word
arrives in a slot with 1 to 31 bits packed, and none of the 12 runs does in
either grade. In a probe copy that printed every arrival of a last word,
``clean`` showed two (12 bits packed), ``backpressure`` seven (12 and 44)
and ``fifo`` six (12), all outside a slot. Replayed with the checks bound
in, 92 survives all 12 runs, as it must.

**Caught by the bench.** s3-92 and s4-3 (the ingress read slot inverted
outright and through ``in_toggle_seen``) are now caught in their draws by the
``fixed`` run, whose ``out_last`` cycle check came with release 1.1's bench
(``codeword 4: out_last at 59232, the model's 6 iterations give 59228``).
s4-25 is caught by ``reset``, as *Survivors of the seed 4 draw* made it.
They stay in the replay.

Replay list
-----------

The bare numbers of the replay named the draw of *Mutation survivors of
the frozen RTL*. Release 1.0's sign-off already drew 98 as 99, and release
1.1's ECO drew 110 as 111. The seed keys had not been checked against a new
draw.

.. list-table::
   :header-rows: 1

   * - entry
     - change to the list
     - reason
   * - 110
     - now ``111``
     - the same change, numbered 111 since release 1.1's ECO
   * - 98
     - now ``99``, with the copy check
     - the same change, numbered 99 since release 1.0's sign-off
   * - 99 (``crc_tail``)
     - retired
     - its edit matched no code since ``WINDOWS`` = 1 rewrote the compare
       (b8e054e), it was never in the list, and no draw of the folded RTL
       has it
   * - 15
     - retired
     - the SE pin of an interleaver bank's clock gate is in no draw of the
       folded RTL, and 15 is now a caught clock-mux fault
       (``gated_edge_enabled`` stays replayed by ``s2-8``)
   * - s2-5
     - now ``s2-8``
     - the same change, numbered 8 in the folded seed 2 draw
   * - s3-100
     - placed as the draw has it, in the list
     - the copy loads with every symbol, not in every cycle; the copy check
       catches it
   * - s4-14
     - retired
     - the channel buffer gate's ``ENA`` is in no draw of the folded RTL, and
       14 is now a caught CRC weight bit
   * - s6-15, s6-90, s6-100, s6-106
     - unchanged
     - the folded seed 6 draw is release 1.5's, and the entries replay on
       the trunk

The bench with the power-intent checks became the bench with every bound
check of ``tests/`` (``tests/power_intent_checks.sv`` and
``tests/survivor_checks.sv``), and a file that the testbench already lists
is taken once, so that the replay keeps working if the checkers join the
bench's file list. ``make check-survivors`` with the list of 8c32a9b (run
on a63ff61 with the same files, before the commits) replayed 20 survivors
and the three unmutated benches::

   PASS  unmutated: all 12 runs pass
   PASS  unmutated scppm_slice_tb: all 12 runs pass
   PASS  unmutated scan_mode_tb: all 2 runs pass
   ...
   survivors: 23 passed, 0 failed

23 of 23 in 1 min 33 s at 1.0 GHz and in 1 min 45 s at 1.25 GHz (the bench
at 0.8 ns). Named alone, 92, s3-12, s3-17 and s3-103 survive all 12 runs.
``make check-comparators`` proved all six comparators in both grades, and
with ``CHECKS_COMPARATOR_FAULT=1`` all six proofs failed, as they must.
``sign_at_least_zero`` (s2-30 of the earlier seed 2 draw) is in no draw of
the folded RTL and stays proved.

Open
----

- The bound checks, the power-intent checks among them, are not in the
  sign-off bench, so the sign-off command's mutation check does not count
  them. ``tests/survivor_checks.sv`` is run only by ``make
  check-survivors``, not by the bench's checker targets.
- 92, s3-12, s3-103 and s3-17 keep written arguments, not proofs. The
  sign-off command's own proofs of them ran out of time.
- The copy check sees a load only when it changes the value, and the
  packer check holds the premise of 92 only in the bench's runs.
- Seeds 2 to 6 were drawn at 1.0 GHz only, and the replay was not run at
  ``WINDOWS`` 1 or 3.
