Four-bank derivative
====================

Release 1.6 is release 1.5's function with the store entries in four ``fakeregfile_64x64`` banks instead of four ``fakeregfile_32x46`` and two ``fakeregfile_64x64``, on release 1.3's outline, pins and pin order. The byte mask moves from 1,024 flops in ``sq_status`` into the spare columns of the two address banks (specification, Release 1.6). The first layout of the new sources (run rf64_f1, commit a2ae7f1) routed with no violation and met every target, and it is the release layout. Run rec16 (``signoff run signoff/jibe_sq_compact_rf64.toml --record``) measured it at 40.19 mW on the workload against the limit of 41.1 mW. Everything that sign-off judges passed except the four function checks that run the locked testbench, whose model still holds release 1.5's address bank rule (DR-48). Those stand open in ``signoff/pending``, and the stand-in configuration passes them with the model's one line set to release 1.6's rule. Run rel16, the release run of commit 9e4f981 from a clean checkout, rebuilt the same final DEF and gave the same figures, with the same four checks failed and everything else passed (``runs/signoff_rel16.txt``).

.. image:: compact_rf64_banks.png
   :alt: Release 1.6's routed layout with the four banks named: u_addr_bank0 (MY) and u_addr_bank1 (R0) against the north edge, u_data_bank0 (MY) and u_data_bank1 (R0) against the south edge, each pair sharing one channel

Memory map
----------

Entry ``e`` keeps its address and mask in address bank ``e[0]``, row ``e[6:1]``, and its data in data bank ``e[0]``, row ``e[6:1]``.

.. list-table::
   :header-rows: 1

   * - Bank
     - Place (lower left, um), orientation
     - Columns
   * - ``u_addr_bank0.u_ram``, even entries
     - (89.534, 59.184), MY
     - 45:0 address, 53:46 mask, 63:54 written as zeros, read data open
   * - ``u_addr_bank1.u_ram``, odd entries
     - (115.894, 59.184), R0
     - as ``u_addr_bank0``
   * - ``u_data_bank0.u_ram``, even entries
     - (89.534, 2.160), MY
     - 63:0 data
   * - ``u_data_bank1.u_ram``, odd entries
     - (115.894, 2.160), R0
     - 63:0 data

Area
----

