signoff-1: first whole sign-off run of the frozen RTL
=====================================================

RTL at commit 149df9b (frozen); layout built by ``make final`` at commit
f8cb9c1 (eight threads); whole sign-off run, both modes, SS and FF, with
``signoff run signoff/scppm_slice.toml``; the project's checks by
``make own-checks`` on the same layout. The console outputs stand in
``excerpts/signoff-1.txt`` and ``excerpts/own-checks-1.txt``.

Layout
------

- Floorplan: core 250.992 x 155.520 um, 53.97% starting utilization,
  aspect 1.614; 22,788 flops on scan masters in 16 chains of 1,424 to
  1,425 flops with two lock-up latches.
- Clock tree (slow corner, placement wires): ``clk_dec`` latency 285.1 to
  301.4 ps; the divided trees start at the ``clk_dec`` mux.
- Global route: the first try of the frozen RTL left an overflow of 2 (one
  track short on M2 and on M4 in two gcells at (72.4, 55.9 to 57.6) um,
  inner SISO logic above the third column of channel-buffer macros). With a
  fifth of M2 held back instead of a quarter (as on M4), overflow was 0;
  the tightest gcell stood at 96%.
- Detailed route: 0 violations, 0 antenna violations. 101,334 logic cells,
  1.5% SLVT, 62.6% utilization after repair.

Stage timing after the final stage (extracted), worst slack in ps:

====== ====== ======= =====
mode   corner setup   hold
====== ====== ======= =====
func   SS     +77.1   +25.3
func   FF     +290.0  +10.3
shift  SS     +4354.8 +19.6
shift  FF     +4530.7 +4.2
====== ====== ======= =====

Sign-off
--------

27 checks passed; ``levels`` and ``faults`` were not applicable, and
``frozen``, ``antenna`` and ``rebuilt`` had nothing to judge. Failed:

- ``structure``: the two scan lock-up latches (``scan_chain0_lockup0``,
  ``scan_chain15_lockup0``) were not listed as allowed. They are now
  listed, with their reason (commit 0eee4fc).
- ``record``: no row in ``runs/signoff.csv`` yet; needs a run with
  ``--record``.

Figures: setup slack +92.0 ps, hold slack +5.1 ps, 92,568 timed
endpoints, power 89.5 mW, die 40,809 um2, core 39,034 um2, cell area
15,872 um2, wire 587,950 um, 84,459 cells after synthesis, 17,612 cycles
a codeword.

Own checks
----------

All five passed: skew and insertion (SS: ``clk_dec`` 38.1 ps skew, 300.0
ps insertion; crossings 23.5 and 24.7 ps), SLVT share 1.5%, scan flush of
all 16 chains on the placed and routed netlists, four-state reset, scan
capture hold +19.8 ps (SS) and +4.6 ps (FF).

What each open item needs
-------------------------

- The structure allowance and the recorded row: one more whole run with
  ``--record``, and ``runs/signoff.csv`` committed.
- Hold at FF: the thinnest paths come from ``scan_in[0]``; a larger hold
  margin on the scan inputs in the flow would widen them.

Second run (signoff-2)
----------------------

The same layout with the lock-up latches allowed (commit 0eee4fc), run
with ``--record``: ``SIGNOFF PASS``, 28 checks passed, the same figures;
``runs/signoff.csv`` holds them. Console output in
``excerpts/signoff-2.txt``.
