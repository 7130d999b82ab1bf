ECO 2: CTRL in metal only on release 1.3
========================================

ECO 2 turns ``CTRL`` bit 5 into ``PAIR_SAME_WORD`` and adds ``SPLIT_SEEN`` in bit 8, on release 1.3's routed layout, with its spare cells and without a cell change (specification, Release 1.4). The plan was reviewed before the first route (DR-39 to DR-42). The stage wires spares and moves pins with ``flow/eco_split_seen.tcl``, routes the changed nets in a scratch session where every other net is held as special wiring (``flow/eco_route_held.tcl``), splices their wires back (``flow/def_splice.py``, ``flow/eco_merge.tcl``) and writes the final views with the flow's own final stage. Each of these steps takes seconds to a minute. Run rec14 is the record run.

Runs
----

Run e1, on the stage scripts of commit 814ee15 before their route was held to M6, mapped the read of bit 5 by moving ``u_regs._1580_/A1`` from ``_2856_`` to ``_2098_``, routed the 21 nets on M2 to M7 and had a configuration that listed M1 to M7 and V1 to V6 under ``[frozen] layers``. Sign-off passed everything it reached but ``frozen`` (the run was stopped in ``exceptions``, once the layout was superseded):

.. code-block:: text

   FAIL  frozen       7 of 20 items passed, 303 s
           fail layer/M1: 21 changes: _2098_ (VIA12 new at 80.595 6.939), _2856_ (VIA12 gone from 80.595 6.903), ...
           fail layer/M7: 1 changes: _2856_ (VIA67 new at 105.552 43.344)

``layers`` names the layers whose wires, vias and fill must stay as they are, so a list of every routing layer forbids any metal fix. The configuration now holds M7 and V6 only, which a fix on M1 to M6 leaves alone, while ``base_layers`` keeps every cell in its place. Trial e2b (commit 814ee15) then routed on M2 to M6 alone, and ``frozen`` failed on one via:

.. code-block:: text

   FAIL  frozen       7 of 9 items passed, 168 s
           fail layer/M7: 1 changes: _2856_ (VIA67 gone from 88.272 12.752)
           fail layer/V6: 1 changes: _2856_ (VIA67 gone from 88.272 12.752)

``_2856_`` is the true output of ``split_word_q``. It runs from the register port to the port hold in the output queue with a via to M7, and it lost a pin, so its whole wire was routed anew. Trial e2c (commit 07f6df6) reads bit 5 through the group's ``XOR2`` instead, after the ``AO21``, with ``ctrl_hit`` (the counters' bit 5 is 0 in a ``CTRL`` read). Neither net of the flop changes, ``_2098_`` no longer gets a load on the ``l1s1_valid`` path, and ``frozen``, ``equiv`` and ``rtl`` passed. ``make eco2`` rebuilt the same final DEF in ``build/jibe_sq_compact_eco2``, and run rec14 (``signoff run signoff/jibe_sq_compact_eco2.toml --record`` at commit ef7acce) gave SIGNOFF PASS with 29 checks passed, every goal met and 30 of 30 mutants caught by the bench alone.

The project's checks then found one fault of the stage: the database that ``flow/eco_merge.tcl`` wrote from the spliced DEF had no layer resistance or capacitance, because the session read the layout views only. The final stage extracted the vias at zero resistance, so the clock tree read 273.3 ps of insertion at SS instead of 282.0 ps, and the grid analysis stopped (``PSM-0021``, "M1 has zero resistance"). The session now reads the timing views too. The final DEF stayed the same, so sign-off's figures, which come from its own extraction, stand.

Gates and nets
--------------

Seven spares are used, the names in ``eco2/used_spares.txt``: ``spare_7_2_nand2_0`` (the hold on port 1, inverted) and, in group 4_0, ``inv_0``, ``oai21_0``, ``aoi21_0``, ``dffhqn_0`` (the ``SPLIT_SEEN`` flop), ``ao22_0`` (read data bit 8) and ``xor2_0`` (read data bit 5). 513 spares are left: 79 ``INVx1``, 80 ``BUFx2``, 79 ``NAND2x1``, 80 ``NOR2x1``, 39 each of ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``AO22x1`` and ``DFFHQNx1``. The write of bit 5 moves one pin (``u_regs._2516_/B1`` to ``u_regs._0300_``).

