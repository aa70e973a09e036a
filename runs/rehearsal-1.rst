rehearsal-1: a metal-only fix on each spare base
================================================

The rehearsal shows on each grade's routed base that a small fix can be made
in metal only and signed off (*SCPPM decoder slice: specification*, Spare
cells and metal-only fixes). ``make rehearsal`` (``GRADE=1g25`` for the
second grade) runs the stage ``flow/spare_eco.tcl`` on the base's routed
database in ``$(BUILD)/rehearsal``, makes the final database, DEF, netlist,
SPEF and GDS with the flow's final step, signs the result off with the
grade's rehearsal configuration (``signoff/scppm_slice_rehearsal.toml``,
``signoff/scppm_slice_1g25_rehearsal.toml``: the grade's limits, settings
and goals, and ``[frozen]`` from the base's routed DEF keeping
``base_layers``, ``pins``, ``pin_order`` and ``outline``), and runs the scan
flush, equivalence and skew checks on it. The function is unchanged, so
equivalence is against the base's synthesis. It is a run record, not a
release.

The fix
-------

The stage rebuilds the gated register ``u_outer_siso.g_window[1].u_window.
total[1][0]`` (behind ``u_outer_siso.g_window[1].u_clock_gate``) and its
five-gate input cone from one grid island within reach, chosen by the
script from the base (nearest island with the masters, within 30 um):

.. list-table::
   :header-rows: 1

   * - original cell
     - master
     - spare, 1.0 GHz (island ``g064b``)
     - spare, 1.25 GHz (island ``g054b``)
   * - cone XOR
     - ``XOR2x2``
     - ``XOR2xp5``
     - ``XOR2xp5``
   * - cone AND-OR
     - ``AO21x1``
     - ``AO22x1``, one input pair at the island's TIEHI
     - the same
   * - cone AND
     - ``AND2x2``
     - ``AND2x2``
     - ``AND2x2``
   * - two cone inverters
     - ``INVx1``
     - ``INVx2``
     - ``INVx2``
   * - the register
     - ``SDFHx1``
     - ``SDFHx1``
     - ``SDFHx1``

The spare flop takes the nearest leaf of the register's own gated branch
(``clknet_leaf_35_u_outer_siso__0088_`` and ``clknet_leaf_19_...``), the
nearest scan-enable leaf, and its input cone from the original cone's three
input nets. Its output takes the register's six functional loads. The
original register and cone stay in place, and the register keeps only its
chain successor. The spare flop is spliced into a chain of 1,424 flops
(chain 11 after position 1,006 at 1.0 GHz, chain 9 after position 497 at
1.25 GHz), which then holds 1,425, so the 16 chains stay within one flop,
and the stage writes the new chain table. No hold buffer was needed from the
island. Each stage took under a minute (56 and 58 s), and 15 nets were
rerouted in each grade (6 new, 9 with changed connections; the 1.25 GHz
router redrew one neighbour's wires as well).

Fix paths against the base, worst slack at each end, ps:

.. list-table::
   :header-rows: 1

   * - path
     - check
     - 1.0 GHz base / rehearsal
     - 1.0 GHz detour
     - 1.25 GHz base / rehearsal
     - 1.25 GHz detour
   * - into the register (``func``)
     - setup SS
     - +717.1 / +737.5
     - +5.8 um
     - +531.8 / +543.5
     - +6.3 um
   * - into the register (``func``)
     - hold FF
     - +40.6 / +45.4
     - +4.7 um
     - +45.9 / +45.6
     - -8.2 um
   * - out of the register (``func``)
     - setup SS
     - +216.5 / +200.5
     - +6.9 um
     - +161.6 / +157.4
     - +4.1 um
   * - out of the register (``func``)
     - hold FF
     - +51.2 / +57.4
     - +6.9 um
     - +50.0 / +51.3
     - +4.2 um
   * - scan input (``shift``)
     - hold FF
     - +20.3 / +19.8
     - +12.8 um
     - +27.4 / +28.6
     - +0.7 um
   * - scan output (``shift``)
     - hold FF
     - +20.3 / +12.8
     - 
     - +27.4 / +25.0
     - 

The detours stay under 13 um. By the specification's detour table a
fractional-drive spare costs about 1.4 to 1.7 ps per um at SS, so these paths
needed about 20 ps of setup slack and had hundreds. The register was chosen
for its slack (the stage takes the register by name and checks that it has
setup to spare), so this rehearsal does not test a fix on a critical path.

Sign-off
--------

Both whole runs (``make rehearsal SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record``,
out folders ``build/rehearsal/signoff/full`` and
``build/1g25/rehearsal/signoff/full``) ended ``SIGNOFF PASS`` with 29
passed, the ``frozen`` check among them
(``runs/excerpts/rehearsal-1-1g0.txt``, ``rehearsal-1-1g25.txt``)::

   SIGNOFF PASS scppm_slice_rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scppm_slice_1g25_rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz rehearsal
     - 1.25 GHz rehearsal
   * - ``frozen``: cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - ``frozen``: nets rerouted
     - 15
     - 16
   * - setup, ``func`` SS (base)
     - +46.9 ps (+46.9)
     - +44.0 ps (+44.0)
   * - hold, worst (base)
     - +8.0 ps (+8.0)
     - +7.8 ps (+7.8)
   * - cell area, power (base)
     - 15,196.5 um2, 68.12 mW (68.12)
     - 15,693.2 um2, 84.88 mW (84.88)
   * - own checks (scan flush, equivalence, skew)
     - 3 of 3
     - 3 of 3

The runs recorded their figures under the rehearsal configurations' names
in ``runs/signoff.csv``. The scan flush shifted 256 bits through all 16
chains with the spliced spare (1,424 to 1,425 flops), and the skew check
read the same figures as the base. The own equivalence check pairs
registers by name, and with the spare flop under a name that synthesis never
gave it the run gave no answer, so it reads a copy of the final netlist in
which the spare flop and the register that it stands for swap names
(``scripts/rehearsal_equivalence.py``); sign-off's own ``equiv`` passed on
the netlist as it is. A first whole run of the 1.0 GHz rehearsal was ended
by the kernel for lack of memory while the release run ran beside it, and
the run above is its repeat. Each whole run took about 50 minutes at four
jobs beside other runs.

Checks seen failing
-------------------

- The stage stops when no island is in reach (``REHEARSAL_REACH=3``,
  FLW-0986), on a register with too little setup (FLW-0982) and on a
  register behind no clock gate (FLW-0983).
- The chain table writer refuses a splice into a chain of 1,425 flops and
  wrong neighbours; the name-swapped copy fails on a missing register.
- ``make check-scan`` with the base's chain table on the rehearsal netlist
  fails with 132 mismatches in chain 11.
- The summary fails when island hold buffers would take a base over 4,000.

Not checked
-----------

- One register and a five-gate cone, not the 40 gates and 8 registers the
  spares are sized for. No hold select on an ungated leaf was exercised.
- The rehearsal's fix paths had large slack, so the detour figures of the
  specification were not tested on a path near the goal.
