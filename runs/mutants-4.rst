Survivors of the seed 6 draw, on the patched RTL
================================================

A review draw of the mutation check on the 1.0 GHz ECO configuration
(``signoff run signoff/scppm_slice_eco.toml --only mutants --seed 6``, on
the release build of db6df02, whose design is the patched RTL of release
1.5) passed the check (2 of 2 items, 399 s) and left six survivors: 5, 15
and 29 of the whole draw and 90, 100 and 106 of the control draw
(``runs/excerpts/mutants-seed6.txt``). The RTL around each was read.

- Three change only power: a macro or a channel buffer is clocked while
  idle, and every port keeps its values. The specification promises the
  opposite (*SCPPM decoder slice: specification*, Clock gates), so each now
  fails a power-intent check (``tests/power_intent_checks.sv``), bound into
  the RTL for the replay only, in every run of the top-level testbench.
- One inverts the scan clock at the ``clk_dec`` tree's mux. It shows only in
  scan mode, and the scan-mode bench catches it in shift and in capture.
- Two are comparator input bits of the class metric's ``max4`` that the
  comparator never reads. They are proved with the other comparator bits.

The sign-off bench, RTL, patch, cases and layouts are unchanged: the
power-intent checks sit in a file that neither synthesis nor the sign-off
bench reads, since the RTL and bench of release 1.5 are frozen. The
sign-off command's draws will keep listing these survivors, as they keep
listing the ones that the RTL assertions answer.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - answer
   * - 5
     - bit 4 of ``compare`` inverted at ``$signed(compare) >= 0`` in
       ``max4`` of ``outer_window`` (window 1's class metric)
     - ``max4_at_least_zero`` in ``tests/comparator_bits.sv``: the
       comparator is proved equal to its changed copy (``make
       check-comparators``)
   * - 15
     - ``clk_b`` (``clk_scan``) inverted at pin B1 of the ``clk_dec`` tree's
       clock mux
     - replay ``s6-15`` in the scan-mode bench: ``clk_dec_root does not
       follow clk_scan`` in both runs
   * - 29
     - bit 3 of ``compare = a - b`` stuck at 0 in ``max4`` of
       ``outer_window`` (window 0's class metric)
     - ``max4_difference_stuck``: both readers of the difference (``>= 0``
       and ``< 0``) are proved equal to their changed copies; ``compare`` has
       no other reader in ``max4``
   * - 90
     - ``fill_request`` of buffer 0, macro 2 stuck at 1 in ``req_en``
     - replay ``s6-90`` with the power-intent checks: "macro request without
       a requester" in 12 of 12 runs
   * - 100
     - ``request_enable`` of the interleaver's bank (direction 1, bank 0)
       stuck at 1
     - replay ``s6-100``: "macro clock opened without a request" in 12 of 12
       runs
   * - 106
     - ``buffer_state[b] != FREE`` stuck at 1 in buffer 0's gate enable
     - replay ``s6-106``: "buffer clock open while the buffer stood free" in
       12 of 12 runs

Runs
----

``make check-survivors`` in the trunk and in the patched copy of each grade
(``make eco-source``, then the copy's own make; the bench at 1 ns and at
0.8 ns) replayed 20 survivors and the unmutated scan-mode bench and
testbench, the latter once with the power-intent checks bound in: 23 of 23
in each (82 s in the trunk, 90 s in the 1.0 GHz copy). With no
mutant on, all 12 runs pass with the power-intent checks, so none of them
fires on the design as it is. ``make check-comparators`` proved all six
comparators, and with ``CHECKS_COMPARATOR_FAULT=1`` (the change moved to
the sign bit) all six proofs failed, as they must.

``make eco-own-checks`` on c1c8e0d, in the release checkout brought to that
commit and reading the release run's 1.0 GHz ECO layout (DEF 30c90db6...,
unchanged), passed 9 of 9 checks with the replay at 23 of 23, in 12.6
minutes (``runs/excerpts/eco-own-checks-c1c8e0d.txt``). The same for the 1.25 GHz grade (DEF 4ce1bfcf..., unchanged): 9 of 9,
replay 23 of 23, in 13.6 minutes.

Not done
--------

- The release run of db6df02 ran the own checks before these entries
  existed (16 survivors replayed). The entries were run on the trunk and the
  patched copy as above, not in a new release run.
- The power-intent checks are not in the sign-off bench, so the sign-off
  command's mutation check does not count them.
- Only the 1.0 GHz ECO configuration was drawn with seed 6; the 1.25 GHz
  configuration has the same RTL and bench, and was not drawn again. Its
  copy replayed the same entries, 23 of 23.
