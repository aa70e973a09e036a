seam-1: the second window seam at three windows
===============================================

At ``WINDOWS`` = 3 decode control carries four boundary metrics across the
second window seam, between windows 1 and 2 (*SCPPM decoder slice:
specification*, Decoder pipelines, Stored metrics). One of them is the inner
backward metric of symbol 1,120, the start of window 2. Window 2 writes it at
its first sub-window, and it ends window 1's backward recursion in the next
inner half-iteration. The one-line fault below passed all eight runs of
``make windows`` at three windows on a211356. This record gives the test
that now fails it, and what the test does not see. The RTL and the sign-off
bench's twelve runs are unchanged.

The fault
---------

In ``decode_control``, the register of the second seam's inner backward
metric loads in every cycle except the cycle of its capture::

   old: if (inner_backward_capture[1]) begin
   new: if (!(inner_backward_capture[1])) begin

The register then follows ``metric_wdata`` of inner window 2, which holds
the backward metric of the start of the sub-window that the window finished
last. At the next ``inner_start`` that is the start of window 2's last
sub-window (symbol 1,660), not symbol 1,120. So in every half-iteration
after the first, window 1's last sub-window starts its backward recursion
from a metric of the wrong place.

Why every run passed
--------------------

Window 1's last sub-window at three windows is 20 steps long (symbols 1,100
to 1,119), and the wrong metric changes inner extrinsic values near the seam.
The output is the decided bits, the CRC flag and the iteration count, and
every codeword of the existing cases reaches the same output at three
windows, whatever metric ends window 1 there. We checked this with the
model (below): the variant changes no beat of any of the 13 cases at three
windows.

The model's variant of the fault
--------------------------------

``model/make_cases.py`` has a variant of the inner SISO,
``SEAM_FROM_LAST_SUB_WINDOW``, which at three windows replaces the metric
carried to symbol 1,120 with the stored metric of symbol 1,660 before every
inner half-iteration. A scratch copy of the RTL with the fault, run against
expected beats that the model made under that variant, passed with all 316
beats of the four ``seam`` codewords equal. The same copy against the
model's own expected beats fails. This was run once, by hand, under the
windows top at three windows, and no target runs it.

The test
--------

- Case ``seam`` (``tests/cases``): table weight 2, spill 1, limit 8, and
  four codewords on the weak channel (Ks 3.5, Kb 0.30, f 0.10). The case
  takes the first four seeds from 1101 on whose codewords pass their CRC
  at three windows and whose output changes under the variant: 1104, 1107,
  1109 and 1116. At three windows they take 7, 5, 7 and 5 iterations. Under
  the variant they take 8, 7, 8 and 8, and 1104 and 1116 fail their CRC.
- Bench run ``seam``: random idle cycles at the front end and random
  ``out_ready``, every beat compared with the model's. It is not among the
  sign-off command's twelve runs. ``make windows`` and ``make
  windows-checkers`` run it at ``WINDOWS`` 1, 2 and 3, with the long
  watchdog.
- Model self-check ``seam_case_shows_the_second_seam_metric``: at three
  windows every codeword of the committed case passes its CRC and decodes
  otherwise under the variant. With the case's stream made of seeds 1101,
  1102, 1103 and 1105 instead, the check fails (run once, by hand).
- Broken copy ``seam-backward`` (``tb/checks.mk``, ``make windows-faults``,
  in ``make ci``): the fault's line in a copy of the sources. The copy must
  fail the ``seam`` run at three windows with a beat mismatch.

Results
-------

On 9debdac (0ea1a3e's case, bench and broken copy, and 9debdac's windows
lists):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make model``
     - 43 passed, 0 failed (the seam case's self-checks included)
   * - ``make windows-checkers``
     - 30 of 30 runs pass. ``seam``'s longest spacing between ``out_last``
       beats is 30,260, 15,408 and 11,092 ``clk_dec`` cycles at ``WINDOWS``
       1, 2 and 3. The target took 8 min 22 s.
   * - ``make windows-faults``
     - ``seam-backward`` caught: ``codeword 0 beat 0: got crc_pass=0 ...,
       expected crc_pass=1`` at ``clk_dec`` cycle 17,652; 25 s

The model's sensitivity table for the case (*Simulation cases*, Sensitivity)
gives the variant's effect and one other variant's:

.. list-table::
   :header-rows: 1

   * - variant at three windows
     - output
   * - the metric carried to symbol 1,120 is that of symbol 1,660
     - changes at 4 of 4 codewords
   * - the same metric carried as 0
     - changes at none

What the test does not see
--------------------------

- The case is chosen with the fault's variant. It catches this fault through
  weak codewords whose decode near the threshold reacts to a wrong metric at
  the seam, not through a property that holds for any wrong metric. A
  decode control that carried 0 there would pass it. In a search of the
  model, other wrong metrics (those of symbols 1,150 and 1,630) changed the
  output of two of the four codewords each.
- A probe with the same broken-copy target on the other three registers of
  the second seam, each with its capture condition inverted in the same
  way: the ``seam`` run fails with the outer forward (codeword 0 beat 0)
  and the outer backward metric (codeword 1 beat 0), and passes with the
  inner forward metric. We did not examine whether any output can show that
  last fault. The probe's copies are not among the committed broken copies.
- The first seam and ``WINDOWS`` = 2 were not part of this work.