The 21 rerouted nets are listed in ``build/jibe_sq_compact_eco2/reports/7_eco_nets.txt``: seven new nets, eleven existing nets that gained or lost a pin, and the tie nets ``spare_4_0_low0``, ``spare_4_0_low1`` and ``spare_7_2_low0``. The router drew 319 um of wire for them, none on M7, with no violation. ``frozen`` counts exactly these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - rec14
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - at most 0 each
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - at most 21, from the plan
     - 21
   * - layers M7 and V6, base layers, ports, pins, pin order, outline, clock tree (the spare flop excepted)
     - unchanged
     - unchanged

The masks that change are M1 to M6 and V1 to V5. M1 changes only where a new via lands on a cell pin.

``runs/eco2_cells.png`` is drawn by ``flow/eco_split_seen_picture.tcl`` (``make eco2-picture``) from rec14's final DEF, with the used spares and the 21 nets highlighted. The long wire is ``split_seen_set_n`` from group 7_2 in the east to group 4_0 by the register port in the south.

Timing
------

By the flow's timing of the final layout (``checks/timing_classes.tcl``, mode ``func``), every class is as in release 1.3 but the two that the change touches:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.3
     - Release 1.4
   * - ``l1s1_valid`` at SS (530 ps budget)
     - +142.2 ps
     - +114.5 ps (the plan asked for at least 100 ps)
   * - into the ``SPLIT_SEEN`` flop at SS, worst (from a slot 1 address flop through the same-word compare, ``_5698_``, the ``NAND2`` and the ``AOI21``)
     - none
     - +626.9 ps
   * - into ``core_rdata_q[8]`` and ``core_rdata_q[5]`` at SS
     - +707.7 ps and not read
     - +653.3 and +709.7 ps
   * - hold at FF into the ``SPLIT_SEEN`` flop (from ``core_wdata_q[8]``)
     - none
     - +19.9 ps
   * - hold at FF into ``split_word_q``, ``core_rdata_q[5]`` and ``core_rdata_q[8]``
     - +37.0, +44.3 and +29.6 ps
     - +22.9, +56.2 and +39.3 ps
   * - worst setup at SS, worst hold at FF, all classes
     - +70.8 and +8.9 ps
     - +70.8 and +8.9 ps (scan and reset, unchanged)

The worst path into the flop leaves ``_5698_`` at 634.6 ps with 6.1 fF on it, and ``split_seen_set_n`` carries 14.5 fF with a slew of 148 ps to the ``AOI21``. Sign-off gives +87.4 ps of setup at SS and +8.8 ps of hold at FF for the whole block, as in release 1.3.

Insertion and skew by the project's clock check, with the new sink, are 282.0 and 29.7 ps slow, 207.3 and 22.6 ps typical, 165.1 and 19.9 ps fast (release 1.3: 282.0 and 29.8, 207.3 and 22.6, 165.1 and 19.9). Power on the workload is 45.50 mW against the goal of 45.7 mW. The drop is VDD 1.61% and VSS 1.58% by sign-off, and 2.05% and 2.01% by the flow's own analysis.

DRC windows
-----------

``flow/eco_drc_windows.py`` lists sign-off's windows (15 by 9 over the die, 9.51 x 9.93 um) that hold wires of the 21 nets, and which of them each draw checked. Sign-off runs the deck on 36 windows a run. Rec14 and the release run rel14 drew the same 36 (the default draw), and drc2 to drc8 (``signoff run --only drc --seed N``, each with its own ``--out``) drew others on the same layout. All eight draws passed. The columns below are rec14 and drc2 to drc8:

