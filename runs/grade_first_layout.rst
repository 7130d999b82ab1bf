950 MHz grade: first layout
===========================

Run g1 is the grade's first layout, built by ``make grade`` at commit 958e0a2 after the plan's review: release 1.1's RTL synthesized at 1.052 ns, then release 1.0's stages with the grade's settings (threshold step on six classes, setup repair after hold repair on global routes). Sign-off ran in full on it (``signoff run signoff/jibe_sq_950mhz.toml``).

Timing by class
---------------

Synthesis at the grade's period closed every class on its own. The threshold step found no path of its classes under 20 ps after the tree or after the repair on global routes, so it swapped nothing, and the SLVT share (3.2%) is repair's. Setup at SS by class, from ``checks/timing_classes.tcl`` on the final layout with the flow's extraction, against release 1.1's layout at the same period (run t11):

.. list-table::
   :header-rows: 1

   * - Class
     - t11 WNS (ps)
     - t11 TNS (ps)
     - g1 WNS (ps)
     - g1 TNS (ps)
   * - L1 ready inputs
     - -47.4
     - -3,082
     - +54.5
     - 0
   * - ``l1s1_valid``
     - -35.9
     - -35.9
     - +79.9
     - 0
   * - Filter search and oldest hit
     - -31.6
     - -304
     - +73.5
     - 0
   * - ROB inputs
     - -20.4
     - -45.9
     - +39.3
     - 0
   * - Release head
     - -4.7
     - -4.7
     - +65.6
     - 0
   * - Clock-gate enables (R0's end)
     - +31.2
     - 0
     - +93.1
     - 0
   * - Violation report
     - +15.4
     - 0
     - +100.6
     - 0
   * - Bank write
     - +25.5
     - 0
     - +155.3
     - 0
   * - Register port
     - +104.1
     - 0
     - +37.0
     - 0
   * - Scan and reset ports
     - +31.9
     - 0
     - +29.5
     - 0
   * - All
     - -47.4
     - -3,473
     - +29.5
     - 0

The worst paths of g1 at SS:

::

    scan_en -> scan_out[3]                                        +29.5   40% of the period in mode func
    u_filter.rob_viol_valid -> u_regs.counter[2].count[31]/D      +37.0   event counter increment
    rob_ret_valid -> ret_rank_loads_q[0]/D                        +39.3
    l1s0_ready -> u_release.room_one/D                            +54.5

Hold at TT is +15.4 ps and at FF +9.8 ps, and mode ``shift`` has +5,527 ps of setup at SS. Sign-off read setup +42.2 ps at SS, +104.0 at TT and +120.2 at FF, and hold +8.9 ps at FF.

Sign-off
--------

27 checks passed and three failed:

::

    FAIL  frozen       3 of 4 items passed
            fail pins: 291 changes: csr_ack (was M5 76.032 0.0 76.056 0.084, is M5 69.12 0.0 69.144 0.084), ...
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 70.368 ps (at most 60), u_release.head_quarter[2].part[29]$_SDFF_PP0_/CLK; 60 of 7985 pins over
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for jibe_sq-950mhz: run once with --record, and commit it

- Pins: the floorplan places the south edge's pins by an optimizer that reads the netlist, so the grade's netlist moved 291 of them, although the regions and order were release 1.0's. The grade now copies every signal pin from release 1.0's floorplan DEF (setting ``pin_reference_def``), since pins never move after the floorplan.
- Clock slew: two register clock gates, which drive their registers without a tree, were left 40 um (``head_quarter[2]``, 32 flops, 73 ps at TT) and 55 um (filter entry 102, 29 flops, 64 ps) from their registers, pulled by their enable logic. In release 1.0 the same gates sit beside their registers. The grade now moves every register gate to the mean place of its registers before the tree is built (setting ``register_gates_to_registers``).
- Record: the configuration gets its row in ``runs/signoff.csv`` once the layout passes.

Power and drop
--------------

Sign-off gave 49.36 mW on the workload at 950 MHz (34.0 mW in the banks with the locked allowances) and a drop of 2.27% (15.9 mV), which passes. The flow's own grid analysis (``checks/grid_drop.tcl``, the router's solver with sign-off's instance powers and the feeds at the M7 strap ends) reads higher on the same layout and powers: 2.79% with the locked allowances and 2.89% with the allowances scaled to 950 MHz. On release 1.1 it read 2.70% where sign-off read 2.21%. The two agree within 2% in the west half and part by up to 24% in the east third, and we have not found the cause. The grade holds the scaled figure of the flow's own analysis to 2.5%, so the grid had to change (run record Grade grid).

The picture of this layout is ``grade_g1.png``, drawn from g1's final DEF rebuilt at commit 958e0a2 in a scratch folder, which gave the same flow figures (+29.5 ps setup and +23.6 ps hold at SS). The released layout is in ``grade_950mhz.png`` (run g2).
