signoff-3: hold at the scan and ingress inputs, macro pair spacing
===================================================================

RTL at commit 149df9b (frozen). Layout built by ``make final`` at commit
4031fce (eight threads), whole sign-off run with ``--record``, both modes,
SS and FF. The project's checks ran by ``make own-checks`` on the same
layout (run ``own-checks-3``). Console outputs stand in
``excerpts/signoff-3.txt`` and ``excerpts/own-checks-3.txt``.

Cause
-----

Sign-off of the earlier layout (``signoff-2``) passed with +5.1 ps of hold
at FF, from ``scan_in[0]`` into the first flop of a chain in the ingress.
In shift, ``clk_scan`` reaches the ``clk_in`` and ``clk_out`` registers
through the scan side of their clock muxes. There they stand up to 40 ps
later against the mean arrival than ``clk_dec`` puts them in the flow's
own view, so every input into those domains read about 10 ps less hold at
sign-off than the flow had repaired to:

::

   HOLD 6.7 scan_in[0] -> u_ingress.credit_counted$_DFF_P_/SI
   HOLD 7.3 in_data[0] -> u_ingress.port_data[0]$_DFF_P_/D
   HOLD 7.5 in_data[3] -> u_ingress.port_data[3]$_DFF_P_/D

(shift mode, FF, routed layout of f8cb9c1, one corner in the session)

Fixes
-----

- The flow's constraints ask 15 ps more hold at ``scan_in`` and at the
  ingress and ``out_ready`` inputs, against the shift budget of 0 from the
  mean arrival (``-min -15``, as an added delay beside the functional
  budget). Setup budgets are unchanged.
- That moved placement, and global route came out one track short on M4
  at the mouth of the channel between the second buffer's middle macros.
  With 15% of M4 held back instead of a fifth, it routed, but the next
  floorplan change left the same gcell short on M2. The channels between
  two macro pairs carry two pin edges into 20 um, so their mouth blockages
  are now 10 um deep instead of 5. Overflow was 0, the tightest gcell 98%.
- The router's own report of the rebuilt layout held 6 spacing errors on
  M4, each between the blockages of the two macros of a pair, which stood
  20 nm apart. The pairs now stand on the first site that leaves the
  obstruction layers' widest spacing (24 nm on M4), 74 nm apart. The
  floorplan code had not changed since ``signoff-1``, so that layout held
  the same 6. Its record counted the router's log lines, not its report,
  and sign-off reads the macros as black boxes, so neither showed them.
  The route stage now fails on any violation in the router's report.

Results
-------

Stage timing after the final stage (extracted, both corners in one
session), worst slack in ps:

====== ====== ======= ======= ============= ============
mode   corner setup   hold    hold before   setup before
====== ====== ======= ======= ============= ============
func   SS     +49.0   +24.5   +25.3         +77.1
func   FF     +322.9  +8.2    +10.3         +290.0
shift  SS     +4396.3 +16.9   +19.6         +4354.8
shift  FF     +4551.5 +8.2    +4.2          +4530.7
====== ====== ======= ======= ============= ============

Sign-off, ``signoff-3``: **SIGNOFF PASS**, 28 checks passed; ``frozen``,
``antenna``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge,
and ``record`` wrote the figures to ``signoff.csv``.

==================== ============ ============
figure               signoff-2    signoff-3
==================== ============ ============
setup slack          +92.0 ps     +61.2 ps
hold slack           +5.1 ps      +6.3 ps
power                89.5 mW      89.5 mW
cell area            15,872 um2   15,862 um2
wire length          587,953 um   579,598 um
router violations    6 (blockage) 0
==================== ============ ============

The worst hold is now +6.3 ps at FF in both modes, from
``request_data[19]`` into ``wd_in[19]`` of the outer-to-inner interleaver
bank 0 macro. The scan and ingress inputs no longer lead the list. Setup
fell from +92.0 to +61.2 ps with the new placement; its worst path lies
inside the inner SISO's forward recursion (``alpha``).

Own checks (``own-checks-3``), all six passed:

- Skew within ``clk_dec`` 35.8 ps SS, 27.4 ps FF. Crossings
  ``clk_dec``/``clk_in`` -14.4 ps, ``clk_dec``/``clk_out`` 26.0 ps at SS.
  Insertion 306.4 / 279.5 / 297.4 ps at SS.
- SLVT 1.8% of 101,634 cells. Scan flush of 16 chains on the placed and
  routed netlists. Four-state reset passes for resets of 1 and 24 cycles.
- Capture mode hold +24.5 ps SS, +8.2 ps FF.
- The final routed netlist is proven equivalent to the RTL with
  ``scan_en`` held at 0, every compare point (``make equivalence-final``).
  Sign-off's own ``rtl`` check still leaves 40 of 69,916 points on random
  cycles.

Not done: hold above 10 ps at FF everywhere. The macro write-data inputs
lose about 7 ps between the flow's repair and the routed layout.
