mend-1: four RTL faults mended, both grades laid out once
=========================================================

Release 1.6's RTL had four faults and its equivalence job ran weaker than
stated. All five are mended together (RTL in 9c2ae95, the proof in d62c954),
and both grades are laid out once from the mended RTL with release 1.6's
flow, constraints and settings (``make GRADE=... FLOW_THREADS=7 final
views``). Each fault has a check that fails on the RTL before the mend
(9c2ae95^, with its own cases where the cases changed) and passes after it.
The checks were run on 9c2ae95^ from scratch copies of its RTL, never by
checking it out.

The faults and their checks
---------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - check
     - 9c2ae95^
     - 9c2ae95 and later
   * - the all-zero word passes the CRC, so input with every slot value equal
       (no light, a saturated detector, one slot lit) leaves as a passing
       frame of zeros after one iteration
     - CRC-32/MPEG-2: preset all ones; window 0 clears its syndrome share to
       0xE5E59769; model, cases and specification with it
     - bench run ``hard``, which plays the ``dark`` case first and fails on
       any expected or received beat with ``out_crc_pass`` set
     - fails at codeword 0 beat 0 (``out_crc_pass`` 1)
     - passes, 474 beats of six codewords with ``out_crc_pass`` 0, every
       codeword at the limit of 8
   * - at full rate every credit comes 6 ``clk_in`` cycles after its beat,
       after the reset grant and after each stall
     - a pool of 7 credits
     - every counted credit against its own beat's acceptance plus 5
       cycles, with no exception for a busy line, in all 12 runs
     - all 12 runs fail: credit for beat 0 in cycle 8, due by 7
     - all 12 pass; the longest credit time is 5
   * - the interleaver's bank gates are shut through reset, so the first bank
       edge of the first decode gives the macro a stale access and loads
       ``rdata`` without a read
     - every gate open through reset (bank gates and three edges after,
       SISO window gates while ``rst`` is high)
     - ``make check-powerup``: 12 modules in a random power-up state, seeds
       1 to 8, ``WINDOWS`` 1 to 3, one codeword at limit 1 beat by beat
     - 30 of 288 runs fail, all ``read_word_after_read`` in an interleaver
       bank (every ``sram_256x64`` seed, ``interleaver`` seeds 4 and 8)
     - 288 of 288 pass
   * - the four interleaver wrappers have no test enable
     - ``scan_en`` connected, as in the channel memory
     - ``make check-scan-mode``: in shift every gate, the 12 macros'
       included, rises once per ``clk_scan`` cycle with its functional enable
       forced to 0
     - every shift run fails at the four interleaver macro gates
     - 12 of 12 runs pass (``WINDOWS`` 1 to 3, shift and capture, two and
       four states)
   * - ``golden_x`` was ``dont_care`` whenever the reference named an
       undriven or x net, and the only such lines were the four undriven test
       enables
     - ``golden_x`` free; an undriven line fails the target before the proof
     - ``make equivalence``
     - the target stops on the four undriven lines
     - the synthesized netlist is proved in 24 s; the placed netlists in CI
       and the final netlists in the own checks of both grades

The stall case of the credit rule is timed in the ``fifo`` run (6,697 beats
sent at full rate after its four stalls, all at 5 cycles) and in
``workload`` (3,346 after two stalls). The credit after the reset grant is
the first beat's in every run.

A 7-credit pool keeps one beat per ``clk_in`` cycle: the codeword spacing of
the ``workload`` run is 17,612 cycles, as with 8.

The layouts
-----------

.. list-table::
   :header-rows: 1

   * - grade
     - final DEF sha256
     - recorded run
     - setup SS ``func`` / ``shift``
     - hold
     - cell area
     - power
   * - 1.0 GHz
     - ``2e32c57c...``
     - ``signoff-17``, ``SIGNOFF PASS``, 28 passed
     - +45.9 ps / +4.42 ns
     - +8.6 ps (FF)
     - 15,205.6 um2
     - 67.98 mW
   * - 1.25 GHz
     - ``7277c964...``
     - ``signoff-18``, ``SIGNOFF PASS``, 28 passed
     - +45.3 ps / +4.45 ns
     - +8.6 ps (FF)
     - 15,635.2 um2
     - 85.25 mW