Synthesis figures are from ``synth_units.rpt`` of each release, placed figures from the final DEF (SLVT check's count) and from sign-off's ``cell_area_um2``.

.. list-table::
   :header-rows: 1

   * - Row
     - Release 1.5
     - Release 1.6, estimate
     - Release 1.6, measured
   * - Banks by their LEF (um2)
     - 876.7
     - 936.3
     - 936.3
   * - Cells synthesized, banks included
     - 41,553
     - about 38,450
     - 37,895
   * - Flops synthesized
     - 7,986
     - 6,946
     - 6,924
   * - ``u_release`` with ``sq_status``, synthesized (cells, um2)
     - 13,001, 2,242.5
     - about 9,900, about 1,680
     - 9,933, 1,662.7
   * - Cells and banks before scan, share of the core
     - 7,056.3 um2, 59.99%
     - about 6,573 um2, 55.9%
     - 6,492.6 um2, 55.20%
   * - Placed cells, banks left out
     - 48,813
     - about 45,700
     - 44,419
   * - Cell area by sign-off (um2)
     - 7,374
     - not estimated
     - 6,638.1

Synthesis of ``u_release`` lost 3,068 cells and 1,062 flops (1,024 mask flops, 16 R1 mask flops, 20 bank row flops and 2 bank select flops, since all four banks now share one row register and one select). The placed count is 4,394 below release 1.5's and below the requirements' estimate of about 48,000 (specification, Release 1.6).

Power
-----

Sign-off on the workload (rec16), split by ``checks/power_breakdown.py``, beside release 1.5's run rec15 and the specification's estimates.

.. list-table::
   :header-rows: 1

   * - Row (mW)
     - Release 1.5 (rec15)
     - Release 1.6, estimate
     - Release 1.6 (rec16)
   * - ``power_mw`` (limit 41.1)
     - 43.339
     - 40.81
     - 40.185
   * - Outside the banks (``power_mw - macro_power_mw``)
     - 11.376
     - 11.10
     - 10.596
   * - ``macro_power_mw``
     - 31.963
     - 29.705
     - 29.588
   * - ``clock_power_mw``
     - 2.395
     - 2.380
     - 2.389
   * - ``sequential_power_mw``
     - 2.656
     - 2.568
     - 2.619
   * - ``combinational_power_mw``
     - 6.325
     - 6.153
     - 5.587
   * - ``leakage_power_mw``
     - 0.859
     - 0.59
     - 0.581
   * - Flops
     - 2.656
     - 2.568
     - 2.619
   * - Logic
     - 2.859
     - 2.69
     - 2.603
   * - Repair buffers (8,916 and 7,816)
     - 2.293
     - not estimated
     - 1.827
   * - Hold buffers (1,865 and 2,059)
     - 0.489
     - not estimated
     - 0.654
   * - Port buffers
     - 0.656
     - not estimated
     - 0.502
   * - Clock buffers (215 and 212)
     - 1.881
     - not estimated
     - 1.863
   * - Clock gates (452 and 448)
     - 0.541
     - 0.526
     - 0.528
   * - ``sq_status``
     - 1.026
     - about 0.79
     - 0.895
   * - ``sq_outq`` with its buffers
     - 1.879
     - not estimated
     - 1.759
   * - ``sq_intake``
     - 1.948
     - not estimated
     - 1.852
   * - ``sq_filter``
     - 2.429
     - not estimated
     - 2.453
   * - Banks by their Liberty
     - 17.963
     - 17.705
     - 17.588

The block comes in 0.63 mW below the estimate, and almost all of the difference is in the rows that the plan did not estimate. The layout has 1,100 repair buffers fewer than release 1.5's, and repair and port buffers together draw 0.62 mW less. The logic rows moved as estimated. Hold buffers went the other way (below). The flow's own estimate read 40.08 mW after the tree and 40.46 mW routed, 0.27 mW above sign-off on the routed layout, as in release 1.5's three layouts (0.32 to 0.35 mW).

The four banks each take 4.39 to 4.41 mW by their Liberty, every bank clock 1.854 toggles a cycle, so the banks' own switching is where the locked terms put it. The address banks' write data pins toggle 20.6 times a cycle and the data banks' 29.7.

Timing, clock, drop and grid
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (rec15)
     - Release 1.6 (rec16 and its project checks)
   * - Setup slack at SS, sign-off
     - +105.2 ps
     - +110.0 ps
   * - Hold slack, worst corner, sign-off
     - +7.7 ps (FF)
     - +8.8 ps
   * - R0 to a bank's read gate enable, SS, flow's timing by path class
     - +143.3 ps (``u_addr_bank0``)
     - +119.1 ps (``u_data_bank1``)
   * - R0 to a bank's ``ren_in``, SS, same
     - +180.6 ps
     - +126.1 ps
   * - Release head, SS, same
     - +136.7 ps
     - +106.0 ps
   * - ``l1s1_valid`` at SS, left of its 530 ps budget, same
     - 92.7 ps
     - 127.1 ps
   * - ``core_clk`` insertion, slow, typical, fast
     - 292.1, 213.5, 168.6 ps
     - 279.0, 206.4, 166.9 ps
   * - ``core_clk`` skew, slow, typical, fast
     - 29.8, 21.1, 16.7 ps
     - 25.3, 21.1, 22.8 ps
   * - SLVT share
     - 3.7% (1,816 of 48,813)
     - 1.5% (679 of 44,419)
   * - Static drop, sign-off
     - 1.53%
     - see below
   * - Static drop, flow's grid analysis with the locked allowances
     - 1.94% VDD, 1.94% VSS
     - see below
   * - Grid share of M7 and M6 tracks
     - 28.7%, 16.3%
     - 28.7%, 16.3%

R0 lost 24 to 54 ps of slack, as the review foresaw for the narrower band between the rows: the grant now drives all four banks' read gates, two in each row, from one ``bank_re`` pair, and the release logic that stood beside the 32x46 banks has moved west. It keeps 119 ps at SS. R1 stays off the list of paths under 300 ps, as in release 1.5.

Hold buffers
------------

Counted by ``checks/power_breakdown.py`` on each final netlist: a chain of hold buffers is classed by the pin it ends on and by what drives its first buffer.

.. list-table::
   :header-rows: 1

   * - Chain ends on, driven from
     - Release 1.5
     - Release 1.6
   * - a data pin, from an input port
     - 891
     - 702
   * - a data pin, from a register or logic
     - 553
     - 596
   * - a bank pin
     - 191
     - 530
   * - a scan input
     - 230
     - 231
   * - All
     - 1,865
     - 2,059

The bank pins take 339 more, 424 of the 530 on the data banks' write data (91 in release 1.5), for 0.29 mW. The address banks have fewer write inputs than before (122 against 208), as the plan said, but the data banks moved: in release 1.5 each stood at the east end of its row with its pins facing the output queue strip, and now each row's pair shares a channel further west, nearer the intake's data registers, so the wires from those registers are shorter and need more delay for the banks' 50 ps hold. This reading of the cause comes from the bank places and pin counts. No path-by-path comparison of the two layouts was made.

Intake's ready drops
--------------------

``make ready-drops`` runs the locked testbench's random runs with a monitor beside the bench, on release 1.5's sources and on release 1.6's (with the stand-in model, so that its runs pass). Cycles are counted from the second edge after the reset is released.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Address transfers
     - Cycles with both ports valid
     - Pairs taken (equal ``idx[0]``, equal ``idx[1:0]``)
     - Cycles with ``sta*_ready`` low
   * - Release 1.5, seed 1
     - 6,810
     - 4,720
     - 1,200
     - 1,148 (500, 194)
     - 194 (2.8%)
   * - Release 1.5, seed 2
     - 6,713
     - 4,912
     - 1,333
     - 1,258 (571, 230)
     - 230 (3.4%)
   * - Release 1.6, seed 1
     - 6,783
     - 4,687
     - 1,295
     - 1,143 (479, 172)
     - 479 (7.1%)
   * - Release 1.6, seed 2
     - 6,747
     - 4,573
     - 1,273
     - 1,108 (492, 199)
     - 492 (7.3%)

Release 1.6 drops ready 2.5 and 2.1 times as often as release 1.5, against the plan's "about twice". The plan's one meeting in four and one in two hold for entries at random. The random runs send nearby entries, so meetings were 17% of the pairs taken in release 1.5 and 42% in release 1.6. Every low cycle follows a meeting under the release's own rule, and the two ready outputs never differ. The locked bench's model counts these same extra drops as its mismatches: 307 on seed 1 and 293 on seed 2, each ``sta ready 00, expected 11``. The workload sends in program order and still runs at 2.000 stores per cycle.

Function
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Locked testbench with both bench patches, release configuration (rec16)
     - 3 of 12 runs pass (workload, latency group, full and word stream). The other 9 fail on ``sta ready 00, expected 11`` and nothing else (0 bench failures). Bench, coverage, gate-level runs and mutants stand open in ``signoff/pending``
   * - The same, with the model's address bank rule set to release 1.6's (stand-in configuration ``jibe_sq_compact_rf64_bank_rule``)
     - all 12 runs, the filter mask sweep, the ``SPLIT_SEEN`` bench and the bank-map bench pass on the RTL, on the synthesized and on the final netlist; lines and branches 100.0%; mutants 30 of 30 and 20 of 20 caught, 29 of 30 by the locked testbench's runs alone (the 30th is the grade's filter mask mutant, caught by the mask sweep)
   * - Bank-map bench ``tests/cases/bank_map_tb.sv``
     - passes on release 1.6. On release 1.5's RTL only its ready rule fails (30 cycles, the pairs that meet only in release 1.6). On a copy of release 1.6 with two mask columns swapped in the address bank wrapper it fails (409 failures at the L1 ports, the first ``wrong mask: ... mask ae ... expected ... mask ad``)
   * - Unit-by-unit proof against release 1.5 (``make unit-equiv``)
     - the nine units whose registers keep their values are equivalent with registers paired one to one (3,468 in ``sq_filter``, 717 in ``sq_outq``, 411 in ``sq_regs``); a changed operator in ``sq_outq`` fails it
   * - Placed and final netlist against release 1.6's RTL (``make equiv``, sign-off ``equiv`` and ``rtl``)
     - equivalent
   * - Capture after a shifted pattern (``make capture-check``)
     - exactly output queue slot 0's 118 bank-fed flops unknown (46 address, 64 data, 8 mask), nothing else; it fails on release 1.5's netlist and on an expected list short of one mask flop

