release-1.0: the release run
============================

Release 1.0 is commit b5ac48b. We cloned it into a clean checkout, linked
an empty build folder as ``build``, and ran the whole flow and sign-off from
nothing:

::

   git clone REPOSITORY release && cd release && ln -s EMPTY_FOLDER build
   make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8

``make signoff`` synthesized the RTL, ran every layout stage to GDS with the
hold ECO, wrote the hand-off views, ran the whole sign-off with
``--release``, and then ran the project's eight own checks. It took 41
minutes.

The release was meant to run with ``--release --record``. The sign-off
command refuses that pair before it runs any check ("CI and releases
compare figures with the record; write it in a run of your own"). The
record was therefore written by the whole run ``signoff-6`` on the same
layout (``runs/signoff.csv``), and the release run's ``record`` check
compares its figures with it.

A first release run on commit 19468b4 also passed, with 29 checks and
seven own checks. The survivors of the seed 2 and seed 3 mutation draws
were settled after it (assertions and the comparator proofs,
``runs/mutants-2.rst``). That changed the RTL's assertions but not the
netlist, so the release was run again on b5ac48b. Only that second run is
the release.

Results
-------

::

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_codeword_cycles=17612 synth_cells=84459 die_area_um2=40809 core_area_um2=39034 cell_area_um2=15720 wire_length_um=6.0498e+05 power_mw=89.128 period_ns=1 setup_slack_ns=0.17066 hold_slack_ns=0.013056 timed_endpoints=1.1537e+05 exceptions=5 excepted_endpoints=0
   SIGNOFF PASS scppm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   survivors: 11 passed, 0 failed
   checks: 8 passed, 0 failed

The report has ``release`` set and lists no check as not run. The own
checks reproduced every figure of ``own-checks-6``: skew and insertion,
an SLVT share of 0.5% of 101,000 cells, the scan flush of 16 chains, the
four-state reset, equivalence of the final netlist, and the views within
0.76 ps at SS and 0.32 ps at FF. Two checks are new since then. The replay
of ten mutation survivors passed 11 verdicts (the unmutated copy and ten
mutants), and the three comparator proofs passed. The excerpts are in
``runs/excerpts/release-1.0-signoff.txt`` and
``runs/excerpts/release-1.0-own-checks.txt``.

The rebuilt layout is the one that ``signoff-6`` signed off. The final
DEF, netlist, SPEF and Liberty views have the same SHA-256. The two GDS
files have the same length and differ only in the date fields of their
BGNLIB and BGNSTR records. Every other record is byte-identical.
``doc/layout.png`` is the release run's own picture, identical byte for
byte to the committed file.

Hand-off
--------

On the release checkout, ``make handoff`` collected the views into
``build/handoff`` and found that both modes' SDC equal the files that the
release run read (``runs/excerpts/release-1.0-handoff.txt``)::

   PASS  func.sdc is the constraints/func.sdc that sign-off read (build/signoff/full/report.json)
   PASS  shift.sdc is the constraints/shift.sdc that sign-off read (build/signoff/full/report.json)

Review runs
-----------

One more draw of each sampled check ran on the release checkout, each in
its own output folder:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - ``review-mutants``
     - ``--only mutants --seed 4``
     - pass: 26 of 30 (86.7%, 2 proved equivalent) and 18 of 20 in control
       logic (90%)
   * - ``review-drc``
     - ``--only drc --seed 15``
     - pass: 0 judged markers and 42,662 in stock rules, 84 windows

With the review draw, the DRC runs of this layout have drawn 252 of the
die's 416 windows. These include 17 of 30 channel windows, 7 of 12 mouths,
38 of 110 macro edges, 8 of 16 pin edges and 12 of the 13 densest
(``scripts/drc_windows.py``).

The review draw of the mutation check left six survivors, and this release
gives them no test. They are listed open:

- all: 3 (``u_ingress.in_toggle_seen`` inverted)
- all: 14 (pin ``ENA`` of the clock gate of channel buffer 0 stuck at 1).
  This is the same kind as ``s2-5``, which the clock gate assertion
  catches, but it was not replayed.
- all: 24 (bit 0 of an inner forward compare inverted)
- all: 25 (a constant bit of the ingress LLR table's write)
- control: 100 (``read_issue`` stuck at 1 as the condition of
  ``eg_rd_addr``)
- control: 109 (the inner ``backward_hold`` phase term stuck at 1)

Continuous integration
----------------------

``.ci/run`` ran in a fresh clone of b5ac48b with an empty environment,
with only ``PATH`` and the KLayout Python path set. It installed nothing,
because every package was present, and it passed ``make ci`` in 11 min 23
s. On 19468b4 it had passed in 10 min 51 s.

Not run
-------

- ``WINDOWS`` = 1 and 3 were not laid out or signed off (run
  ``windows-1``).
- The six survivors of the review draw have no test.
- 164 of the die's 416 windows were drawn by no DRC run of this layout.
