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
