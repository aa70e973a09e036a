rehearsal-2: the metal-only fix stage on the release 1.6 bases
==============================================================

Release 1.6 lays both grades out anew from the RTL with the iteration count
folded in, so the rehearsal stage (``make rehearsal-layout``) has to work on
bases that it has never seen (*SCPPM decoder slice: specification*, Spare
cells and metal-only fixes). We ran it and its own checks on the first
release 1.6 layout of each grade, one grade at a time with four threads
(``FLOW_THREADS=4``, and the equivalence jobs' thread count of the tool
include set to 4). The stage and checks are those of commits 75b67a8 and
cd8e8de, and the run folders are ``build/rehearsal`` (1.0 GHz) and
``build/1g25/rehearsal`` (1.25 GHz). The rehearsal's sign-off was not run.
It is a run record, not a release.

Bases
-----

.. list-table::
   :header-rows: 1

   * - grade
     - sha256 of the base's ``6_final.def``
   * - 1.0 GHz
     - ``d78a825bb8cce9a82eadf151ab19c4943569e247db557e6d5e0c73f444d45e66``
   * - 1.25 GHz
     - ``91bdbc16e00856c6dc0bffb4b72afafa4736e2d0051aad75bf68d1d9a97f07f1``

Both bases may still be laid out again before the release, and then these
figures hold only for the layouts named here. The 1.0 GHz base was replaced
once while we worked (the first one had ``6_final.def`` sha256
``714ade826e748e157109bd6c6d433ef222c94f15b8a1d2fc2ec6fa1218289864``), and
the rehearsal was run again from ``rehearsal-layout`` on the second.

Changes to the stage
--------------------

The stage rebuilt a fixed register, ``u_outer_siso.g_window[1].u_window.
total[1][0]``, chosen on release 1.4's netlist. In the 1.25 GHz netlist of
release 1.6 its input cone starts with an ``XOR2x2`` fed by an ``AO32x1``,
for which no spare master stands, so the stage stopped::

   [ERROR FLW-0984] Rehearsal: the cone of u_outer_siso.g_window\[1\].u_window.total\[1\]\[0\]$_DFF_P_ has 1 gates that spares can take, under 3.

Without ``REHEARSAL_REGISTER`` the stage now judges the default register by
every condition that it needs (scan flop in a chain, clock gate, cone of 3
to 6 gates that spares can take, functional loads, 100 ps of setup, a grid
island within 30 um) and, where one fails, takes the first register that
passes in name order from the default on. A register given by name must
still pass, and the run with the default given on the 1.25 GHz base stopped
with the same FLW-0984.

The stage used to leave the old register in its scan chain and splice the
spare flop into the shortest chain. The old register then drove its chain
successor's scan input, and the register-paired proof below, on a trial
copy in which the old register was named ``rehearsal_displaced_total``,
found no partner for it and gave no answer (exit 2, unmatched registers,
one point resting on the old register; excerpt in the tool log).

The spare flop now takes the register's scan input and all of its loads,
including the scan load, so the old register drives nothing. The chain table
keeps its lengths (1,424 to 1,425 flops) with the spare in the register's
row. On the first 1.0 GHz base the splice had run 65 um through the spare,
against 8.5 um at most now.

The fix
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.25 GHz
   * - register
     - ``total[1][0]`` of outer window 1, the default
     - ``total[5][0]`` of outer window 1 (default passed over on FLW-0984, 48 registers passed over in all)
   * - setup at D in the base (flow constraints)
     - +718.4 ps
     - +541.1 ps
   * - island, distance from the logic
     - ``g043b``, 4.2 um
     - ``g054a``, 10.3 um
   * - cone and spares
     - ``XOR2xp5``, ``AO21x1`` (as ``AO22x1``), ``BUFx2`` (a repair buffer of the base), ``AND2x2``, two ``INVx1`` (as ``INVx2``)
     - ``XOR2x2`` (as ``XOR2xp5``), ``AO21x1`` (as ``AO22x1``), ``AND2x2``, two ``INVx1`` (as ``INVx2``)
   * - spares used (gates, flop, buffers)
     - 7 (6, 1, 0)
     - 6 (5, 1, 0)
   * - loads moved (functional, scan)
     - 6, 1
     - 3, 1
   * - place in the chain
     - chain 7, position 928
     - chain 9, position 641
   * - nets rerouted (new, connections changed)
     - 16 (7, 9)
     - 15 (6, 9)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - hold buffers, island and base (limit 4,000)
     - 0 and 2,710
     - 0 and 4,210, over the limit by the base alone
   * - stage wall time
     - 76 s
     - 73 s

The net counts are those of ``def_changes.txt``, which lists nets only. The
cell counts come from a comparison of the two DEFs' components (base copy
``base.def`` against the rehearsal's DEF), not from sign-off's ``frozen``
check, which was not run.

Fix paths against the base, worst slack at each end, ps (base / rehearsal),
with the change in pin-to-pin length of the path from the same start:

