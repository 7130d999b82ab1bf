Compact derivative
==================

Runs c1 to c6 built release 1.3, the compact derivative (specification, Release 1.3), with ``make compact``: release 1.1's patched RTL synthesized at 1.176 ns (the netlist is byte for byte release 1.1's), then release 1.0's stages on the 315-row, 2,561-site outline with the derivative's settings. Runs c4 and c6 were built in folders of their own under the build cache and then rebuilt in ``build/jibe_sq_compact``, where each gave the same final DEF (c4: ``2c04250c``, c6: ``d3e64d63``). Sign-off ran in full on c4's layout (run c5) and on c6's with ``--record`` (run rec13). The first three runs were made while the plan was written and before its review. Figures are the flow's own final report unless a line says sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup SS (ps)
     - Hold FF (ps)
     - What it showed
   * - c1
     - first placement, target density 0.70
     - not routed
     - 0 (ideal clocks)
     - not read
     - The placer refused 0.70 (``Target density 0.7000 is too low``) and took 0.72, since the movable cells fill 71.6% of the free core.
   * - c2
     - density 0.72, routed
     - 0 (31 edges over the adjusted capacity, all with free tracks)
     - +64.7 on global routes
     - +10.0 on global routes
     - Routed with 0 violations. The floorplan rules failed the scan rule on its placement: the ``cfg_clk`` chain ended on ``u_regs.cfg_rdata_q[14]``, a capture register of the register port's read data, which samples ``core_clk``.
   * - c3
     - a chain's last capture register swapped with the unit before it
     - 0
     - +64.2
     - +9.0
     - The chain ended on ``cfg_rdata_q[25]`` again, since the 32 capture registers lie together. Sign-off stopped in its crossings check, which could not read the netlist: ``Cannot add cell `\spare_0_0_tie0' because a signal with the same name was already created``. The spare check then showed groups aimed at the output queue strip placed up to 74.8 um west of their points (DR-31).
   * - c4 (c5)
     - the nearest unit that samples its own clock moves to the chain's end, tie nets named ``spare_C_R_lowN``, groups placed by distance in x and y
     - 0
     - +59.3 (sign-off +89.2)
     - +4.9 (sign-off +4.7)
     - Every floorplan rule and spare rule passed. Sign-off passed 29 checks, all but ``record``. The third M7 set had two straps and none over the data banks (DR-32), and the timing model's slow clock-to-output arc of ``l1s1_valid`` read 10.6 ps above the flat block (707.8 against 697.2 ps), over the hand-off check's 10 ps.
   * - c6 (rec13)
     - target density 0.76 (DR-35), third M7 set at 0.17 of the core (DR-32)
     - 0 (18 edges over the adjusted capacity, all with free tracks)
     - +70.8
     - +6.6
     - The released layout: every project check passed, the model arcs within 0.7 ps, and sign-off in run rec13 (below).

Scan chain ends
---------------

The stitching keeps each synchronizer's two stages together, so no chain ends on a first stage, but a capture register of a handshake travels alone. In c2 and c3 the serpentine order put the register port's read data capture registers at the end of the ``cfg_clk`` chain, and the scan rule of the floorplan rules failed:

.. code-block:: text

   FAIL scan_chains        chain 8 ends on synchronizer stage u_regs.cfg_rdata_q\[25\]$_DFF_P_

With ``scan_end_past_capture`` set, the nearest unit before the trailing capture registers that samples its own clock moves to the end of the chain, at stitching and again at the restitching by clock net (c6: ``cfg_wdata_q[12]`` past 5 capture registers, then ``cfg_write_q`` past 32). The setting is 0 for releases 1.0 to 1.2. The grade's layout of run rel12 turned out to end its ``cfg_clk`` chain on ``cfg_rdata_q[12]`` after the restitching, which sign-off's crossings check accepted and the project's scan rule does not run on. With the setting on, the grade's final DEF changed (``efc4172c`` against ``be418f0a``), so it stays off there and the grade keeps that chain end.

Spare groups
------------

The first placement of the groups ranked the candidate rows by their distance in y alone. The banks split the rows east of x = 83.7 um into pieces at one height, and the west piece came first in the list, so six groups aimed at the east part landed in the west. The spare check's reach rule failed:

.. code-block:: text

   FAIL reach    11 of 117 windows in use beyond 30 um of every group, worst 51.2 um at (132.2 2.2)-(140.5 12.2) um

Ranked by the distance in x and y together, each group takes the nearest free stretch (c4 and c6):

.. code-block:: text

   PASS count    520 spare cells and 80 tie cells in 40 groups (8 x 5), 1.23% of the 48737 placed standard cells; functional cells 48137 (98.77%)
   PASS tied     1040 spare inputs on spare tie nets only, no spare output loaded
   PASS held     600 spare and tie cells fixed where placed; don't-touch checked on every spare but the flops, the ties and their nets
   PASS scan     40 spare flops outside the scan chains, none a scan flop, inputs on tie nets only, 8272 scan nets
   PASS reach    117 windows of 10 um in use, every one within 30 um of a group, worst 25.7 um at (32.2 32.2)-(42.2 42.2) um, nearest group spare_2_2

The 520 spare cells are 1.07% of the 48,737 placed cells of c6 (1.23% with their tie cells). The second picture, ``compact_spares.png``, shows the groups highlighted.

Timing by class
---------------

Setup at SS and hold at FF by class on c6's final layout, from ``checks/timing_classes.tcl`` (``make timing-classes LAYOUT_DIR=build/jibe_sq_compact``) with the flow's extraction, in mode ``func``. No endpoint fails, so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup WNS SS (ps)
     - Worst path
   * - Scan and reset ports
     - +70.8
     - ``scan_en`` to ``scan_out[6]``
   * - ROB inputs
     - +88.4
     - ``rob_ret_valid`` to ``ret_rank_loads_q[1]``
   * - L1 ready and acknowledge inputs
     - +101.3
     - ``l1_ack_count[0]`` to ``outstanding[8]``
   * - Filter search and oldest hit
     - +115.9
     - ``head_pos[4]`` to ``rob_viol_age[1]``
   * - Release head
     - +117.5
     - ``head_pos[3]`` to ``outstanding[0]``
   * - Register port
     - +118.2
     - ``flush_valid_q`` to an event counter
   * - ``l1s1_valid``
     - +142.2
     - output queue slot 1 to ``l1s1_valid``
   * - Clock gate enables
     - +145.0
     - ``head_pos[3]`` to a bank read gate

Hold at FF is +8.9 ps at worst, on a scan link in the status array, with the register port's inputs next (+10.2 ps). At TT setup is +107.7 ps and hold +14.5 ps. Mode ``shift`` has more than 5.4 ns of setup and the same hold.

Grid and drop
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - c4
     - c6
   * - M7 straps of the third set
     - 2 (x = 127.6, 134.0 um)
     - 3
   * - Grid share of M7 / M6 tracks
     - 27.8% / 16.3%
     - 28.7% / 16.3%
   * - Sign-off drop on the workload, VDD / VSS
     - 1.76% (12.3 mV) worst rail
     - 1.61% (11.3 mV) / 1.58% (11.1 mV)
   * - Flow's own analysis, allowances as locked, VDD / VSS
     - 2.17% / 2.17%
     - 2.05% (14.3 mV) / 2.01%

The flow's analysis used sign-off's instance powers of each run (45.47 mW on c4, 45.49 mW on c6). On c4 its worst points lay on the data banks' pins, where the third set had no strap. On c6 sign-off's worst points are clock buffers in the band between the data banks (113.9, 40.2 um on VDD). The flow's analysis still reads about 27% above sign-off's on the same powers, as on the grade.

Sign-off of c6
--------------

Run rec13 is ``signoff run signoff/jibe_sq_compact.toml --record`` on c6's layout. It gave ``SIGNOFF PASS jibe_sq_compact: 29 passed`` and wrote the derivative's rows of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (rel11)
     - Release 1.3 (rec13)
   * - Setup slack SS / TT / FF (ps)
     - +84.4 / +128.9 / +144.7
     - +87.5 / +136.4 / +151.0
   * - Hold slack SS / TT / FF (ps), both modes
     - +18.0 / +9.9 / +6.4
     - +23.6 / +14.4 / +8.8
   * - Power on the workload
     - 45.7 mW
     - 45.49 mW (banks 31.96 mW with the allowances, leakage 0.88 mW)
   * - Static drop, worst rail
     - 2.21%
     - 1.61% (11.3 mV)
   * - Placed cells, cell area, utilization
     - 48,349
     - 48,737, 7,539 um2, 72.0% of the core with taps and banks
   * - Signal wire
     - 407,002 um
     - 355,213 um
   * - Mutants caught, all and control
     - check passed in rel11
     - 30 of 30 and 20 of 20 (the filter mask sweep counted as an extra bench outside a release)

The power goal of at most 45.7 mW holds by 0.2 mW. The 40 spare groups add 0.9 um2 of leakage-only cells each, and the shorter wires did not lower the total much, because the banks' 32 mW do not move.

Second DRC draw
---------------

Sign-off runs the DRC deck on 36 of the compact die's 135 windows in a run. Run drc2 drew 36 more with another seed on c6's layout, ``signoff run signoff/jibe_sq_compact.toml --only drc --seed 2 --out build/signoff/jibe_sq_compact_drc2``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1419 s
           note: the deck ran on 36 of the die's 135 windows; --seed draws others
           note: 30504 markers lie in 14 rules that stock blocks break too, and are not judged

The rules that the command judges had no marker in either draw (rec13: 28,991 markers in the same 14 stock rules). How many windows the two draws share was not counted, so at most 72 of the 135 windows have been checked.

Drop check fault
----------------

Run on c4 with a power table that had every hundredth row removed, the flow's drop check stopped with its own failure:

.. code-block:: text

   grid drop: FAIL 490 placed cells have no power in /tmp/cmp/drop5/missing.tsv

Before the fix it aborted with a Tcl error on the first missing cell (DR-37).

What was not checked
--------------------

Timing by class was taken on c6's final layout only. For c1 to c4 the table gives the flow's stage reports, which name no class, and the worst paths and layout pictures of those runs were not kept; the pictures are of c6. The 10.6 ps difference of c4's slow ``l1s1_valid`` arc was not explained. On c6 the same arc agrees within 0.5 ps (663.8 against 663.4 ps), and the other ten arcs of c4 agreed within 0.5 ps. DRC is sampled by sign-off, 36 of the derivative's 135 windows in a run, and two draws were run on c6.
