Bank orientation
================

The plan lets the floorplan stand the six banks upright, with channels of at least 14 um in front of their pins, or lay them R90, 6 to 8.4 um deep along the north and south edges with their pins facing the release band. Both were built from the same netlist (``FILTER_DEPTH`` 88, commit 6b24644) through placement, clock tree, routing and extraction with the same scripts, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - R90 banks
     - Upright banks
   * - Worst setup slack after placement, ideal clocks (ps)
     - +92
     - +118
   * - Wire length after placement (mm)
     - 364.9
     - 372.6
   * - Worst static drop, placement estimate at SS (mV)
     - 27.0
     - 32.6
   * - Setup / hold slack after the tree, slow corner (ps)
     - +89.2 / +14.0
     - +103.1 / +20.5
   * - Setup / hold slack, final and extracted, slow corner (ps)
     - +86.0 / +11.7
     - +152.3 / +25.3
   * - Hold slack, final and extracted, fast corner (ps)
     - +4.4
     - +9.2
   * - Global route overflow
     - 0
     - 0
   * - Router DRC markers after detailed routing
     - 4,832
     - 0
   * - Detailed routing time (s)
     - 290 to 450
     - about 50
   * - ``core_clk`` insertion / skew, slow corner (ps)
     - 285.6 / 27.4
     - 284.7 / 22.4

.. image:: bank_style.png
   :alt: Placed block with R90 banks (left, the 96-entry netlist of run r01) and with upright banks (right, the 88-entry netlist of run full4)

The picture shows two placements, drawn by ``flow/picture.tcl`` from their placed DEFs: on the left the R90 banks along the edges, with the 96-entry netlist of run r01, and on the right the upright banks with their shared channels, with the 88-entry netlist of run full4.

The R90 banks do not route. Every marker lies on M4 at a bank pin: one wrong-way marker for each of the 1,024 pins, plus end-of-line and spacing markers. Turned R90, the banks' M4 pins run across the M4 tracks in one row 96 nm apart, and each needs about 83 nm of M4 to meet the layer's minimum area, against 24 nm of spacing to its neighbour. The pin row also lies off the M4 tracks. No router setting cures this, so the floorplan stands the banks upright (``bank_style upright``), a mirrored pair of address banks sharing one channel.

The upright banks cost about 5 mV of drop in the placement estimate, which rests on default activity at the slow corner. The sign-off ``ir`` check on the workload decides whether the grid must change. Both drop figures are estimates, since the banks' Liberty is typical only.
