Interleaver distance and the lane map
=====================================

Writing the reference model from the specification showed an error floor.
With lane ``l`` of every word of an inner sub-window holding inner offset
``j + 9l``, two outer words of one sub-window whose input errors sit at the
same place in their words put their ten inner flips in pairs at most 8 bits
apart, and the accumulator turns each pair into a short run of changed
symbols. Outer input bits 1,006 and 1,801 (words 201 and 360, lanes 2, 3, 5,
6, 7) changed only symbols 966, 969, 975, 978 and 981.

The distance of every weight-2 input pattern was enumerated in the model
(``symbol_distances``), and a per-word lane map ``sigma_j`` was chosen by a
swap-based local search with fixed seeds; the affine family
``(a*l + r) mod 10`` reached only 10.

.. list-table::
   :header-rows: 1

   * - figure
     - lane ``j + 9l``
     - lane ``j + 9 sigma_j(l)``
   * - weight 2, all 3,168,903 pairs: least distance (count)
     - 5 (2,520)
     - 12 (504)
   * - weight 1, all 2,518 bits
     - 7
     - 9
   * - weight 3 within 60 steps
     - 14 (4)
     - 15 (1)
   * - weight 4 within 60 steps
     - 19 (335)
     - 16 (55)
   * - failed codewords, seeds 1000 to 1049, Ks 3.5, Kb 0.3, f 0.1, limit 8
     - 23 of 50
     - 5 of 50

The weight-1 and short weight-4 figures got worse; a search that also
weighted single errors reached 10 there but left more pairs at 12, so the
table above was kept. The single-error distance of 9 comes from the inner
code's free end and no lane map removes it. Four of the five remaining
failures at this channel are decodes that do not converge; one stays on a
distance-13 pair. The model check ``weight_two_distance`` fails below 12
and was seen to fail on the old map.
