Jibe-SQ runs
============

Each row is one build of the block. Setup slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps uncertainty, hold at the fast corner with 8 ps. Before the clock tree, clocks are ideal and wires are estimated from placement. Area is standard-cell area, banks left out. A record of each run that decided something stands beside this table. The pictures (``layout.png``, ``routed.png``, ``grid.png``) are drawn by ``flow/picture.tcl`` (``make picture``) from release 1.0's final DEF of run l17b and scaled down, and ``bank_style.png`` from the placed DEFs of the two bank orientations. ``eco1_cells.png`` was drawn by ``flow/eco_picture.tcl`` from ECO 1's final DEF, with the added cells highlighted, by a make target that went with the ECO stages after commit 9e4f981. ``signoff.csv`` is written by ``signoff run --record``, for every configuration in run rec17 and for release 1.4 again in run rec18. ``signoff_full6.txt`` and ``project_checks_full6.txt`` are lines taken from the log of run full6, and ``signoff_rel11.txt`` and ``project_checks_rel11.txt`` from that of run rel11. ``grade_950mhz.png`` and ``grade_950mhz_grid.png`` are drawn by ``flow/picture.tcl`` from the 950 MHz grade's final DEF of run g2, and ``grade_g1.png`` from that of run g1. ``signoff_rel12.txt`` and ``project_checks_rel12.txt`` are lines taken from the log and the check logs of run rel12. ``compact.png``, ``compact_grid.png`` and ``compact_spares.png`` are drawn by ``flow/picture.tcl`` and ``flow/spare_picture.tcl`` (``make compact-picture``) from the compact derivative's final DEF of run c6. ``signoff_rel13.txt`` and ``project_checks_rel13.txt`` are lines taken from the log and the check logs of run rel13. ``eco2_cells.png`` was drawn by ``flow/eco_split_seen_picture.tcl`` from ECO 2's final DEF of run rec14 (its make target went with the ECO stages after commit 9e4f981), with the used spares and the rerouted nets highlighted. ``compact_eco2.png`` is drawn by ``flow/picture.tcl`` (``make eco2-picture``) from release 1.4's final DEF of runs l17c and l18 (the same file) and scaled down. ``compact_lp.png`` is drawn by ``flow/picture.tcl`` (``make lp-picture``) from release 1.5's final DEF of run l17 and scaled down. ``signoff_rel14.txt`` and ``project_checks_rel14.txt`` are lines taken from the log, the report and the check logs of run rel14, and ``signoff_rel15.txt`` and ``project_checks_rel15.txt`` from those of run rel15. ``compact_rf64.png`` and ``compact_rf64_banks.png`` are drawn by ``flow/picture.tcl`` and ``flow/bank_picture.tcl`` (``make rf64-picture``) from release 1.6's final DEF of run l17 and scaled down. ``signoff_rel16.txt`` and ``project_checks_rel16.txt`` are lines taken from the log, the reports and the check logs of run rel16, and ``signoff_rel17.txt`` and ``project_checks_rel17.txt`` from those of run rel17, and ``signoff_rel18.txt`` and ``project_checks_rel18.txt`` from those of run rel18. Runs of the flow alone give the flow's own slack at the final stage, which is within a few picoseconds of sign-off's. Power figures marked as the flow's estimate come from ``make power-estimate`` on the stage named, at TT with the banks' allowance.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01, ``FILTER_DEPTH`` 96
     - eafd8c0
     - placement
     - 0 (worst +92)
     - 0
     - not read
     - not routed
     - not routed
     - 8,120
     - Filter depth
   * - r02, ``FILTER_DEPTH`` 92
     - eafd8c0 with the depth changed
     - placement
     - 0
     - 0
     - not read
     - not routed
     - not routed
     - not read
     - Filter depth
   * - r03, ``FILTER_DEPTH`` 88
     - 6b24644
     - placement
     - 0 (worst +63)
     - 0
     - -12.9 (ideal clocks)
     - not routed
     - not routed
     - 7,868
     - Filter depth
   * - r04, banks R90 and upright
     - 6b24644 and scratch copies
     - final, extracted
     - +86 (R90), +152 (upright)
     - 0
     - +4.4 (R90), +9.2 (upright)
     - 0
     - 4,832 (R90), 0 (upright)
     - not read
     - Bank orientation
   * - full1, sign-off
     - 53bc4e2 with the banks upright
     - GDS, whole sign-off
     - +97.1
     - 0
     - +14.2
     - 0
     - 0 router, 63 deck (V1.S.3)
     - 7,531
     - First sign-off
   * - full2, sign-off
     - 58274c0
     - GDS, whole sign-off
     - +109.3
     - 0
     - +8.0
     - 0
     - 0
     - 7,282
     - First sign-off
   * - full3, sign-off with ``--record``
     - 58274c0, testbench 084cd0a
     - GDS, whole sign-off, SIGNOFF PASS
     - +109.3
     - 0
     - +8.0
     - 0
     - 0
     - 7,282
     - First sign-off
   * - clean1, ``make signoff`` from a clean checkout
     - 054933c, project checks at 4b8a03f
     - GDS, whole sign-off, SIGNOFF PASS, ``record`` passed
     - +109.3
     - 0
     - +8.0
     - 0
     - 0
     - 7,282
     - First sign-off; the clean build repeated every figure of full3
   * - func4, function checks with the final testbench
     - dd28459
     - function checks only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - First sign-off
   * - full4, ``make signoff``
     - 9f6a34a
     - GDS, whole sign-off, SIGNOFF PASS, project checks passed
     - +109.3
     - 0
     - +8.0
     - 0
     - 0
     - 7,282
     - First sign-off
   * - review1, layout checks after the second plan review
     - 7c3cd05 to b2a1958
     - GDS, sign-off layout checks only (``--only``, bench left out)
     - +80.0
     - 0
     - +8.8
     - 0
     - 0
     - 7,230
     - Second plan review; ``electrical`` failed on nine unbuffered inputs until b2a1958
   * - full5, ``make signoff SIGNOFF_FLAGS=--record``
     - d14fc50, layout of b2a1958
     - GDS, whole sign-off, SIGNOFF PASS, project checks passed
     - +80.0
     - 0
     - +8.8
     - 0
     - 0
     - 7,230
     - Second plan review
   * - clean5, ``make signoff`` from a clean checkout
     - 1dc2af6
     - GDS, whole sign-off, SIGNOFF PASS, ``record`` passed, project checks passed
     - +80.0
     - 0
     - +8.8
     - 0
     - 0
     - 7,230
     - Second plan review; the clean build repeated every figure of full5 in 35 minutes (``lock`` not applicable outside the project's folder)
   * - holdA, chains as placed, fixed outline
     - 640695a
     - final stage of the flow
     - +76.5
     - 0
     - +8.5
     - 0
     - not read
     - not read
     - Hold buffers
   * - holdB, chains reordered by clock net
     - a1100e2
     - final stage of the flow
     - +86.2
     - 0
     - +8.3
     - 0
     - not read
     - not read
     - Hold buffers
   * - g88, register gates, ``FILTER_DEPTH`` 88
     - 079b452
     - final stage of the flow
     - +62.5
     - 0
     - +9.4
     - 0
     - not read
     - not read
     - Register clock gating; Filter depth
   * - g120, ``FILTER_DEPTH`` 120
     - 079b452 with the depth changed
     - final stage of the flow
     - +59.4
     - 0
     - +7.5
     - 0
     - not read
     - not read
     - Filter depth
   * - tree trials on the placement of g88
     - 79a40e7 and three earlier tree settings
     - clock tree only
     - +45.2 to +70.4
     - 0
     - +10.0
     - not routed
     - not routed
     - not read
     - Register clock gating
   * - f100, ``FILTER_DEPTH`` 100
     - 82fef21 with the depth changed
     - final stage of the flow
     - +43.2
     - 0
     - +8.0
     - 0
     - not read
     - not read
     - Filter depth
   * - f104, ``FILTER_DEPTH`` 104
     - 82fef21
     - GDS, sign-off layout checks only (``--only``), project checks passed
     - +86.9
     - 0
     - +6.4
     - 0
     - not run
     - not read
     - Register clock gating; Filter depth
   * - f108, ``FILTER_DEPTH`` 108
     - 82fef21 with the depth changed
     - final stage of the flow
     - +58.2
     - 0
     - +8.5
     - 0
     - not read
     - not read
     - Filter depth
   * - power of the full5 layout, measured again
     - 3d2eb18, layout of b2a1958
     - sign-off ``power`` only
     - not run
     - not run
     - not run
     - not run
     - not run
     - 7,230
     - Register clock gating
   * - full6, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
     - 2dc7dae
     - GDS, whole sign-off, SIGNOFF PASS, ``record`` written, project checks passed
     - +86.9
     - 0
     - +6.4
     - 0
     - 0
     - 7,460
     - Register clock gating; the final DEF is identical to that of f104
   * - rel1, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
     - 1ab15b7
     - GDS, whole sign-off, SIGNOFF PASS, ``record`` passed, project checks passed
     - +86.9
     - 0
     - +6.4
     - 0
     - 0
     - 7,460
     - Release 1.0
   * - rel1 second draw, ``--only drc,mutants --seed 2``
     - 1ab15b7, layout of full6
     - DRC and mutants only, three surviving mutants
     - not run
     - not run
     - not run
     - not run
     - 0
     - not read
     - Release 1.0; survivors 17 and 18 got tests in 78848fc
   * - rel2, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
     - 735b9ee
     - GDS, whole sign-off, SIGNOFF PASS, ``record`` passed, project checks passed
     - +86.9
     - 0
     - +6.4
     - 0
     - 0
     - 7,460
     - Release 1.0
   * - rel2 second draw, ``--only drc,mutants --seed 2``
     - 735b9ee, layout of full6
     - DRC and mutants only, one surviving mutant
     - not run
     - not run
     - not run
     - not run
     - 0
     - not read
     - Release 1.0
   * - ci2, ``bash .ci/run`` from a fresh clone with an empty HOME
     - 983d735
     - function checks, flow through placement, equivalence, early sign-off, floorplan rules: ``ci: 4 passed, 0 failed``
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - README, Release 1.0; 4 minutes 22 seconds
   * - eco-a, ECO 1 as first written (new cells at the mean place of their neighbours)
     - working copy before 0fc10c6, on the layout of full6
     - ECO stage, routed
     - -14.8 (four slot bits)
     - not read
     - +6.3
     - 0
     - 0
     - not read
     - ECO 1
   * - eco-b, cells that feed a flop start beside it
     - working copy before 0fc10c6
     - ECO stage, routed
     - 0 (no endpoint under +20)
     - 0
     - +6.3
     - 0
     - 0
     - not read
     - ECO 1
   * - eco-c, distinct cell and net names; sign-off ``--only`` logic, layout and timing checks
     - working copy before 0fc10c6
     - ECO stage and ten sign-off checks, all passed
     - +83.9
     - 0
     - +6.4
     - 0
     - 0
     - 7,508
     - ECO 1 (``nets_rerouted`` 955 against the goal of 950)
   * - eco1-full, compare on slot 1's value; whole sign-off of ``jibe_sq-eco1``
     - 0fc10c6
     - SIGNOFF PASS, 29 checks; workload run then also held the word-pair stream
     - +84.4
     - 0
     - +6.4
     - 0
     - 0
     - 7,508
     - ECO 1
   * - eco-mut2, ``--only mutants --seed 2`` on ``jibe_sq-eco1``
     - 88af838 with the workload run alone
     - mutants 29 of 30 and 19 of 20; survivors: a bank's ``wen_in`` tied high (as in release 1.0) and an entry's senior mark for bundles of two stores
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - ECO 1
   * - rec11, ``signoff run --record`` on ``jibe_sq-eco1``, then the project checks of release 1.1
     - 88af838 with the run list that 8b361e9 commits (the stage's DEF is the same on every run)
     - SIGNOFF PASS, 29 checks, ``signoff.csv`` rows for ``jibe_sq-eco1``; every project check passed
     - +84.4
     - 0
     - +6.4
     - 0
     - 0
     - 7,508
     - ECO 1
   * - rel11, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout, both configurations
     - 23354df
     - SIGNOFF PASS for ``jibe_sq`` (29 checks) and ``jibe_sq-eco1`` (30 checks, record and goals among them); every project check passed on both layouts; 79 minutes
     - +84.4 (1.1), +86.9 (1.0)
     - 0
     - +6.4
     - 0
     - 0
     - 7,508 (1.1), 7,460 (1.0)
     - README, Release 1.1; ECO 1
   * - ci3, ``bash .ci/run`` from a fresh clone with an empty HOME
     - 65e4c22
     - function checks of both configurations, flow through placement, equivalence, early sign-off, floorplan rules: ``ci: 5 passed, 0 failed``
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - README, Release 1.1; 7 minutes 32 seconds
   * - t11, release 1.1's routed layout timed at 1.052 ns by path class, every corner and mode
     - 23354df layout, constraints of the 950 MHz grade
     - timing only
     - -47.4 (SS); TT +71.9, FF +94.6
     - -3,473
     - +6.3 (FF)
     - as rel11
     - as rel11
     - as rel11
     - Release 1.1 at 1.052 ns
   * - g1, the 950 MHz grade's first layout (``make grade``), and a full sign-off run
     - 958e0a2
     - GDS; sign-off FAIL on ``frozen`` (291 pins moved), ``clocks`` (70.4 ps clock slew at TT) and ``record``
     - +29.5 (+42.2 at sign-off)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 7,474
     - 950 MHz grade: first layout
   * - gx-bank08, gx-m6p36, gx-dense50, gx-cA, gx-cB, gx-cE, gx-cF, gx-cH, gx-cG: the grade with one or two grid changes, in scratch build folders
     - 958e0a2 with the grid settings changed, and the pins and gates of g2 from gx-cF on
     - GDS (drop estimate with scaled bank power and track shares only)
     - +29.5 to +40.7
     - 0
     - +9.2 to +10.0 (FF)
     - 0
     - 0
     - not read
     - 950 MHz grade: grid
   * - g2, the grade with release 1.0's pins, register gates at their registers and the denser grid
     - 908114f
     - GDS
     - +31.4
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 7,439
     - 950 MHz grade: first layout and grid
   * - rec12, ``signoff run --record`` on ``jibe_sq-950mhz`` with g2's layout, and ``make project-checks-1.2``
     - 908114f
     - SIGNOFF PASS, 29 checks passed; every project check passed
     - +49.8
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 7,439
     - README, Release 1.2
   * - ci12a, ``bash .ci/run`` from a fresh clone with an empty HOME
     - 8801107
     - failed in ``ci-layout-grade``: the floorplan rules stopped on ``invalid command name "csr_wdata[28]"`` (the grade's register-port chain ends on a flop fed from that port)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - the rule was mended in ce6cb8a
   * - ci12b, ``bash .ci/run`` from a fresh clone with an empty HOME
     - ce6cb8a
     - function checks of the three configurations with the filter mask sweep, flow through placement of release 1.0 and of the grade, equivalence of both, floorplan rules and early sign-off of both: ``ci: 7 passed, 0 failed``
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - README, Release 1.2; 17 minutes 39 seconds beside run rel12
   * - rel12, ``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` in a clean checkout
     - 8801107
     - SIGNOFF PASS for ``jibe_sq`` (29 checks), ``jibe_sq-eco1`` (30) and ``jibe_sq-950mhz`` (30), every project check passed on the three layouts; final DEFs of releases 1.0 and 1.1 as in rel11, the grade's as in rec12
     - +86.9 (1.0), +84.4 (1.1), +49.8 (1.2)
     - 0
     - +6.4, +6.4, +9.4 (FF)
     - 0
     - 0
     - as full6, rel11 and rec12
     - README, Release 1.2; 1 hour 48 minutes
   * - c1, compact derivative, first placement
     - 52b2037 with the first settings
     - placement
     - 0 (ideal clocks)
     - 0
     - not read
     - not routed
     - not routed
     - 7,247
     - Compact derivative: the placer raised the target density from 0.70 to 0.72
   * - c2, compact derivative, density 0.72
     - 52b2037 with the settings of c1
     - routing
     - +64.7 (global routes)
     - 0
     - +10.0 (global routes)
     - 0
     - 0
     - 7,500 after the tree
     - Compact derivative: the ``cfg_clk`` chain ended on capture registers
   * - c3, compact derivative, chain end swapped
     - 52b2037 with the flow changes of c4e13e9 in part
     - final, sign-off stopped in ``crossings``
     - +64.2
     - 0
     - +9.0
     - 0
     - 0
     - not read
     - Compact derivative: tie cells and their nets shared names, spare groups far from their points
   * - c4 and c5, compact derivative, sign-off of c4
     - 942bd39
     - sign-off, 29 checks passed, ``record`` missing
     - +89.2 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0
     - 7,517 (sign-off, taps left out)
     - Compact derivative: third M7 set short of a strap, model arc of ``l1s1_valid`` 10.6 ps off
   * - c6 and rec13, compact derivative, ``signoff run --record``
     - bbc68df
     - SIGNOFF PASS, 29 checks, every project check passed
     - +87.5 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 7,539 (sign-off, taps left out)
     - Compact derivative
   * - drc2, compact derivative, ``signoff run --only drc --seed 2``
     - 8c41233
     - DRC of 36 other windows of c6's layout: passed
     - not read
     - not read
     - not read
     - not routed again
     - 0 in the judged rules
     - as rec13
     - Compact derivative
   * - ci13, ``bash .ci/run`` from a fresh clone with an empty HOME
     - 8c41233
     - function checks of the four configurations with the filter mask sweep, flow through placement of release 1.0, the grade and the derivative, equivalence of all three, floorplan rules and early sign-off of all three, the derivative's spare cells: ``ci: 10 passed, 0 failed``
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - README, Release 1.3; 31 minutes beside run rel13 and run drc2
   * - rel13, ``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` in a clean checkout
     - 8c41233
     - SIGNOFF PASS for ``jibe_sq`` (29 checks), ``jibe_sq-eco1`` (30), ``jibe_sq-950mhz`` (30) and ``jibe_sq_compact`` (30), every project check passed on the four layouts; final DEFs of releases 1.0 to 1.2 as in rel12, the derivative's as in rec13
     - +86.9 (1.0), +84.4 (1.1), +49.8 (1.2), +87.5 (1.3)
     - 0
     - +6.4, +6.4, +9.4, +8.8 (FF)
     - 0
     - 0
     - as full6, rel11, rec12 and rec13
     - README, Release 1.3; 3 hours
   * - ci13b, ``bash .ci/run`` from a fresh clone with an empty HOME, the machine otherwise idle
     - 574bb04
     - the ten steps of ci13: ``ci: 10 passed, 0 failed``
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - README, Release 1.3; 15 minutes 52 seconds
   * - e1, ECO 2 on release 1.3's layout, read of bit 5 on the flop's complement, route on M2 to M7, sign-off stopped in ``exceptions``
     - 814ee15 with the route still on M7
     - ECO routed clean in 7 s; sign-off failed ``frozen`` on all 13 routing and via layers, every other check reached passed
     - sign-off ``slack`` passed, figure not kept (the run was stopped before its report)
     - 0
     - not kept
     - 0
     - 0 (router)
     - as rec13
     - ECO 2: ``layers`` holds what it names, ``_2856_`` had a via to M7
   * - e2b, trial of e1's mapping routed on M2 to M6, ``--only frozen``
     - 814ee15
     - ``frozen`` failed on M7 and V6: ``_2856_`` lost its via to M7
     - +72.7 (flow)
     - 0
     - +6.7 (flow, FF)
     - 0
     - 0 (router)
     - as rec13
     - ECO 2
   * - e2c, trial with the read of bit 5 through a spare ``XOR2``, ``--only frozen,equiv,rtl``
     - 07f6df6
     - ``frozen``, ``equiv`` and ``rtl`` passed; 21 nets rerouted, none on M7
     - +72.7 (flow)
     - 0
     - +6.7 (flow, FF)
     - 0
     - 0 (router)
     - as rec13
     - ECO 2
   * - rec14, ECO 2, ``signoff run signoff/jibe_sq_compact_eco2.toml --record``
     - ef7acce
     - SIGNOFF PASS, 29 checks passed, goals met (0 cells added, removed, moved or resized, 21 nets rerouted), 30 of 30 mutants
     - +87.4 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 7,539 (sign-off, taps left out)
     - ECO 2
   * - drc2 of ECO 2, ``signoff run --only drc --seed 2``
     - ef7acce
     - DRC of 36 other windows of rec14's layout: passed
     - not read
     - not read
     - not read
     - not routed again
     - 0 in the judged rules
     - as rec14
     - ECO 2
   * - ci14, ``bash .ci/run`` from a fresh clone with an empty HOME
     - 4677eab
     - function checks of the five configurations with the filter mask sweep, flow through placement of release 1.0, the grade and the derivative, equivalence of all three, floorplan rules and early sign-off of all three, the derivative's spare cells: ``ci: 11 passed, 0 failed``
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - README, Release 1.4; 29 minutes 30 seconds beside run rel14
   * - rel14, ``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5 SIGNOFF_SIDE_BY_SIDE=3`` in a clean checkout
     - 4677eab
     - SIGNOFF PASS for ``jibe_sq`` (29 checks), ``jibe_sq-eco1`` (30), ``jibe_sq-950mhz`` (30), ``jibe_sq_compact`` (30) and ``jibe_sq_compact-eco2`` (30), every project check passed on the five layouts; final DEFs of releases 1.0 to 1.3 as in rel13, ECO 2's as in rec14
     - +86.9 (1.0), +84.4 (1.1), +49.8 (1.2), +87.5 (1.3), +87.4 (1.4)
     - 0
     - +6.4, +6.4, +9.4, +8.8, +8.8 (FF)
     - 0
     - 0
     - as full6, rel11, rec12, rec13 and rec14
     - README, Release 1.4; 1 hour 51 minutes
   * - drc3 to drc8 of ECO 2, ``signoff run --only drc --seed N`` for N of 3 to 8
     - 4677eab, layout as rec14
     - DRC of six more draws of 36 windows: passed; with rec14 and drc2, 15 of the 17 windows that the new wires cross checked
     - not read
     - not read
     - not read
     - not routed again
     - 0 in the judged rules
     - as rec14
     - ECO 2
   * - ci14b, ``bash .ci/run`` from a fresh clone with an empty HOME, the machine otherwise idle
     - 5103fab
     - the eleven steps of ci14: ``ci: 11 passed, 0 failed``
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - README, Release 1.4; 17 minutes 43 seconds
   * - p14, sign-off's power alone on release 1.4, ``signoff run signoff/jibe_sq_compact_eco2.toml --only power --out build/signoff_only/p14``
     - a7138e5, layout as rec14
     - power: 45.496 mW, the same as rel14
     - not run
     - not run
     - not run
     - not routed again
     - not run
     - as rec14
     - Power of release 1.4
   * - lp1, release 1.5's first layout, ``make lp`` and ``signoff run``
     - b3e44de
     - routed, 0 router violations; sign-off FAIL on frozen (485 pins moved by the pin placer) and coverage (an early directed bench that the coverage build could not compile); 42.96 mW by sign-off, 43.28 by the flow's estimate; stopped before drc, mutants and gatesim
     - +50.2 (flow)
     - 0
     - +8.4 (flow, FF)
     - 0
     - 0
     - not read
     - Power recovery
   * - eq1 to eq8, register-by-register proof of the value-keeping changes against release 1.4's RTL
     - b3e44de and the working tree after it
     - no answer (exit 2) in all eight: registers or clock gates without partner
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - Power recovery
   * - lp2, as lp1 with release 1.3's pins copied
     - b3e44de with the pin setting
     - routed; 43.21 mW by the flow's estimate; not signed off
     - +65.1 (flow)
     - 0
     - +8.8 (flow, FF)
     - 0
     - 0
     - not read
     - Power recovery
   * - lp3, M1 and M2 without M3
     - b0da409
     - routed; 43.35 mW after the tree and 43.95 mW routed by the flow's estimate; not signed off
     - +72.4 (flow)
     - 0
     - +9.3 (flow, FF)
     - 0
     - 0
     - not read
     - Power recovery
   * - lp_nooutq, lp3 without M1, to the tree stage
     - b0da409
     - tree stage; 44.12 mW by the flow's estimate
     - +58.6 (flow, tree stage)
     - 0
     - +9.9 (flow, FF)
     - not routed
     - not routed
     - not read
     - Power recovery
   * - lp_nogates, lp3 without M2, to the tree stage
     - b0da409 and scratch settings
     - tree stage; 44.50 mW by the flow's estimate
     - +63.5 (flow, tree stage)
     - 0
     - +10.0 (flow, FF)
     - not routed
     - not routed
     - not read
     - Power recovery
   * - lp_slew, lp3 with a 60 ps slew limit given to the tree builder
     - b0da409 and scratch settings
     - tree stage; the same tree as lp3, 43.35 mW
     - +71.2 (flow, tree stage)
     - 0
     - +10.0 (flow, FF)
     - not routed
     - not routed
     - not read
     - Power recovery
   * - lp_bufs, lp3 with leaf buffers sized by load
     - b0da409 and scratch settings, then d544d21
     - routed, 0 router violations; 43.15 mW after the tree and 43.69 mW routed by the flow's estimate
     - +69.9 (flow)
     - 0
     - +9.1 (flow, FF)
     - 0
     - 0
     - not read
     - Power recovery
   * - stale_demo, the stale-slot assertion on a bad copy of ``sq_outq``
     - b0da409 and a scratch copy
     - the simulator stops at cycle 98 with the assertion's message; the same test passes on the release RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - Power recovery
   * - lp_mut, mutants of release 1.5, ``signoff run --only mutants``
     - d544d21
     - mutants: 100% caught by the bench alone
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - Power recovery
   * - rec15, release 1.5, ``signoff run signoff/jibe_sq_compact_lp.toml --record``
     - d544d21, layout as lp_bufs
     - SIGNOFF PASS, 29 checks passed, 43.34 mW (limit 44.1), 11.38 mW outside the banks; every project check passed on its layout
     - +105.2 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 7,374 (sign-off, taps left out)
     - Power recovery
   * - ci15a, ``bash .ci/run`` from a fresh clone with an empty HOME, beside rec15
     - d544d21
     - the fourteen steps: ``ci: 14 passed, 0 failed``, but two steps built the derivative's floorplan at once
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - README, Release 1.5; 28 minutes 16 seconds
   * - ci15b, ``bash .ci/run`` from a fresh clone with an empty HOME, beside rel15a
     - c6d208c
     - the fourteen steps: ``ci: 14 passed, 0 failed``
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - README, Release 1.5; 36 minutes 40 seconds beside run rel15a
   * - rel15a, ``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5 SIGNOFF_SIDE_BY_SIDE=3`` in a clean checkout
     - c6d208c
     - cut off by a stop of the machine: SIGNOFF PASS for ``jibe_sq`` (29 checks), ``jibe_sq-eco1`` (30) and ``jibe_sq-950mhz`` (30), the other three sign-off runs and the project checks unfinished; the six final DEFs were the same as in rel14 and rec15
     - not read
     - not read
     - not read
     - 0
     - 0
     - as rel14 and rec15
     - README, Release 1.5
   * - rel15, ``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5 SIGNOFF_SIDE_BY_SIDE=3`` in a clean checkout
     - 559be32, whose sources are c6d208c's
     - SIGNOFF PASS for ``jibe_sq`` (29 checks), ``jibe_sq-eco1`` (30), ``jibe_sq-950mhz`` (30), ``jibe_sq_compact`` (30), ``jibe_sq_compact-eco2`` (30) and ``jibe_sq_compact_lp`` (30), every project check passed on the six layouts; final DEFs of releases 1.0 to 1.4 as in rel14, release 1.5's as in rec15
     - +86.9 (1.0), +84.4 (1.1), +49.8 (1.2), +87.5 (1.3), +87.4 (1.4), +105.2 (1.5)
     - 0
     - +6.4, +6.4, +9.4, +8.8, +8.8, +7.7 (FF)
     - 0
     - 0
     - as full6, rel11, rec12, rec13, rec14 and rec15
     - README, Release 1.5; 1 hour 11 minutes
   * - ci15c, ``bash .ci/run`` from a fresh clone with an empty HOME, the machine otherwise idle
     - 559be32
     - the fourteen steps: ``ci: 14 passed, 0 failed``
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - README, Release 1.5; 14 minutes 56 seconds
   * - rf64_d70, release 1.6 at a placement density of 0.70, to placement
     - a2ae7f1 with the density changed
     - placement; worst 1% of the placer's routing estimate 1.045 (1.106 at 0.76), 3.7% more wire
     - 0 (worst +93.4)
     - 0
     - not read
     - not routed
     - not routed
     - not read
     - Four-bank derivative; not taken
   * - rf64_f1, release 1.6, ``make rf64`` to GDS
     - a2ae7f1
     - GDS; 40.08 mW at the tree stage and 40.46 mW routed by the flow's estimate; global route without overflow
     - +72.8 (flow, scan output), +119.1 to a bank's read gate
     - 0
     - +6.9 (flow)
     - 0
     - 0
     - 6,638 (sign-off)
     - Four-bank derivative; the release layout
   * - rf64_nodense, rf64_f1 without the denser M7 set, to placement
     - a2ae7f1 with ``m7_dense_share`` 0 in a copy of the settings
     - placement; the flow's grid analysis 2.61% VDD and 2.54% VSS on the placed layout (rf64_f1's placement: 2.08% and 2.01%)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - Four-bank derivative; the denser set stays (DR-50)
   * - rf64_try1, ``signoff run signoff/jibe_sq_compact_rf64.toml`` on rf64_f1
     - a2ae7f1
     - SIGNOFF FAIL, 24 checks passed: bench, coverage, gate-level runs and mutants under the locked model's address bank rule, frozen (release 1.3's DEF not readable without its bank LEF), record (no row yet); 40.185 mW
     - +110.0 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 6,638
     - Four-bank derivative
   * - fn_rf64_a, the release configuration's function checks
     - a2ae7f1
     - stopped after lock and design had passed, since rf64_try1 ran the same checks
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - Four-bank derivative
   * - bench_rf64_v, the release configuration's bench alone, every item printed
     - a2ae7f1
     - SIGNOFF FAIL on bench: 7 of 16 items passed, the 9 failed runs each on ``sta ready 00, expected 11``
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - Four-bank derivative
   * - frozen_rf64, the frozen check alone with release 1.3's address bank LEF read
     - the configuration of 9a9601f, before it was committed
     - PASS: ports, pins, pin order and outline, 0 changes each
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - Four-bank derivative
   * - fn_rf64_rule_a, the stand-in configuration's function checks
     - a2ae7f1
     - lock, design, bench, coverage and mutants passed: 12 runs and three extra benches, 100.0% of lines and branches, 30 of 30 and 20 of 20 mutants caught
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - Four-bank derivative
   * - rule_try1, the stand-in configuration with gate-level runs
     - a2ae7f1
     - SIGNOFF ERROR: two lists of open items (``tb/pending`` and ``signoff/pending``); the grade's row moved into ``signoff/pending``
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - Four-bank derivative
   * - rec16, release 1.6, ``make signoff-1.6 SIGNOFF_FLAGS=--record`` (the stand-in's function checks, then ``signoff run signoff/jibe_sq_compact_rf64.toml --record``)
     - 9a9601f, layout as rf64_f1
     - SIGNOFF OPEN, 25 checks passed, open: bench, coverage, mutants and gate-level runs under the locked testbench (``signoff/pending``); 40.19 mW (limit 41.1), 10.60 mW outside the banks; drop 1.73%; the stand-in configuration passed lock, design, bench, gate-level runs, coverage and mutants
     - +110.0 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 6,638 (sign-off)
     - Four-bank derivative
   * - rel16, ``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5 SIGNOFF_SIDE_BY_SIDE=3`` in a clean checkout
     - 9e4f981, release 1.6
     - SIGNOFF PASS for ``jibe_sq`` (29 checks), ``jibe_sq-eco1`` (30), ``jibe_sq-950mhz`` (30), ``jibe_sq_compact`` (30), ``jibe_sq_compact-eco2`` (30) and ``jibe_sq_compact_lp`` (30); SIGNOFF FAIL for ``jibe_sq_compact_rf64`` (26 passed, failed only the open bench, coverage, mutants and gate-level runs); the stand-in's six checks passed; every project check passed on the seven layouts; all seven final DEFs as before
     - +86.9 (1.0), +84.4 (1.1), +49.8 (1.2), +87.5 (1.3), +87.4 (1.4), +105.2 (1.5), +110.0 (1.6)
     - 0
     - +6.4, +6.4, +9.4, +8.8, +8.8, +7.7, +8.8 (FF)
     - 0
     - 0
     - as full6, rel11, rec12, rec13, rec14, rec15 and rec16
     - README, Release 1.6; 1 hour 52 minutes
   * - ci16, ``bash .ci/run`` from a fresh clone with an empty HOME
     - 178d54a
     - the seventeen steps: ``ci: 17 passed, 0 failed``; release 1.6's configuration OPEN on its function checks, the stand-in's passed
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - README, Release 1.6; 22 minutes 4 seconds with the machine otherwise idle, the stand-in's checks after the release configuration's in one step
   * - ci16b, ``bash .ci/run`` from a fresh clone with an empty HOME
     - 45aed88
     - the eighteen steps: ``ci: 18 passed, 0 failed``; release 1.6's configuration OPEN on its function checks, the stand-in's passed in a step of its own
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - README, Release 1.6; 20 minutes 1 second with the machine otherwise idle
   * - l17, the seven layouts from the mended register port (``make gds eco grade compact eco2 lp rf64``)
     - 79a8209
     - final, every stage clean; releases 1.1 and 1.4 laid out from their patched RTL for the first time
     - +60.8, +68.3, +36.2, +58.7, +64.1, +66.9, +66.2 (flow, SS, releases 1.0 to 1.6)
     - 0
     - +6.5, +9.5, +9.8, +9.0, +9.1, +6.0, +9.6 (flow, FF)
     - 0
     - 0 (router)
     - not read
     - Register port mend
   * - cross10, ``signoff run signoff/jibe_sq.toml --only crossings`` on release 1.0's l17 layout
     - 79a8209
     - FAIL: one crossing with no entry, ``u_cfg_reset.stage2`` (``cfg_clk``) to ``u_regs.u_req_sync.stage1`` (``core_clk``); PASS (6 of 6 items) once the request synchronizer is gated by that reset and the reset has an entry of its own
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
     - Register port mend
   * - l17b, the seven layouts with the read-data capture register moved off the end of the ``cfg_clk`` chain in every release
     - cc65546
     - final, every stage clean; release 1.0's layout changed, its chain now ending on ``u_regs.cfg_wdata_q[25]``; the final DEFs of releases 1.1 to 1.6 byte-identical to l17
     - +60.7 (flow, release 1.0)
     - 0
     - +8.4 (flow, FF, release 1.0)
     - 0
     - 0 (router)
     - not read
     - Register port mend
   * - rec17, ``make signoff-RELEASE SIGNOFF_FLAGS=--record`` for each release, three to five side by side
     - cc65546 (layouts of l17b), ef0c5db for the record file
     - SIGNOFF PASS for releases 1.0 (28 checks), 1.1 (29), 1.2 (29), 1.3 (29) and 1.5 (29); release 1.6 failed only bench, coverage, gate-level runs and mutants on their pending rows, which had nothing left to hold (all 12 runs passed on the RTL and both netlists, 100% of lines and branches, 30 of 30 and 20 of 20 mutants); release 1.4 failed clocks (88.7 ps of slew at TT on 51 clock pins, limit 60 ps); release 1.1's first run was ended by the machine running out of memory with five runs side by side, and ran again
     - +90.8, +94.5, +48.8, +102.8, +85.6, +103.9, +100.3 (sign-off, SS)
     - 0
     - +7.9, +8.5, +9.3, +8.5, +8.2, +6.7, +8.8 (sign-off, FF)
     - 0
     - 0
     - 7,466, 7,464, 7,428, 7,532, 7,536, 7,390, 6,622 (sign-off)
     - Register port mend
   * - l17c, release 1.4 with its register clock gates moved to their registers (``eco2/settings.tcl``)
     - ef0c5db
     - final, every stage clean; gate of filter entry 49 at (43.1, 76.7) um among its flops; sign-off's ``slack`` and ``electrical`` passed on it (run eco2_try)
     - +57.8 (flow)
     - 0
     - +2.8 (flow, FF)
     - 0
     - 0 (router)
     - not read
     - Register port mend
   * - eco2_try, ``signoff run signoff/jibe_sq_compact_eco2.toml --only slack,clocks,electrical`` on release 1.4's l17c layout
     - ef0c5db
     - slack (42 items), clocks (16) and electrical (13) passed; ``l1s1_valid`` +179.5 ps at SS
     - +67.1 (sign-off)
     - 0
     - +2.8 (sign-off, FF)
     - 0
     - 0
     - not read
     - Register port mend
   * - pc17, ``make -k project-checks-RELEASE`` on each new layout
     - cc65546 (releases 1.0 to 1.3, 1.5, 1.6), ef0c5db (release 1.4)
     - every check passed on every layout: insertion at most 323.1 ps and skew at most 32.1 ps at every corner, SLVT at most 3.7%, grid M7 at most 28.9% and M6 16.6%, no geometry above M7, scan shift, reset, equivalence, hand-off checks, floorplan rules on every final DEF, spare cells, the power-up bench on all seven final netlists and on every release's RTL, and the bench failing on the register port before the mend; release 1.4's drop by the flow's own grid analysis was left for run rel17, which gives it sign-off's powers of its new layout
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not read
     - Register port mend
   * - ci17, ``bash .ci/run`` from a fresh clone with an empty HOME
     - 217ded3
     - the 21 steps: ``ci: 21 passed, 0 failed``
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - README, Building and testing; 40 minutes 9 seconds beside the last sign-off runs of rec17 and the project checks
   * - rel17, ``make -j4 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4 SIGNOFF_SIDE_BY_SIDE=4`` in a clean checkout
     - ef0c5db
     - SIGNOFF PASS for ``jibe_sq`` (28 checks), ``jibe_sq-eco1``, ``jibe_sq-950mhz``, ``jibe_sq_compact``, ``jibe_sq_compact_lp`` and ``jibe_sq_compact_rf64`` (29 each); SIGNOFF FAIL for ``jibe_sq_compact-eco2`` on ``record`` alone (wire length 5% above rec17's figure of its first layout); lock N/A (no locked files beside the checkout); every project check passed on the seven layouts; all seven final DEFs as in l17b and l17c
     - +90.8, +94.5, +48.8, +102.8, +67.1, +103.9, +100.3
     - 0
     - +7.9, +8.5, +9.3, +8.5, +2.8, +6.7, +8.8 (FF)
     - 0
     - 0
     - as rec17, release 1.4 7,517
     - README, What is closed and open; 2 hours 13 minutes
   * - l18, the seven layouts rebuilt in an empty build folder on a new machine (``make -j4 gds eco grade compact eco2 lp rf64``)
     - f6347e8
     - GDS of all seven; final DEFs byte for byte as in l17b and l17c
     - as l17b and l17c
     - 0
     - as l17b and l17c
     - 0
     - 0
     - as l17b and l17c
     - this table
   * - rec18, ``make signoff-1.4 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on release 1.4's layout of l18
     - f6347e8, 1c94deb for the record file
     - SIGNOFF PASS for ``jibe_sq_compact-eco2`` (29 checks; record N/A as it writes the figures); wire length 372,320 um, power 45.63 mW
     - +67.1 (SS)
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - 7,517 (sign-off)
     - README, What is closed and open; 18 minutes alone
   * - rel18, ``make -k -j4 signoff-1.4 signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.5 signoff-1.6 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4``, then ``make -k project-checks``, in a clean checkout placed beside the locked files, its layouts built there at f6347e8 (l18)
     - 1c94deb
     - SIGNOFF PASS for all seven: ``jibe_sq`` (29 checks), ``jibe_sq-eco1``, ``jibe_sq-950mhz``, ``jibe_sq_compact``, ``jibe_sq_compact-eco2``, ``jibe_sq_compact_lp`` and ``jibe_sq_compact_rf64`` (30 each), lock and record among them; every project check passed on the seven layouts; all seven final DEFs as in l17b and l17c
     - +90.8, +94.5, +48.8, +102.8, +67.1, +103.9, +100.3
     - 0
     - +7.9, +8.5, +9.3, +8.5, +2.8, +6.7, +8.8 (FF)
     - 0
     - 0
     - as rec17, release 1.4 7,517
     - README, What is closed and open; 59 minutes of sign-off and 14 of project checks
   * - ci18, ``bash .ci/run`` from a fresh clone with an empty HOME, on an idle machine
     - ab26ddf
     - ``ci: 21 passed, 0 failed``
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - README, Building and testing; 14 minutes 48 seconds, within the 20-minute aim