Both layouts met timing in the flow's own timer after the hold ECO, before
sign-off (1.0 GHz +32.9 ps setup and +9.2 ps hold, 1.25 GHz +44.8 and +8.7
ps), and ``signoff --only slack,electrical`` passed on each before the whole
runs. The own checks passed 10 of 10 on each (the power-up runs are the
tenth), the bench with the bound checkers 12 of 12 and all five broken copies
were caught. Cells after layout are 95,300 and 97,448, with 2,585 and 2,290
hold buffers (``make report-growth``). The 1.0 GHz ``clk_dec`` insertion at
SS is 342.8 ps, 7.2 ps under its limit, at an interleaver wrapper's request
register. The 1.25 GHz grade has 98 spare islands (2,832 spares) against
105 in release 1.6, since the grid islands follow each global placement.

Clocks
------

``make check-skew`` at SS and FF, with the macros as sinks (ps). The
excerpts ``own-checks-17.txt`` and ``own-checks-18.txt`` hold the lines.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz SS
     - 1.0 GHz FF
     - 1.25 GHz SS
     - 1.25 GHz FF
   * - ``clk_dec`` insertion / skew
     - 342.8 / 58.5
     - 198.9 / 31.0
     - 334.1 / 50.8
     - 198.0 / 33.5
   * - ``clk_in`` insertion / skew
     - 303.9 / 6.6
     - 174.6 / 5.7
     - 308.1 / 5.9
     - 177.7 / 5.3
   * - ``clk_out`` insertion / skew
     - 305.3 / 0.7
     - 170.3 / 0.9
     - 285.8 / 3.6
     - 164.9 / 4.4
   * - crossing ``clk_dec`` / ``clk_in`` (4,102 pairs)
     - 23.3
     - 18.2
     - 15.2
     - 11.3
   * - crossing ``clk_dec`` / ``clk_out`` (1,471 pairs)
     - -23.1
     - -16.5
     - 21.0
     - 16.1

Interfaces
----------

``make report-ports`` on both layouts (excerpts ``mend-1-ports-1g0.txt``
and ``mend-1-ports-1g25.txt``) gives every interface in both modes at both
corners with positive setup and hold. The worst hold is +13.0 ps (1.25 GHz
scan inputs, ``shift``, FF) and the 1.25 GHz scan inputs keep +44.7 ps of
setup at SS in ``func``. The integration notes carry the ``func`` table.

Mutation
--------

The sign-off draw caught 28 of 30 and 16 of 20 in both grades, with lines
and branches covered at 99.8% and 99.0%. Two survivors are new, both on
lines that the mend touched: 21 holds outer window 1's gate open (the
``active`` term of its enable stuck at 1), and 94 inverts the reset value of
the outer SISO's ``backward_end`` strobe. Their answers are in
``mutants-6``.

Unchecked and weak
------------------

- The SISO window gates' hold-open through reset changes no run: the
  power-up runs with ``inner_window``, ``outer_window``, ``window_lifo``,
  ``inner_siso`` or ``outer_siso`` random pass on 9c2ae95^ too.
- The power-up runs count the assertions from ``Er``; before that the
  flushing edges compare with power-up samples.
- The bench does not time the credits of beats that waited through a stall
  and came back before the freed buffer was seen (5 of 7 per stall in
  ``workload``).
- The sign-off command still refuses the bound checkers in its bench: tried
  on 4435048 with both files in the bench's file list, ``design`` failed on
  ``bench/inside`` (3 places).
- The metal-only rehearsal was not run on these layouts.
- The pins were placed anew and not compared with release 1.6's, whose LEF
  was not kept.
