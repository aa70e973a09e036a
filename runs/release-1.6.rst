release-1.6: new layouts of both grades from the folded RTL, the release run
============================================================================

Release 1.6 is commit 421ba68: the trunk's RTL with the iteration count in
bits 27:24 of beat 78, both grades laid out anew on release 1.4's outline,
pin edges and layers, macro placement, grid, spare rule and chain plan
(``fold-1``). It was
cloned into a clean checkout, an empty build folder was linked as
``build``, and the run was

::

   make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8

which, for each grade in turn, synthesized the RTL, ran every layout stage
to GDS with the spare islands and the hold ECO, wrote the views, ran the
whole sign-off with ``--release``, the nine own checks, every bench run with
the order check and the power-intent checks bound in, and their five broken
copies.

The whole runs with ``--record`` that renewed ``runs/signoff.csv`` are
``signoff-14`` (1.0 GHz, layout of a76e0b6) and ``signoff-16`` (1.25 GHz,
layout of 67cb54a). The commits from a76e0b6 to 421ba68 change the
rehearsal stage, the make rules of the bound checkers, the survivor replay
and its checks, report targets, the equivalence jobs' thread count, records
and documents. No RTL, bench, constraint or base layout script changed, and
the hold targets' file changed only in its 1.25 GHz entry, with which
``signoff-16`` was built.

Results
-------

The release run on 421ba68 passed both grades, in 89.2 minutes (5,351 s), exit 0 (``runs/excerpts/release-1.6-signoff.txt``,
``runs/excerpts/release-1.6-own-checks.txt``)::

   == signoff, grade 1g0
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS scppm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 9 passed, 0 failed
   faults: 5 caught, 0 missed
   == signoff, grade 1g25
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS scppm_slice_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 9 passed, 0 failed
   faults: 5 caught, 0 missed

Its figures are those of ``signoff-14`` and ``signoff-16``: setup +45.2 ps
and +39.7 ps at SS in ``func``, hold +4.2 ps and +8.3 ps at FF, cell area
15,223 and 15,692 um2, power 67.915 and 85.612 mW. Sign-off counts 29
passed here against 28 in the recorded runs, since here the record check
compares with them and passes.

Both final DEFs are byte for byte those of the recorded runs:
``d78a825b...`` for the 1.0 GHz grade and ``eb9d16f3...`` for the 1.25 GHz
grade (the chain tables' hashes are in the excerpt). In the ``backpressure``
run of each grade's bench with the checkers bound in, 7 counts were taken
at drain start and 1 decode ended before beat 78 of its buffer's previous
codeword left, the order case's condition; the other eleven runs take 1 to
6 counts each. The five broken copies were each caught by the check named
for them (order rule, order reached, macro gate after a request, macro
request for a buffer in use, buffer gate shut after its hold).

``make handoff`` on the release checkout (exit 0) wrote each grade's
routed database, DEF, GDS, LEF, Liberty and SPEF at SS and FF, final
netlist, both modes' SDC, the four standalone SDC files, the chain table
and the spare list (2,952 spares in 102 islands and 3,042 in 105, none in
use), with a manifest of release 1.6, grade and commit, and both modes' SDC
equal to those that the release run's sign-off read. ``make
check-handoff-sdc`` read the standalone SDC back for each grade: 56 of 56
slack figures equal to the sign-off SDC's within 0.01 ps in each
(``runs/excerpts/release-1.6-handoff.txt``).

The LEF abstracts are not release 1.5's (286d1313... and 2e78a5a0...
against 7023150c... and 523c450f...). The outline and each pin's edge and
layer are the same, but the pin placer put the pins of the new layouts
beside their logic: 106 of 113 pins of the 1.0 GHz grade moved along their
edge, by up to 96.7 um, and 91 of the 1.25 GHz grade's, by up to 36.7 um,
and the order along the edges changed. This was seen only here, after the
release run, and is listed open.

CI from a fresh clone of 421ba68 in an empty environment (``.ci/run``)
passed in 1,510 s (25 min 10 s), beside the release run, with the order
case at ``WINDOWS`` 1, 2 and 3, each grade's bench with the checkers and
their broken copies (5 caught, 0 missed), placement, the floorplan check,
placed equivalence and the early run of both grades.

Not run or not checked
----------------------

- The pin positions were not held to release 1.5's: 106 of 113 pins of the
  1.0 GHz LEF and 91 of the 1.25 GHz LEF moved along their edges (up to 96.7
  and 36.7 um), and the order along the edges changed. The two grades'
  LEF abstracts also differ from each other, as they did in releases 1.3 to
  1.5, so the specification's one slot for either grade holds for the
  outline and edges only.
- The rehearsal's sign-off was not run on either release 1.6 base; its
  stage and own checks were (``rehearsal-2``).
- The order and power-intent checkers are not in the sign-off bench, which
  refuses a bind. They ran beside it as above.
- The 1.0 GHz layout keeps release 1.4's hold targets, although
  ``margin-3`` asks 1 ps less (``fold-1``).