.. code-block:: text

     ( 7,0) x   66.6 to   76.1, y   0.0 to   9.9   2 nets  - - - - - - - -
     ( 7,1) x   66.6 to   76.1, y   9.9 to  19.9   2 nets  - checked checked - - checked - checked
     ( 8,0) x   76.1 to   85.6, y   0.0 to   9.9  10 nets  checked - - - - - checked -
     ( 8,1) x   76.1 to   85.6, y   9.9 to  19.9  18 nets  - checked checked - checked - - -
     ( 8,2) x   76.1 to   85.6, y  19.9 to  29.8   2 nets  - checked - checked - checked - -
     ( 8,3) x   76.1 to   85.6, y  29.8 to  39.7   1 nets  - - checked checked - - checked -
     ( 9,2) x   85.6 to   95.1, y  19.9 to  29.8   1 nets  - - - - checked - - -
     (10,2) x   95.1 to  104.6, y  19.9 to  29.8   1 nets  - - - - checked - - -
     (11,2) x  104.6 to  114.1, y  19.9 to  29.8   1 nets  - - checked - checked checked - -
     (12,2) x  114.1 to  123.6, y  19.9 to  29.8   1 nets  - - - - - - - -
     (13,2) x  123.6 to  133.1, y  19.9 to  29.8   1 nets  - - - checked - - checked -
     (13,3) x  123.6 to  133.1, y  29.8 to  39.7   1 nets  - - - checked checked - - -
     (13,4) x  123.6 to  133.1, y  39.7 to  49.6   4 nets  - - - - - - checked checked
     (14,1) x  133.1 to  142.6, y   9.9 to  19.9   1 nets  checked checked - - - - checked -
     (14,2) x  133.1 to  142.6, y  19.9 to  29.8   1 nets  - - - - - - - checked
     (14,3) x  133.1 to  142.6, y  29.8 to  39.7   1 nets  checked - - checked - - - -
     (14,4) x  133.1 to  142.6, y  39.7 to  49.6   2 nets  - - - checked - - - -
   windows: 2 crossed windows reached by no draw: (7,0), (12,2)

The release run's draw checked (8,0), (14,1) and (14,3), and drc2 added group 4_0's window (8,1), which holds 18 of the nets. Windows (7,0) and (12,2), with two nets and one net of the new wires, were reached by none of the eight draws. The router found no violation on the new wires in its own check, but the kit's deck has not seen those two windows.

Spare cell check
----------------

``make eco2-spares`` passes (``checks/spare_cells.tcl`` with ``USED_SPARES=eco2/used_spares.txt``):

.. code-block:: text

   PASS used     7 spares used (ao22 1, aoi21 1, dffhqn 1, inv 1, nand2 1, oai21 1, xor2 1), 513 left unused
   PASS tied     1023 inputs of unused spares on spare tie nets only, no unused spare output loaded, every used spare wired

It was seen to fail with a list that left out ``spare_4_0_ao22_0``, on the edited layout of the first trial:

.. code-block:: text

   FAIL tied     spare_4_0_ao22_0/A1 on u_regs._0479_ (a used spare not on the list), ...

The scan rule and the scan chain trace name the used spare flop: "off the chains 4 reset synchronizer and 39 spare flops and 1 functional spare flop (spare_4_0_dffhqn_0)".

Not checked
-----------

- 2 of the 17 windows that the new wires cross, (7,0) and (12,2), were not reached by any of the eight DRC draws.
- The fault count of the ``SPLIT_SEEN`` logic, which scan cannot load, was not computed.
- The testbench cannot see the exact cycle in which ``SPLIT_SEEN`` is set or cleared, since the register port crosses clocks. Random runs check bit 8 strictly only while no clearing write is open. No directed test writes bit 8 to an event counter, resets ``cfg_clk`` alone with the bit set, or holds a clearing write open across a ``core_clk`` reset.
- The mapping of the change onto spares is named by hand in the stage, from the cones of ECO 2's synthesis. Sign-off's ``equiv`` and ``rtl`` prove the result.
