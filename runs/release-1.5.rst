release-1.5: the iteration count on both spare bases, the release run
=====================================================================

Release 1.5 is commit db6df02: release 1.4's trunk with the iteration-count
patch (``eco/iteration_count.patch``) and the metal-only ECO stage on each
grade's routed base (``runs/eco-iterations-1.rst``). It was cloned into a
clean checkout, an empty build folder was linked as ``build``, and the run
was

::

   make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8

which, for each grade in turn, synthesized the trunk RTL, ran every layout
stage of the base to GDS with the spare islands and the hold ECO, wrote the
base's views, applied the patch to a copy and synthesized it, ran the ECO
stage on the base's routed database, wrote the ECO's views, ran the whole
sign-off of the ECO configuration with ``--release`` and the nine own checks
on the ECO layout.

The whole runs with ``--record`` that renewed ``runs/signoff.csv`` for the
ECO configurations are ``eco-3`` (1.0 GHz) and ``eco-4`` (1.25 GHz), on the
ECO layouts of 20d2c22 with the patched copy of 6f03f35. The commits from
there to db6df02 change the make rules (the copy's source hash, the release
rule's order, the register-paired equivalence), the equivalence copy's
reading of lock-up latches, the records and the documents, and no layout
script, setting or patch line; the 1.0 GHz ECO DEF below is byte for byte
``eco-3``'s.

Results
-------

The release run on db6df02 passed both grades, in 86.6 minutes (5,197 s),
exit 0 (``runs/excerpts/release-1.5-signoff.txt``,
``runs/excerpts/release-1.5-own-checks.txt``)::

   == signoff, grade 1g0
   Iteration ECO: 3 hold buffers from the islands, 98 nets rerouted
   PASS  spare list: 45 of 2892 spares in use
   PASS  frozen       4 of 4 items passed, 242 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS scppm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks: 9 passed, 0 failed
   == signoff, grade 1g25
   Iteration ECO: 2 hold buffers from the islands, 100 nets rerouted
   PASS  spare list: 49 of 3042 spares in use
   PASS  frozen       4 of 4 items passed, 309 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS scppm_slice_1g25_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks: 9 passed, 0 failed

Its figures (``figures:`` lines of the excerpt) are those of ``eco-3`` and
``eco-4``: setup +46.9 ps and +44.3 ps at SS in ``func``, hold +8.0 ps and
+7.8 ps at FF, cell area 15,197 and 15,693 um2, power 68.128 and
84.887 mW. The sign-off counts 30 passed here against 29 in the recorded
runs, which wrote the record and so had the record check not applicable;
here it compares with them and passes.

Both base DEFs are byte for byte those of release 1.4 (cfa810f3... for the
1.0 GHz grade and dfc30b33... for the 1.25 GHz grade). The 1.0 GHz ECO DEF
is byte for byte that of ``eco-3`` (30c90db6...). The 1.25 GHz ECO DEF is
4ce1bfcf...; the hash of ``eco-4``'s DEF was not kept, so that layout is
compared by its stage summary instead: islands, masters, the cell list and
the nets are line for line those of ``runs/excerpts/eco-iterations-1-1g25.txt``
apart from the fix-path section, which the release run leaves empty since
it times no fix paths, and the stage's wall time; and the record check holds its figures to ``eco-4``'s. The chain
tables' hashes are in the excerpt.

``make handoff`` on the release checkout (exit 0, 799 s) wrote each
grade's views from the ECO layout: routed database, DEF, GDS, LEF, Liberty
and SPEF at SS and FF, final netlist, both modes' SDC, the four standalone
SDC files, the new chain table and the spare lists (``spares.tsv`` marks
the spares in use), with a manifest of release 1.5, grade and commit, and
both modes' SDC equal to those that the release run's ECO sign-off read.
The LEF of each grade is byte for byte release 1.4's (7023150c... and
523c450f...). ``make check-handoff-sdc`` read the standalone SDC back for
each grade: 56 of 56 slack figures equal to the sign-off SDC's within
0.01 ps in each (793 s and 758 s; ``runs/excerpts/release-1.5-handoff.txt``).
The standalone files are not byte for byte release 1.4's: their budgets
are, but each names as reference pin the leaf that the ECO sign-off took,
another register than in release 1.4 (the integration notes give one).

CI from a fresh clone of db6df02 with an empty environment (``.ci/run``)
passed in 997 s (16 min 37 s), beside the release run.

Not run
-------

- The base configurations were not signed off again in this run; the bases
  are byte for byte release 1.4's, whose release run ``release-1.4`` signed
  them off (``make base-signoff`` does it).
- Release runs cannot write the record, so the record check compares with
  ``eco-3`` and ``eco-4``.
- The fix paths were not timed in this run (``make eco-paths`` is not part
  of ``make signoff``); their figures are those of
  ``runs/eco-iterations-1.rst``.
