SCPPM decoder slice: integration notes
======================================

These notes are for the chip team that places twelve ``scppm_slice`` blocks.
Port behaviour is in the interface notes and the budgets in the
specification; this page gives what the chip must provide and what it gets.

Outline and pins
----------------

The block is a rectangle of about 1.6:1 with its long edge east-west. The
figures of the current layout are in the README. Pins are on M4 and M5:

- west: ``in_data``, ``in_tag``, ``in_valid``, ``in_credit``, ``clk_in_phase``
- east: ``out_data``, ``out_last``, ``out_crc_pass``, ``out_valid``,
  ``out_ready``, ``clk_out_phase``
- south: ``rst``, ``clk_dec`` (near the middle), ``clk_scan``, ``scan_mode``,
  ``scan_en``, ``scan_in``, ``scan_out``

Signals and clocks use M1 to M7. M8 and M9 are free for the chip's grid.

Clocks
------

The chip supplies ``clk_dec`` (1.0 GHz) and ``clk_scan`` (100 MHz, test
only). ``clk_in`` and ``clk_out`` are divided inside the block, so the chip
cannot balance them to the front end or the frame processor. The west and
east budgets therefore count from the ``clk_dec`` pin and already include
the divided trees' insertion delay. ``clk_in_phase`` and ``clk_out_phase``
tell the neighbours which ``clk_dec`` edges are divided edges.

Reset and phase across slices
-----------------------------

The twelve slices and their neighbours must share one divided-clock phase.
A reset realigns a slice's dividers to the edge ``E0`` at which ``rst`` is
first sampled high, so the chip must assert ``rst`` at every slice on an
edge with the same phase modulo four ``clk_dec`` cycles, also when it resets
one slice alone. After a slice's reset the front end must drop the credits
it held for that slice and restart at a codeword boundary.

Power
-----

The block's grid has M1 and M2 rails and straps on M5, M6 and M7. Its pins
are the M7 straps, 0.544 um wide at a pitch of 10.8 um: VSS at
x = 4.16 + 10.8k um and VDD at x = 9.56 + 10.8k um in die coordinates. The
chip's M8 straps land on these; the static IR-drop analysis of the block
feeds the grid where they cross. The limit of 3% per rail, with 3 mW per
macro, is shared between the block and the chip's grid, since their drops
add: the block's own drop is reported in the README, and the chip's grid
may use the rest.

Scan
----

Sixteen chains from ``scan_in[i]`` to ``scan_out[i]``, of 1,424 or 1,425
flops, stitched by location. The chain list (order and the inversion of
each flop, since the kit's scan flop has only an inverted output) is written
beside the netlist by the stitching stage. Two lock-up latches sit where a
chain crosses from one clock tree to another. In functional use
``scan_mode`` and ``scan_en`` must be 0.

Hand-off views
--------------

``make final`` writes the routed database and its DEF, the GDS, and the
netlist; ``make views`` adds the LEF abstract, the Liberty timing views at
SS and FF (each written in a session with one corner loaded), the SPEF at
each corner and the SDC for both modes.