.. list-table::
   :header-rows: 1

   * - path
     - check
     - 1.0 GHz
     - detour
     - 1.25 GHz
     - detour
   * - into the register (``func``)
     - setup SS
     - +718.4 / +735.7
     - +1.9 um
     - +541.1 / +543.0
     - +7.5 um
   * - into the register (``func``)
     - hold FF
     - +43.7 / +51.7
     - -4.0 um
     - +47.5 / +45.6
     - +8.7 um
   * - out of the register (``func``)
     - setup SS
     - +259.3 / +248.4
     - +4.8 um
     - +113.7 / +102.2
     - +5.8 um
   * - out of the register (``func``)
     - hold FF
     - +50.9 / +55.4
     - +4.5 um
     - +50.9 / +56.1
     - +5.8 um
   * - scan input (``shift``)
     - hold FF
     - +19.1 / +27.6
     - +8.3 um
     - +23.8 / +21.7
     - +5.0 um
   * - scan output (``shift``)
     - hold FF
     - +24.6 / +23.1
     - +6.9 um
     - +18.1 / +22.4
     - +8.5 um

As in rehearsal-1, both registers have hundreds of ps of setup, so the
detour figures of the specification were not tested near the goal.

Own checks
----------

``make rehearsal-own-checks`` passed 4 of 4 in each grade (4 min 15 s and
4 min 39 s):

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 GHz
     - 1.25 GHz
   * - scan flush (``check-scan``)
     - pass, 16 chains, 256 bits each
     - pass, 16 chains, 256 bits each
   * - equivalence, spare and register names swapped (``equivalence``)
     - equivalent, exit 0
     - equivalent, exit 0
   * - equivalence through the register map (``rehearsal-equivalence-mapped``)
     - equivalent, exit 0
     - equivalent, exit 0
   * - ``clk_dec`` skew SS / FF (``check-skew``)
     - 57.9 / 32.4 ps
     - 48.3 / 36.5 ps
   * - ``clk_dec`` insertion SS (``check-skew``)
     - 320.2 ps
     - 327.6 ps

The skew check on each base itself gave the same figures (folders
``base_checks`` beside each rehearsal).

The mapped check writes ``register_map.tsv`` from the stage's record and a
copy of the netlist in which the old register, which still holds the RTL
name, is named ``..._displaced``, since the map's renaming refuses a name
that an instance holds. ``make equivalence-mapped`` then names the spare
flop after the RTL register and proves the copy against the trunk's
synthesis of the grade, registers paired one to one. The 1.0 GHz map::

   instance    register
   spare_g043b_SDFHx1_1    u_outer_siso.g_window\[1\].u_window.total\[1\]\[0\]$_DFF_P_

Both grades' proofs were equivalent (exit 0) in strict mode, register by
register, with ``scan_en`` held at 0, and each took under 10 s. Two bad inputs on the 1.0 GHz rehearsal, run by
hand in ``build/rehearsal/equivalence_bad``, failed:

.. list-table::
   :header-rows: 1

   * - input
     - verdict
   * - two registers swapped: the spare named ``total[1][1]`` and the real ``total[1][1]`` (first renamed in the copy) named ``total[1][0]``
     - not equivalent (exit 1), 19 points differ (``class_metric[1][0]`` and others), 10 s
   * - wrong register: the unused spare flop ``spare_g043b_SDFHx1_0`` named ``total[1][0]``
     - no answer (exit 2), a load rests on the real spare, which has no partner, 1 min 45 s

The release 1.6 base of the 1.25 GHz grade
------------------------------------------

The 1.25 GHz grade was routed again from global routing with lower hold
targets (``fold-1``), so its final base is ``eb9d16f3...``
(``eb9d16f3a0c665edd7b417d1234369505dd6cc1eef16e4bbaf612621b11087e8``), the
layout of ``signoff-16``. The stage and its own checks were run again on it
at 67cb54a (``make GRADE=1g25 FLOW_THREADS=4 rehearsal-layout`` and
``rehearsal-own-checks``). The stage took the same register
(``total[5][0]`` of outer window 1, 48 passed over), 6 spares of island
g054a, 15 nets rerouted (6 new, 9 with changed connections) and chain 9 at
position 641; its fix paths kept +543.6 ps of setup at SS into the register
(base +541.4 ps) and +101.9 ps out of it (base +116.0 ps), and the worst hold
at FF was +21.7 ps on the scan input. The own checks passed 4 of 4, both
equivalence proofs EQUIVALENT. The 1.0 GHz base did not change after this
record was made (``d78a825b...`` is the layout of ``signoff-14``).

What failed on the way
----------------------

- On the first 1.0 GHz base (sha256 714ade82...) the old stage built the
  layout (17 nets, one island hold buffer, splice into chain 12), and its
  own checks passed 2 of 3. The skew check failed at SS with ``clk_dec``
  insertion 373.5 ps at ``u_interleaver.g_direction[1].g_bank[1].u_sram.
  u_macro/clk`` (limit 350) and skew 103.7 ps (limit 80). That base was
  replaced before its own skew was taken, so we could not tell whether the
  base or the rehearsal caused it. It did not recur on the second base.
- The 1.25 GHz stage stopped on the default register (FLW-0984), which led
  to the register search.
- The mapped equivalence had no answer while the old register stayed in its
  chain, which led to the spare taking the register's chain place.

Not run or not checked
----------------------

- The rehearsal's sign-off was not run, so ``frozen`` and the other sign-off
  checks have not judged these layouts. The layout owner schedules it, one
  grade at a time:
  ``make GRADE=1g0 rehearsal SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` and
  ``make GRADE=1g25 rehearsal SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record``
  (out folders ``build/rehearsal/signoff/full`` and
  ``build/1g25/rehearsal/signoff/full``).
- The old register is left driving a net with no load. How sign-off reads
  that net has not been seen.
- The 1.25 GHz base holds 4,210 hold buffers against the limit of 4,000.
  The rehearsal adds none, and the figure belongs to the base.
