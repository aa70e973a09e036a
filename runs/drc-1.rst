drc-1: design rule check over the die
=====================================

Sign-off's ``drc`` runs the kit's deck on 84 of the die's 416 windows (26 x
16, each 9.82 x 9.99 um), drawn from a seed. The default draw of one run
left open whether the places where a layout most often breaks the rules had
been checked at all: the channels between the macro pairs, their mouths, the
macro edges, the pin edges and the densest logic. We ran the check with four
further seeds on the layout of commit 029c449 (the chains by clock branch),
each with its own output folder, and mapped every drawn window onto the
floorplan.

Runs
----

::

   signoff run signoff/scppm_slice.toml --only drc --seed N --out build/signoff/drc2-sN -j 4

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - windows
     - judged markers
     - markers in stock rules
     - seconds
   * - ``signoff-6``
     - default
     - 84
     - 0
     - 43,888
     - 1,112
   * - ``drc2-s11``
     - 11
     - 84
     - 0
     - 44,214
     - 693
   * - ``drc2-s12``
     - 12
     - 84
     - 0
     - 42,890
     - 929
   * - ``drc2-s13``
     - 13
     - 84
     - 0
     - 44,582
     - 948
   * - ``drc2-s14``
     - 14
     - 84
     - 0
     - 43,593
     - 787

Every run also passed its GDS items (no wire, via or pin of the database
missing from the GDS, no cell differing). The stock markers lie in the 12
or 13 rules that blocks from the stock flow break too, which sign-off counts
but does not judge. In ``drc2-s11`` they were, by rule: V4.M5.AUX.2 11,060,
V5.M6.AUX.2 7,171, M1.S.2 6,380, LIG.S.4-5 6,380, V6.M7.AUX.2 5,809,
V2.M3.AUX.2 5,429, M4.S.5 1,404, LIG.LISD.S.7 268, M5.S.5 192, V0.S.1 69,
M4.S.3 38, M4.S.4 14. No judged marker was found, so there was nothing to
fix.

Coverage
--------

``make drc-coverage DRC_RUNS="signoff-6 drc2-s11 drc2-s12 drc2-s13
drc2-s14"`` places each window by the M5 and M6 straps cut to it
(``scripts/drc_windows.py``) and classifies the die's windows from the final
DEF: a channel is the gap of less than 30 um between two macros of one row,
its mouth the window row beyond the gap's open end, a macro edge any window
that a macro boundary crosses, a pin edge any window that holds a pin, and
dense logic the 5% of macro-free windows with the most cells. It fails when
a class has no drawn window, and was seen to fail on a run folder without
windows and on one holding a single window.

::

   die: 26 x 16 = 416 windows, 235 drawn (56%)
   channel       16 of  30 drawn  covered
   mouth          7 of  12 drawn  covered
   macro edge    33 of 110 drawn  covered
   pin edge       8 of  16 drawn  covered
   dense logic   11 of  13 drawn  covered

The table of every window with its class and the runs that drew it is
``runs/excerpts/drc_windows.tsv``, and the map is ``doc/drc_windows.svg``.
Both are written by ``scripts/drc_windows.py`` (``make drc-coverage``) and
also hold the release's review draw (``review-drc``, seed 15, 0 judged
markers), which brings this layout to 252 drawn windows: 17 channel
windows, 7 mouths, 38 macro edges, 8 pin edges and 12 of the 13 densest.

Not checked
-----------

- 181 of the 416 windows were drawn by none of these five runs, and 164 by
  none with the review draw.
- The macros have no layout in the kit and are checked as their LEF pins
  only.
- The layout of ``eco-1`` (before the chains were re-ordered) had four draws
  of its own (``signoff-5``, ``drc-s11`` to ``drc-s13``, 226 windows, no
  judged marker); they do not count for this layout.