Tried and dropped
-----------------

- The denser M7 set off (run rf64_nodense, ``m7_dense_share`` 0 in a copy of the settings, to placement): the flow's grid analysis on the placed layout read 2.61% on VDD and 2.54% on VSS, against 2.08% and 2.01% with the set on the same netlist and powers. The set stays (DR-50).
- A placement density of 0.70 instead of 0.76 (run rf64_d70, to placement): the placer's worst 1% of routing estimate fell from 1.106 to 1.045 with 3.7% more wire and +93.4 ps of worst slack. The first layout at 0.76 routed with no violation and met timing, so the setting stayed.

What failed or was not checked
------------------------------

- Run rf64_try1, the first sign-off run of the layout, failed the locked testbench's four function checks (above), and its frozen check could not read release 1.3's final DEF, which holds the 32x46 banks that release 1.6's configuration did not list. The configuration now reads that bank's LEF for the start, and the frozen check passes (ports, pins, pin order and outline: 0 changes).
- The first stand-in run (rule_try1) stopped with "there are two lists of open items", because ``tb/pending`` and ``signoff/pending`` both existed. The grade's row moved to ``signoff/pending``, which is now the one list.
- The bank-map bench drives no loads, snoops, fences, ordered stores or register writes, and a flush that fails to drop a held address transfer shows at the pins only through a search, which it does not make.
- The capture check compares unknown against known, not the captured values, and it checks one pattern.
- The cause given for the extra hold buffers rests on the bank places, not on a comparison of paths.
