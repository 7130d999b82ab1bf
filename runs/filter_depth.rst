Filter depth
============

The first synthesis counts the cells, and the filter depth is then set within 64 to 128 entries so that the block comes nearest the planned 48,000 placed instances. We synthesized and placed the full RTL at the planned 96 entries (run r01), then at 92 and 88 with nothing else changed (r02, r03). Placed instances are the components of the placed DEF less the tap cells, banks included, before the clock tree and hold repair.

.. list-table::
   :header-rows: 1

   * - ``FILTER_DEPTH``
     - Synthesized cells
     - Filter cells
     - Flops
     - Placed instances
     - Worst setup slack after placement (ps)
   * - 96
     - 46,146
     - 24,446
     - 7,715
     - 49,727
     - +92
   * - 92
     - 45,219
     - 23,518
     - 7,587
     - 48,665
     - met
   * - 88
     - 44,731
     - 22,879
     - 7,459
     - 48,126
     - +63

At 96 entries the units came out as follows, against the plan's estimates of 9,350 flops and 45,500 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Plan (flops / cells)
   * - ``sq_intake``
     - 702
     - 318
     - 900 / 5,000
   * - ``sq_release`` with ``sq_status`` and ``sq_outq``
     - 16,167
     - 3,749
     - 4,600 / 16,000
   * - ``sq_filter``
     - 24,446
     - 3,212
     - 3,400 / 22,000
   * - ``sq_regs``
     - 1,614
     - 409
     - 450 / 2,500
   * - top level, bank wrappers, reset synchronizers
     - 3,217
     - 27
     -
   * - Total
     - 46,146
     - 7,715
     - 9,350 / 45,500

Synthesis optimizes across unit borders, so cells are assigned to units by their instance names and the split is approximate. The intake is smaller than planned because its holding register is the port 1 input register itself.

Each entry costs about 200 placed instances, so we took 88 entries (48,126 placed). The core's load queue has the same number of entries, which the interface document states. The clock tree and hold repair will add buffers, so the final count is expected a few hundred above this figure.

The left half of the picture in the run record Bank orientation shows the placement at 96 entries (run r01), with the banks still turned R90.

Depth after register clock gating
---------------------------------

Register clock gating removed the enable multiplexers of about 6,300 flops, and synthesis at 88 entries fell from 44,744 to 37,889 cells. The run full5 had also shown that the tree and hold repair add far more than a few hundred cells, so this time the depth was set by counting on the final layout, with taps, end caps and fillers left out and the six banks counted. Each depth was run from synthesis to the final stage with nothing else changed, on the commits named.

.. list-table::
   :header-rows: 1

   * - ``FILTER_DEPTH``
     - Commit
     - Synthesized cells
     - Flops
     - Placed instances, final
     - Hold buffers
     - Setup WNS, SS (ps)
   * - 88
     - 079b452
     - 37,889
     - 7,471
     - 43,948
     - 2,086
     - +62.5
   * - 100
     - 82fef21 with the depth changed
     - 40,354
     - 7,855
     - 46,974
     - 2,095
     - +43.2
   * - 104
     - 82fef21
     - 41,413
     - 7,983
     - 48,033
     - 2,266
     - +56.7
   * - 108
     - 82fef21 with the depth changed
     - 42,336
     - 8,111
     - 49,606
     - 2,024
     - +58.2
   * - 120
     - 079b452 with the depth changed
     - 45,757
     - 8,495
     - 52,773
     - 2,580
     - +59.4

The runs at 88 and 120 still had the intake's tag and key fields behind gates and the earlier tree settings, so they only set the scale, about 276 placed instances an entry. We took 104 entries, 33 instances above the plan. The setup figures are the flow's own at the final stage, not sign-off's.
