release-1.7: the mended RTL in both grades, the release run
===========================================================

Release 1.7 is commit 69c1501: release 1.6's flow, constraints and settings
on the RTL of 9c2ae95, which mends four faults (``mend-1``), with the
equivalence job's ``golden_x`` free (d62c954), the bench of 12 runs that
checks the requirement's credit rule and the ``dark`` case, the power-up
runs and the scan-mode gate check among the own checks, and the bound checks
of the survivors of its draw (``mutants-6``). It was cloned into a clean
checkout beside the project's lock, an empty build folder was linked as
``build``, and the run was

::

   make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=7

which, for each grade in turn, synthesized the RTL, ran every layout stage
to GDS, wrote the views, ran the whole sign-off with ``--release``, the ten
own checks, every bench run with the order check and the power-intent checks
bound in, and their five broken copies. ``make handoff`` and ``make
check-handoff-sdc`` followed in the same checkout for each grade.

The recorded whole runs are ``signoff-17`` and ``signoff-18``, made on
a2331c2 with the layouts of 9c2ae95's RTL. The commits from a2331c2 to
69c1501 add the records, the bound checks and replay entries of survivors
21 and 94, and the hand-off manifest's release name. No RTL, bench,
constraint or layout script changed.

A first release run on 80064a3 was stopped during the 1.25 GHz sign-off, to
be made again on the commit with the survivors' checks and the manifest's
release name. Up to then it had rebuilt both final DEFs byte for byte and
passed the 1.0 GHz grade (``SIGNOFF PASS``, own checks 10 of 10, 5 broken
copies caught).

Results
-------

The release run on 69c1501 passed both grades in 101.7 minutes (6,104 s), exit 0
(excerpts ``release-1.7-signoff.txt`` and ``release-1.7-own-checks.txt``)::

   == signoff, grade 1g0
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS scppm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   survivors: 25 passed, 0 failed
   checks: 10 passed, 0 failed
   faults: 5 caught, 0 missed
   == signoff, grade 1g25
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS scppm_slice_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   survivors: 25 passed, 0 failed
   checks: 10 passed, 0 failed
   faults: 5 caught, 0 missed

Its figures are those of ``signoff-17`` and ``signoff-18``. Sign-off counts
29 passed against 28 in the recorded runs, since the record check compares
with them here and passes. Both final DEFs are byte for byte those of the
recorded runs: ``2e32c57c...`` (1.0 GHz) and ``7277c964...`` (1.25 GHz). The
survivor replay passed 25 of 25 in each grade, with m7-21 and m7-94.

Hand-off
--------

``make handoff`` wrote each grade's routed database, GDS, LEF, Liberty and
SPEF at SS and FF, final netlist, chain table, spare list and SDC files with
a manifest naming release 1.7 and commit 69c1501 (excerpt
``release-1.7-handoff.txt``). ``make check-handoff-sdc`` read 56 of 56
interface figures of the standalone SDC equal to sign-off's within 0.01 ps
in each grade (the same figures as the read-backs ``handoff-sdc-17.txt``
and ``handoff-sdc-18.txt`` on the working build). CI passed on the same
commit in 24 min 1 s beside this run (``ci-1.7.txt``).

Unchecked
---------

- The pins were placed anew and not compared with release 1.6's, whose LEF
  was not kept; the pin tables of this hand-off are committed for the next
  release (``pins-1.7-1g0.tsv``, ``pins-1.7-1g25.tsv``).
- The metal-only rehearsal was not run on these layouts.
