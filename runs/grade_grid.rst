950 MHz grade: grid
===================

Sign-off judges the drop with the banks' allowances as locked (3 mW per 64x64 bank, 2 mW per 32x46 bank), and the grade's first layout (run g1) passed there at 2.27%. A bank's power scales with its clock, so the grade also holds the drop with the allowances scaled to 950 MHz (3.35 and 2.24 mW) to 2.5%, as given by the flow's own grid analysis (``checks/grid_drop.tcl``). On g1 that read 2.89% (VSS, 20.3 mV), so the grid had to change within 30% of the M7 tracks and 20% of the M6 tracks.

The worst point of g1 lay on the VSS pins of data bank 0 (132.6, 80.7 um), in the middle of the bank, and the east third as a whole stood at 15 to 20 mV against 8 to 10 mV in the west. We tried one change at a time and then pairs, each a full layout of the grade in a scratch build folder (runs ``gx-*``). The instance powers are those of g1's sign-off power report, and the buffers that each layout added on its own take the mean power of their cell type from that report, so the figures compare grids, not netlists.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid change from release 1.0's
     - VDD
     - VSS
     - M7 / M6 tracks
   * - g1
     - none
     - 2.88%
     - 2.89%
     - 26.4% / 16.6%
   * - gx-bank08
     - M5 stripes over the banks at 0.8 um instead of 1.6 um
     - 2.60%
     - 2.59%
     - 26.4% / 16.6%
   * - gx-m6p36
     - M6 straps at 3.6 um instead of 4.32 um
     - 2.74%
     - 2.94%
     - 26.4% / 19.6%
   * - gx-dense50
     - second M7 set over the east half instead of the east third
     - 2.95%
     - 2.84%
     - 29.7% / 16.6%
   * - gx-cA
     - bank stripes at 0.8 um, second M7 set over the east half
     - 2.53%
     - 2.53%
     - 29.7% / 16.6%
   * - gx-cB
     - bank stripes at 0.8 um, M6 at 3.6 um
     - 2.96%
     - 2.92%
     - 26.4% / 19.6%
   * - gx-cE
     - bank stripes at 0.8 um, M7 over the east half, M6 at 3.6 um
     - 2.43%
     - 2.78%
     - 29.7% / 19.6%
   * - gx-cF
     - bank stripes at 0.4 um, M7 over the east half
     - 2.79%
     - 2.45%
     - 29.7% / 16.6%
   * - gx-cH
     - bank stripes at 0.8 um, M7 over the east half, core M5 stripes at 2.7 um
     - 2.39%
     - 2.35%
     - 29.7% / 16.7%
   * - gx-cG
     - bank stripes at 0.8 um, third M7 set over the east sixth
     - 2.17%
     - 2.20%
     - 28.9% / 16.6%

The bank stripes were the first cause: at 1.6 um each 64x64 bank's 11 mA reached its M4 pins through few M5 stripes and vias, and halving the pitch took 0.3 points off. With that done, the worst point moved to the east sixth of the core, the output queue strip and the band between the data banks, which is furthest from the feeds and draws the densest current. Spreading M7 over more of the block (gx-dense50, gx-cA) helped little there, and denser M6 moved the drop between the rails, because the M6 pitch then no longer matched the M7 pairs. A third set of M7 straps over the east sixth put the metal where the current is, and gave the lowest drop for fewer M7 tracks than the east-half set. The grade takes gx-cG's two settings (``m5_bank_pitch`` 0.8 and ``m7_third_share`` 1/6 in ``grade950/settings.tcl``), and its layout routed clean with +31.4 ps of setup at SS in the flow's report.

The flow's analysis reads higher than sign-off's on the same layout and powers (2.79% against 2.27% on g1 with the locked allowances, and 2.70% against 2.21% on release 1.1). The two agree within 2% in the west half and part by up to 24% in the east third, and the cause is not found. The grade holds the higher of the two to the limit.

Run g2
------

Run g2 is the grade with gx-cG's grid, release 1.0's pins and the register gates moved to their registers (commit 908114f), and it is the layout that run rec12 signed off. Every register gate now sits at the mean place of its registers, and no clock pin is above 55 ps of slew at TT. Setup at SS by class, from the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Class
     - g1 WNS (ps)
     - g2 WNS (ps)
   * - Scan and reset ports
     - +29.5
     - +31.4
   * - ROB inputs
     - +39.3
     - +44.8
   * - L1 ready inputs
     - +54.5
     - +48.8
   * - Register port
     - +37.0
     - +56.5
   * - Release head
     - +65.6
     - +59.9
   * - Filter search and oldest hit
     - +73.5
     - +71.3
   * - ``l1s1_valid``
     - +79.9
     - +77.8
   * - Clock-gate enables (R0's end)
     - +93.1
     - +89.3
   * - All
     - +29.5
     - +31.4

TNS is 0 in every class, hold is +21.5 ps at SS, +15.9 ps at TT and +10.0 ps at FF, and mode ``shift`` has +5,527 ps of setup at SS. The worst path is ``scan_en`` to ``scan_out[2]`` (40% of the period in mode ``func``). The pictures are ``grade_950mhz.png`` (routed) and ``grade_950mhz_grid.png`` (M5 to M7 with the grid, the third M7 set at the east end).
