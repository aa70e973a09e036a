release-1.1: the release run
============================

Release 1.1 is commit eb09f8e. We cloned it into a clean checkout, linked
an empty build folder as ``build``, and ran the whole flow and both
sign-off configurations from nothing:

::

   git clone REPOSITORY release && cd release && ln -s EMPTY_FOLDER build
   make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8

``make signoff`` synthesized the RTL of release 1.0, ran every layout stage
to GDS with the hold ECO, and wrote release 1.0's views. It then applied
the patch to a copy of the checkout, synthesized the changed RTL, ran the
fixed-iteration ECO on release 1.0's final database, and wrote the ECO's
GDS and views. It ran the whole sign-off of release 1.0
(``signoff/scppm_slice.toml``) with ``--release`` and the eight own checks,
then the whole sign-off of the ECO (``signoff/scppm_slice_eco.toml``) with
``--release`` and the six own checks of the ECO layout. It took 4,412 s
(73.5 minutes) and exited 0.

Results
-------

::

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_codeword_cycles=17612 synth_cells=84459 die_area_um2=40809 core_area_um2=39034 cell_area_um2=15720 wire_length_um=6.0498e+05 power_mw=89.128 period_ns=1 setup_slack_ns=0.17066 hold_slack_ns=0.013056 timed_endpoints=1.1537e+05 exceptions=5 excepted_endpoints=0
   SIGNOFF PASS scppm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   survivors: 16 passed, 0 failed
   checks: 8 passed, 0 failed
   PASS  frozen       7 of 7 items passed, 398 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_codeword_cycles=17612 synth_cells=84063 die_area_um2=40809 core_area_um2=39034 cell_area_um2=15723 wire_length_um=6.0531e+05 power_mw=89.135 period_ns=1 setup_slack_ns=0.17066 hold_slack_ns=0.013056 timed_endpoints=1.1539e+05 exceptions=5 excepted_endpoints=0
   SIGNOFF PASS scppm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ECO checks: 6 passed, 0 failed

Both reports have ``release`` set and list no check as not run. Each record
check compared the run's figures with the run that recorded them
(``signoff-6`` and ``eco-2``), since the sign-off command refuses
``--record`` together with ``--release``. The ECO's ``frozen`` check
compared the ECO layout with release 1.0's final DEF of the same run, and
its goals held: 19 cells added, 43 nets rerouted, 0 moved, 0 removed.

The run rebuilt the same layouts. The final DEF of release 1.0 has the same
SHA-256 as the layout that ``signoff-6`` signed off (``d8a82bb9...``), the
ECO's DEF and netlist the same as those of ``eco-2`` (``dd00f379...`` and
``48f4203f...``), the synthesized netlist of release 1.0 is ``0c21c78b...``
and the patched copy's ``38c387a0...``. The excerpts are in
``runs/excerpts/release-1.1-signoff.txt`` and
``runs/excerpts/release-1.1-own-checks.txt``.

Hand-off
--------

On the release checkout, ``make handoff`` collected release 1.1's views,
chain table and standalone SDC into ``build/handoff``, with a manifest that
names release 1.1 and commit eb09f8e, and found both modes' SDC equal to
the files that the ECO's release sign-off read
(``runs/excerpts/release-1.1-handoff.txt``). Every reference pin of the
standalone SDC is the one that sign-off used. Every file has the SHA-256 of
the hand-off made from ``eco-2``'s layout in the working build, except the
GDS, which differs only in the date fields of its BGNLIB and BGNSTR
records. ``make check-handoff-sdc`` then read each standalone file back
against its sign-off SDC on the release's layout and sign-off parasitics:
all 56 worst slacks agree to 0.0000 ps.

Continuous integration
----------------------

``.ci/run`` ran in a fresh clone of 2183cc2 (the release commit with the
tool notes on the ECO) with an empty environment, with only ``PATH`` and
the KLayout Python path set. It installed nothing, because every package
was present, and it passed ``make ci`` in 10 min 55 s, the ECO's lock,
design and bench checks on the patched copy included (16 of 16 bench
items). After the records and two more make targets landed, it passed
again on 744580f in 11 min 7 s.

Review draw
-----------

After the release run, one more draw of the ECO's mutation check ran on
the patched copy with ``--seed 5`` (run ``eco-review-mutants``,
``runs/excerpts/eco-review-mutants.txt``): 29 of 30 caught (96.7%) and 20
of 20 in control logic. The one survivor, 15, ties the scan clock input of
``clk_in``'s clock mux (``u_clock_reset.u_in_mux.u_mux``, pin B1) to 0. It
shows only with ``scan_mode`` at 1, which the bench never sets: the RTL has
no scan chains, since they are stitched in the layout, and the project's
scan flush, which does clock the ``clk_in`` tree's flops of chain 0 from
``clk_scan``, runs on netlists. It has no test and is listed open.

Not run
-------

- No review draw of the DRC check was made on the release checkout; the
  ECO's sign-off drew its DRC windows with the default seed, as ``eco-2``
  did.
- In this run the survivor replay and the comparator proofs ran on release
  1.0's RTL only. They ran on the patched copy after it (run
  ``eco-replay-1``: 16 of 16 verdicts, 4 of 4 proofs) and are now among the
  ECO's own checks.
- ``WINDOWS`` = 1 and 3 were not laid out or signed off.
