Runs
====

One row a run that decided something; its record is the file named in the
first column. Slack in ps at SS; hold at the corner named; area is cells and
macros.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
   * - ``synth-1``
     - 8bb412f
     - synthesis
     - +147.6 (no wires)
     - 0
     - not run
     - not run
     - not run
     - 20,851.6
   * - ``lanes-1``
     - 919a4ca
     - model only
     -
     -
     -
     -
     -
     -
   * - ``place-1``
     - 6437cd9
     - placement
     - +22.2 (``clk_out``)
     - 0
     - not run
     - not run
     - not run
     - 20,851.6
   * - ``signoff-1``
     - f8cb9c1
     - GDS, whole sign-off
     - +92.0
     - 0
     - +5.1 (worst of SS and FF)
     - 0
     - 0
     - 15,872 cells
   * - ``signoff-1`` (second run: ``signoff-2``, PASS)
     - f8cb9c1, 0eee4fc
     - whole sign-off, recorded
     - +92.0
     - 0
     - +5.1
     - 0
     - 0
     - 15,872 cells
   * - ``mutants-1`` (run ``sig-1``)
     - a62f1a3 (RTL and bench)
     - function checks, mutants
     -
     -
     -
     -
     -
     -
   * - ``signoff-3`` (PASS)
     - 4031fce
     - GDS, whole sign-off, recorded
     - +61.2
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 15,862 cells
   * - ``views-1`` (check fails on ``out_ready``)
     - 4031fce
     - hand-off views read back
     -
     -
     -
     -
     -
     -
   * - ``views-2`` (check passes)
     - 0192a3f
     - hand-off views read back
     -
     -
     -
     -
     -
     -
   * - ``eco-1`` (sign-off ``signoff-4``, PASS)
     - 47022c9
     - GDS after the hold ECO, whole sign-off
     - +61.1
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - 16,013 cells
   * - ``eco-1`` (recorded: ``signoff-5``, PASS; ``own-checks-5``, all 7 pass)
     - 47022c9, views 0192a3f
     - whole sign-off, recorded, own checks
     - +61.1
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - 16,013 cells
   * - ``shift-1`` (scan mode with ``scan_en`` free, on the ``eco-1`` layout)
     - e030cae
     - timing groups of sign-off
     - +61.1
     - 0
     - +14.8 (FF), ``scan_en`` +27.9 (SS)
     -
     -
     - 16,013 cells
   * - ``growth-1`` (cells by class; chains by clock-gate branch, sign-off ``layout-2``)
     - 029c449
     - GDS after the hold ECO, timing and layout groups
     - +170.7
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 15,720 cells
   * - ``mutants-2`` (survivor replay, 8 of 8 verdicts)
     - bfb91f3, aa089c7
     - RTL, bench
     -
     -
     -
     -
     -
     -
   * - ``windows-1`` (``WINDOWS`` 1, 2, 3 against the model)
     - b8e054e, aa089c7
     - RTL, bench, synthesis
     -
     -
     -
     -
     -
     - 47,678 / 84,459 / 135,250 cells after synthesis
   * - ``drc-1`` (four further draws, 235 of 416 windows)
     - 029c449
     - DRC
     -
     -
     -
     -
     - 0
     -
   * - ``signoff-6`` (recorded, PASS; ``own-checks-6``, all 7 pass)
     - 029c449 layout; RTL of cf397d7 (sign-off), aa089c7 (own checks)
     - whole sign-off, recorded, own checks
     - +170.7
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 15,720 cells
   * - ``release-1.0`` (``--release``, PASS; own checks 8 of 8; review draws ``review-mutants``, ``review-drc``)
     - b5ac48b
     - clean checkout to GDS, whole sign-off, own checks, hand-off
     - +170.7
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 15,720 cells
   * - ``mutants-3`` (seed 4 survivors: replay 16 of 16 verdicts, four comparator proofs)
     - ecb2f11
     - RTL, bench, synthesis
     -
     -
     -
     -
     -
     - netlist byte for byte unchanged
   * - ``handoff-sdc-1`` (standalone SDC per mode and corner, read back against sign-off's)
     - 1.0 layout (b5ac48b), sign-off ``signoff-6``
     - hand-off SDC read back
     -
     -
     -
     -
     -
     -
   * - ``eco-fixed-1`` (fixed-iteration ECO stage; sign-off ``eco-2`` recorded, PASS; ``eco-own-checks-1``, all 6 pass)
     - ECO stage of 94988fd, rebuilt byte for byte by 4b30907; patched copy of 10ab9e5
     - ECO on the release 1.0 database to GDS, whole sign-off of the ECO configuration, own checks
     - +170.7
     - 0
     - +13.1 (FF)
     - 0 (incremental)
     - 0
     - 15,723 cells
   * - ``release-1.1`` (``--release``, PASS for both configurations; own checks 8 of 8 and 6 of 6; hand-off)
     - eb09f8e
     - clean checkout to GDS, ECO, both whole sign-offs, own checks, hand-off
     - +170.7
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 15,723 cells
   * - ``eco-replay-1`` (survivor replay 16 of 16 and comparator proofs 4 of 4 in the patched copy)
     - dadffec
     - patched RTL and bench
     -
     -
     -
     -
     -
     -
   * - ``eco-windows-1`` (patched bench at ``WINDOWS`` 1, 2 and 3 with the fixed runs: 24 of 24 pass)
     - 7ebe8a9 and the watchdog change that follows it
     - patched RTL and bench
     -
     -
     -
     -
     -
     -
   * - ``eco-review-mutants`` (ECO mutation check, seed 5: 29 of 30 and 20 of 20; survivor 15 open)
     - 744580f
     - patched RTL and bench
     -
     -
     -
     -
     -
     -
   * - ``scan-mode-1`` (scan-mode bench, three roots in shift and capture; replay 18 of 18 verdicts with ``s5-15``)
     - ee33269
     - RTL, scan-mode bench
     -
     -
     -
     -
     -
     -
   * - ``power-1`` (power by class, unit, macro and clock gate of release 1.1, ``eco-2``)
     - 6e3f831 (script); layout of eb09f8e
     - power of a whole sign-off run
     -
     -
     -
     -
     -
     - 53.14 mW cells' part
   * - ``hold-study-1`` (hold before each repair, flow timer against sign-off, macro inputs, placement buffers)
     - 6e3f831 (scripts); layout of 029c449
     - scratch timing sessions on the release 1.0 stages
     -
     -
     - +13.1 (FF, sign-off)
     -
     -
     -
   * - ``layout-3`` (first whole sign-off of the release 1.2 layout; record failed, figures moved)
     - a057445
     - synthesis to GDS, whole sign-off
     - +44.5
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 14,947 cells
   * - ``signoff-7`` (release 1.2 layout, release 1.1's outline, ``--record``: PASS, 28 passed)
     - 101ff92
     - synthesis to GDS, whole sign-off
     - +38.8
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 14,934.9 cells
   * - ``growth-3``, ``growth-4`` (cell growth; 3,410 hold buffers in both)
     - 101ff92 and aa2a3aa
     - routed layouts
     -
     -
     -
     -
     -
     -
   * - ``windows-2`` (bench at ``WINDOWS`` 1, 2 and 3 with the macro gates: 24 of 24)
     - 5c45746
     - RTL and bench
     -
     -
     -
     -
     -
     -
   * - ``release-1.2`` (``--release``: PASS, 29 passed; own checks 8 of 9, views read-back fails at SS; hand-off, 56 of 56 SDC figures equal)
     - aa2a3aa
     - clean checkout to GDS, whole sign-off, own checks, hand-off
     - +38.6
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 14,938.7 cells
   * - ``grade-1`` (1.25 GHz grade: synthesis at 0.8 ns, placed timing and cones, trials ``trial-1`` FAIL at -12.5 ps and port skew, ``trial-2`` FAIL at the ``scan_en`` port buffer)
     - 46fddc6 to 1b01516
     - whole sign-off without ``--record``
     - +30.8 (trial-2)
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 15,432.4 um2
   * - ``margin-1`` (flow timer against sign-off per endpoint class on ``trial-1``)
     - 46fddc6
     - routed layout
     -
     -
     -
     -
     -
     -
   * - ``views-3`` (views read-back of release 1.2 traced; check reads the layout as the views were written)
     - aa2a3aa
     - views and routed layout
     -
     -
     -
     -
     -
     -
   * - ``signoff-8`` (1.25 GHz grade, ``--record``: PASS, 28 passed; own checks 9 of 9)
     - a4fac75
     - clean stages to GDS in the working build, whole sign-off, own checks
     - +49.0
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 15,432.7 um2
   * - ``signoff-9`` (1.0 GHz grade, ``--record``: PASS, 28 passed; own checks 9 of 9)
     - a4fac75 (layout of release 1.2)
     - whole sign-off, own checks
     - +38.6
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 14,938.7 um2
   * - ``growth-5``, ``power-3`` (1.25 GHz grade: 3,969 hold buffers; power by class, 40.05 mW of cells)
     - a4fac75
     - routed layout, ``signoff-8``
     -
     -
     -
     -
     -
     -
   * - ``drc-s21`` (1.25 GHz grade, DRC with seed 21: 0 judged markers, 84 more windows)
     - a4fac75
     - routed layout
     -
     -
     -
     -
     - 0
     -
   * - ``release-1.3`` (first attempt on 0d6e44d: 1.0 GHz PASS, 29 passed, own checks 9 of 9; 1.25 GHz FAIL, build folder fault)
     - 0d6e44d
     - clean checkout to GDS, whole sign-off, own checks
     - +38.6 (1.0 GHz)
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 14,938.7 um2
   * - ``release-1.3`` (``--release`` on 1243353: PASS for both grades, 29 passed each; own checks 9 of 9 each; 86.5 min)
     - 1243353
     - clean checkout to GDS, whole sign-off, own checks
     - +38.6 (1.0 GHz), +49.0 (1.25 GHz)
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 14,938.7 and 15,432.7 um2
   * - ``spares-1``, first bases (``base1`` runs: 1.0 GHz FAIL on cell area 15,217 um2 against 15,100; 1.25 GHz 4,171 hold buffers)
     - e8ba7b5
     - whole sign-off
     - +45.8 (1.0 GHz), +27.0 (1.25 GHz)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 15,217 and 15,540 um2
   * - ``margin-2`` (``make margin`` on both first bases; excerpts ``margin-2-1g0.txt``, ``margin-2-1g25.txt``)
     - e8ba7b5
     - routed layout, flow against sign-off per endpoint class
     - 
     - 
     - worst class 5.6 (1.0 GHz), 6.3 (1.25 GHz) optimistic
     - 
     - 
     - 
   * - ``signoff-10`` (1.0 GHz second base, recorded: FAIL on cell area 15,399 um2 against 15,393.9)
     - a1bba64
     - whole sign-off
     - +174.3
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 15,399 um2
   * - ``signoff-11`` (1.0 GHz spare base, recorded: PASS, 28 passed; own checks 9 of 9)
     - 4a59bdd
     - whole sign-off
     - +46.9
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 15,196.5 um2
   * - ``signoff-12`` (1.25 GHz spare base, recorded: PASS, 28 passed; own checks 9 of 9)
     - 4a59bdd
     - whole sign-off
     - +44.0
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 15,693.2 um2
   * - ``release-1.4`` (``--release`` on ddaaa4f: PASS for both grades, 29 passed each; own checks 9 of 9 each; 96.7 min; DEFs byte for byte those of ``signoff-11`` and ``signoff-12``)
     - ddaaa4f
     - clean checkout to GDS, whole sign-off, own checks
     - +46.9 (1.0 GHz), +44.0 (1.25 GHz)
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 15,196.5 and 15,693.2 um2
   * - ``rehearsal-1`` (metal-only fix on each base: PASS for both, 29 passed each, ``frozen`` 0 cells changed, 15 and 16 nets rerouted; own checks 3 of 3 each)
     - 7eabea9
     - rehearsal ECO on the routed base, whole sign-off, own checks
     - +46.9 (1.0 GHz), +44.0 (1.25 GHz)
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 15,196.5 and 15,693.2 um2
   * - ``eco-iterations-1`` (iteration-count ECO stage on each spare base: 45 and 49 spares, 104 and 107 nets rerouted, 0 router violations, 3 and 2 island hold buffers; fix paths at least +201.0 and +89.7 ps at SS)
     - 20d2c22
     - metal-only ECO on the routed base, fix-path timing
     - +46.9 (1.0 GHz), +44.3 (1.25 GHz)
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 15,196.5 and 15,693.2 um2
   * - ``eco-3`` (1.0 GHz ECO layout, recorded: PASS, 29 passed, ``frozen`` 0 cells changed, 104 nets rerouted; own checks 9 of 9)
     - 20d2c22
     - whole sign-off
     - +46.9
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 15,196.5 um2
   * - ``eco-4`` (1.25 GHz ECO layout, recorded: PASS, 29 passed, ``frozen`` 0 cells changed, 107 nets rerouted; own checks 9 of 9)
     - 20d2c22
     - whole sign-off
     - +44.3
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 15,693.2 um2
   * - ``release-1.5`` (``--release`` on db6df02: PASS for both ECO configurations, 30 passed each; own checks 9 of 9 each; 86.6 min; base DEFs byte for byte release 1.4's, 1.0 GHz ECO DEF byte for byte ``eco-3``'s)
     - db6df02
     - clean checkout to GDS, ECO stage on each base, whole sign-off of each ECO layout, own checks
     - +46.9 (1.0 GHz), +44.3 (1.25 GHz)
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 15,196.5 and 15,693.2 um2
   * - ``mutants-4`` (seed 6 draw on the 1.0 GHz ECO configuration, six survivors: replay 23 of 23 in the trunk and both patched copies, six comparator proofs)
     - c095c88
     - RTL and bench of the patched copies, own checks
     -
     -
     -
     -
     -
     - sign-off bench, RTL and layouts unchanged
   * - ``eco-order-check`` (whole order rule of the iteration count, bound into the patched bench: 12 of 12 runs per grade; fault 10 of 12 fail)
     - a4cf40a
     - patched bench
     -
     -
     -
     -
     -
     - sign-off bench, RTL and layouts unchanged
   * - ``rehearsal-2`` (rehearsal stage on the first release 1.6 bases: register search and chain place; 7 and 6 spares, 16 and 15 nets rerouted, 0 cells changed; own checks 4 of 4 each, mapped equivalence included; sign-off not run)
     - 75b67a8, cd8e8de
     - rehearsal ECO on the routed base, own checks
     -
     -
     -
     -
     -
     - 0 cells added, removed, resized or moved
   * - ``mutants-5`` (folded RTL: function checks of both grades, 28 of 30 and 16 of 20, coverage 99.8 / 99.0%; seeds 2 to 6 drawn again; replay 23 of 23 per grade with the copy check, comparator proofs 6 of 6)
     - 8c32a9b
     - function checks, mutation draws, survivor replay
     -
     -
     -
     -
     -
     - sign-off bench and RTL unchanged
   * - ``signoff-13`` (1.0 GHz, first layout of the folded RTL: FAIL, clock slew 88.9 ps at TT on a macro gate's leaf, and record)
     - eff4b7b, 0b884b7
     - sign-off
     - +49.4 ps
     - 0
     - +4.0 ps
     - 0
     - 0
     - 15,231.4
   * - ``signoff-14`` (1.0 GHz layout of release 1.6, recorded: PASS, 28 passed; own checks 9 of 9; ``fold-1``)
     - a76e0b6
     - sign-off
     - +45.2 ps
     - 0
     - +4.2 ps
     - 0
     - 0
     - 15,222.7
   * - ``signoff-15`` (1.25 GHz, first layout of the folded RTL, recorded: PASS, 28 passed, but 4,210 hold buffers over 4,000; ``margin-3`` read on it)
     - 0b884b7
     - sign-off
     - +39.7 ps
     - 0
     - +9.6 ps
     - 0
     - 0
     - 15,800.1
   * - ``margin-3`` (hold need by class on ``signoff-14`` and ``signoff-15``: 1.0 GHz 4.2 / 4.6 ps, 1.25 GHz 4.5 / 4.8 ps at registers / macros; excerpts ``margin-3-1g0.txt``, ``margin-3-1g25.txt``, ``fold-1``)
     - b9ef05d
     - timer comparison
     -
     -
     -
     -
     -
     - 1.25 GHz targets 14.5 / 15 ps
   * - ``signoff-16`` (1.25 GHz layout of release 1.6, recorded: PASS, 28 passed, 2,384 hold buffers; own checks 9 of 9; ``fold-1``)
     - 67cb54a
     - sign-off
     - +39.7 ps
     - 0
     - +8.3 ps
     - 0
     - 0
     - 15,691.7
   * - ``release-1.6`` (``--release`` on 421ba68: PASS for both grades, 29 passed each; own checks 9 of 9 each; checkers 12 of 12 and 5 broken copies caught each; 89.2 min; DEFs byte for byte those of ``signoff-14`` and ``signoff-16``; hand-off; pins moved)
     - 421ba68
     - release run, hand-off
     - +39.7 ps
     - 0
     - +4.2 ps
     - 0
     - 0
     - 15,222.7 and 15,691.7
   * - ``signoff-17`` (1.0 GHz layout of release 1.7 from the mended RTL of 9c2ae95, recorded: PASS, 28 passed; own checks 10 of 10; checkers 12 of 12, 5 broken copies caught; 2,585 hold buffers; ``mend-1``)
     - a2331c2
     - sign-off
     - +45.9 ps
     - 0
     - +8.6 ps
     - 0
     - 0
     - 15,205.6
   * - ``signoff-18`` (1.25 GHz layout of release 1.7, recorded: PASS, 28 passed; own checks 10 of 10; checkers 12 of 12, 5 broken copies caught; 2,290 hold buffers; ``mend-1``)
     - a2331c2
     - sign-off
     - +45.3 ps
     - 0
     - +8.6 ps
     - 0
     - 0
     - 15,635.2
   * - ``mend-1`` (the four RTL faults and the equivalence job: each check fails on 9c2ae95^ and passes after; both grades laid out once; clocks of every domain and crossing at SS and FF; interfaces)
     - 9c2ae95 to 73943d3
     - layout, sign-off, own checks
     - +45.9 and +45.3 ps
     - 0
     - +8.6 ps
     - 0
     - 0
     - 15,205.6 and 15,635.2
   * - ``mutants-6`` (default draw on 9c2ae95, both grades: 28 of 30, 16 of 20; new survivors 21 and 94 answered by bound checks, replay 25 of 25)
     - f398aac
     - mutation replay
     -
     -
     -
     -
     -
     -
   * - ``release-1.7`` (``--release`` on 69c1501: PASS for both grades, 29 passed each; own checks 10 of 10 each; checkers 12 of 12 and 5 broken copies caught each; replay 25 of 25; 101.7 min; DEFs byte for byte those of ``signoff-17`` and ``signoff-18``; hand-off, standalone SDC 56 of 56 each; a first run on 80064a3 stopped in the 1.25 GHz sign-off)
     - 69c1501
     - release run, hand-off
     - +45.9 and +45.3 ps
     - 0
     - +8.6 ps
     - 0
     - 0
     - 15,205.6 and 15,635.2
   * - ``seam-1`` (second window seam at ``WINDOWS`` = 3: case ``seam`` and bench run ``seam``; the broken copy ``seam-backward`` fails at codeword 0 beat 0; ``make windows-checkers`` 30 of 30)
     - 9debdac
     - simulation, model
     -
     -
     -
     -
     -
     -
