Jibe-SQ design review
=====================

The plan was reviewed before design work, from the requirements and the plan alone. Each finding below is a case worked through the plan by hand, and the specification carries every fix. DR-9 to DR-11 review changes that the RTL and the protocol models brought in later, in the same way. A second review of the plan, again from the requirements and the plan alone, found DR-12 to DR-15 and found the cases of DR-9 and DR-10 again. The register clock-gating scheme was reviewed before its RTL was written, from the requirements, the specification and the placed design of that time, and DR-16 to DR-19 are its findings. The release 1.1 change (port 1 holds back a store to port 0's word) was reviewed before its patch was written, from the change, the interface document's section Release to the L1 and the specification, and DR-20 to DR-24 are its findings. The plan of the 950 MHz grade (specification, Release 1.2) was reviewed before the grade's first layout, from the plan, the specification, the interface document and the timing of release 1.1's layout at 1.052 ns by path class, and DR-25 to DR-30 are its findings. The plan of the compact derivative (specification, Release 1.3) was reviewed from the plan, the specification, the interface document and the layouts of releases 1.0 to 1.2. Its first trial layouts (runs c1 to c3) had been run while the plan was written, so the review also read them, and DR-31 to DR-38 are its findings. The plan of ECO 2 (specification, Release 1.4) was reviewed before its first route, from the plan, the specification, the interface document, the RTL patch, its synthesis and release 1.3's routed layout, and DR-39 to DR-42 are its findings. Release 1.4 is now laid out from its RTL, so the cells and nets that they name are those of the ECO, whose scripts last ran at commit 9e4f981. The plan of the four-bank derivative (specification, Release 1.6) was reviewed from the requirements, the plan, the specification, the interface document, release 1.5's RTL and layout, and the register files' views in the kit, and DR-48 to DR-52 are its findings. DR-53 is not a review finding but a fault of the register port at power-up, present in every release, and its case is worked through in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With one output queue per L1 port, pairs (A, B) and (C, D) are granted, the L1 takes A and refuses B once, and port 0 then shows C beside B, so C reaches the L1 before B. A slot is also reserved in R0, filled in R1, shown a cycle later and seen free one after that, so two slots per port give 2 stores in 3 cycles per port, 1.13 G stores/s in all.
     - serious
     - One in-order output queue of six entries, oldest on ``l1s0`` and the next on ``l1s1``, popping 0 to 2 from the front. Room counts the entries in use and the grants in R0 and R1. The L1 never takes port 1 while it refuses port 0.
     - ``test=workload`` (``stores_per_cycle`` of 2.0), ``test=backpressure`` (random refusals on each port, program order checked at the L1), and the testbench's assertion of the L1 rule
   * - DR-2
     - A fence has no data, so "address and data valid" never holds and the queue stops at the first fence. With fences exempt, store S at ``head`` and fence F at ``head+1`` are granted together, and the younger store Y follows in the next cycle while S is still unacknowledged. An ordered store at ``head+1`` escapes the same way.
     - serious
     - Fences and ordered stores are granted only as ``head`` and only when nothing is outstanding, counted from the grant. A fence needs no data and takes no L1 request or queue slot.
     - ``test=fence`` (fences and ordered stores at both slot parities, late and bunched acknowledgements, strict fence mode), and the message model in Jibe-SQ protocol models
   * - DR-3
     - (a) Load L (age 40) executes on ``ldu_ex0`` in the same cycle as a retire bundle with one load and one store S (age 41). An oldest-incomplete-age register misses L, and S reaches the L1 four cycles later while L is still a miss. (b) L retires with a miss of about 85 cycles, S retires 280 ops later, and (S - L) mod 512 = 280 reads as older, so S leaves before L completes.
     - serious
     - The older-load check uses load positions. A store records the filter's retire position after its whole bundle when it becomes senior, and leaves once the filter head has reached it. The filter frees loads in order only when retired and completed, so a load in flight is never complete.
     - ``test=loads`` (retired long-latency loads spanning more than 256 younger ops, execute and retire in one cycle and in consecutive cycles), and the pipeline model in Jibe-SQ protocol models
   * - DR-4
     - The core is never told that a store entry is free. With 128 stores held by L1 back-pressure, the 129th store's ``sta0_idx`` = 0 overwrites senior store 0, or the core deadlocks. A 7-bit flush index at a full queue (``head`` 0, nothing flushed, 128 mod 128 = 0) clears 123 good stores.
     - serious
     - ``rob_sq_freed`` and ``rob_lq_freed`` return entries, and the core reuses an entry only after it is returned. Flush positions carry a wrap bit (``rob_flush_sq_pos[7:0]``, ``rob_flush_lq_pos[7:0]``).
     - ``test=full`` (128 stores and a full filter held by back-pressure, then drained, with flushes at a full queue that clear nothing and that clear every non-senior entry)
   * - DR-5
     - A flush does not cancel transfers in the intake. Data for wrong-path store X (entry 10) arrives on ``std0`` in the flush cycle, the clear lands first, X's data sets data valid a cycle later, entry 10 is reused for store Y, and Y leaves with X's data. A late execute update of a flushed load leaves a filter entry that never completes and blocks every store.
     - serious
     - A flush drops, at the same edge, every transfer for a flushed entry in the intake and filter input registers and the intake's held transfer. The core sends nothing for a flushed entry after the flush cycle.
     - ``test=flush`` (transfers for flushed entries in the flush cycle and one and two cycles before it, on every port)
   * - DR-6
     - A ``core_clk`` reset alone, through a plain two-flop synchronizer, leaves the ``ready`` and ``valid`` outputs high for two or three cycles, and the L1 takes up to six stores in reset. After the reset, acknowledgements for earlier stores wrap the outstanding count, so fences wait for ever, or credit new stores. A reset one cycle after ``csr_ack`` rises gives ``cfg_clk`` a 1.2 ns acknowledge with changing read data.
     - serious
     - Resets are asserted at once and released synchronously, and the synchronized reset forces every ``ready`` and ``valid`` output low as soon as it is asserted. The L1 shares ``core_rst_n`` and sends no acknowledgement after it for an earlier store. The ``core_clk`` side holds acknowledge and read data while it sees the request high.
     - ``test=core_reset`` and ``test=cfg_reset`` (each reset alone in mid-traffic, during an open register access, and with an access in the first cycle after it ends), and the testbench's assertion of the L1 reset rule
   * - DR-7
     - ``ICGx1`` drives an SRAM clock pin (25 fF and wire) with 159 ps delay and 325 ps slew at SS, against the 60 ps clock slew limit and the macro's 227 ps maximum. The pin lands 159 ps after a free flop on the same leaf (skew limit 80 ps) and 410 to 440 ps from the port (insertion limit 350 ps). On a 21-flop status group ``ICGx1`` gives 106 ps of slew at TT.
     - serious
     - Clock gates are sized for their loads, ``ICGx8DC`` on SRAM clocks and ``ICGx4`` on register groups. SRAM pins and gated groups are balanced with the flops and counted in insertion delay and skew.
     - The project's insertion and skew script at every corner over all ``core_clk`` sinks, SRAM pins included, and the sign-off checks ``clocks`` and ``electrical``
   * - DR-8
     - Under the workload the six banks draw about 33 mW (42 mW with free-running clocks), 23.6 mA in the north row. With 15% of M7 per net over the east third, the drop to the inner edge of a 28 um deep 64x64 bank is 19 to 21 mV, 2.7 to 3.0% against 2.5%. A uniform grid would need about 35% of M7.
     - serious
     - M7 straps about 45% over the east third and about 22% elsewhere, 30% over the block. The banks stand upright (DR-15). The macros are budgeted at 42 mW until the workload is measured.
     - The sign-off check ``ir`` on the workload, and the project's track-share script on the routed block
   * - DR-9
     - Store S becomes senior and records load position p. The L1 then refuses stores for a long time while younger loads retire, complete and leave the filter. Once the filter head has gone ``FILTER_DEPTH`` positions past p, the 8-bit position compare reads "not reached" again, and S is held until the head moves on, for ever if the core's younger loads wait on S.
     - serious
     - Each entry keeps a sticky loads-done bit, set in the first cycle in which the head has reached its recorded position and cleared when the entry becomes senior. The head can never be a full lap ahead of p when p is recorded, because p is the retire position and the head never passes it.
     - ``test=loads`` (a store held by L1 back-pressure while between one and two laps of younger loads leave the filter, after which the core sends no more loads and waits for the store)
   * - DR-10
     - Store S retires before its address arrives. A younger load L to the same bytes executes and retires, and S's address then arrives. The search covers only loads that have not retired, so L is never reported although it read stale data. Likewise, with the address in cycle ``t`` and S and L retiring in cycle ``t+2``, the report in cycle ``t+3`` names a load that can no longer be replayed.
     - serious
     - The core retires a store no earlier than four cycles after its address transfer, so every younger load is still in flight when the search reports. The interface document states this among the core's obligations.
     - ``test=search_retire`` (the store and its younger load retiring in cycle ``t+4`` exactly, with the store's address on either port and in a bank conflict), ``test=random`` and every other run, whose core model keeps the rule and asserts it, and the pipeline model in Jibe-SQ protocol models
   * - DR-11
     - Loads L0 and L1 of line A lie on either side of store S. L0 executes in cycle 0. In cycle 1, L1 executes, S sends its address and a snoop of line A arrives. The merged report in cycle 4 names only the oldest hit, L0, which retired in cycle 3. A core that drops reports of retired loads never replays L1, which read stale data.
     - serious
     - The core takes a report that names a retired load as a violation of its oldest op in flight and replays from there. The filter is unchanged.
     - The pipeline model in Jibe-SQ protocol models (reports checked against the coverage rule); the core's replay is outside the block and is not simulated
   * - DR-12
     - One retire bundle holds store S (one byte at address A) and then load L (eight bytes covering A). L needs bytes from S and from the L1, so the core cannot forward it and completes it only after S has reached the L1. With two retire counts, S records the load position after the whole bundle, L included, so S waits for L and L waits for S, and neither moves. Tests whose loads complete regardless of the stores pass.
     - serious
     - The bundle marks each of its four slots as a store or a load, in program order (``rob_ret_store[3:0]``, ``rob_ret_load[3:0]``). Each store records the load position just before its own slot.
     - ``test=bundle_order`` (loads that complete only after an older store of their own bundle reaches the L1, in every slot order), ``test=random`` (random slot orders), and the message model in Jibe-SQ protocol models
   * - DR-13
     - Store S to address A is granted and its entry is returned on ``rob_sq_freed`` at the grant. The L1 then refuses stores for 50 cycles while S waits in the output queue. The core stops forwarding from the returned entry, and a younger load from A reads the old value from the L1. S searched the filter when its address arrived, before the load executed, so nothing is reported. A testbench that checks only the order and data of the stores at the L1 passes.
     - serious
     - A store's entry is returned in the cycle after the L1 takes it, a fence's in the cycle after its grant. The core forwards from an entry until it is returned, and the L1 lets every later load see a store that it has taken.
     - ``test=freed_late`` (a younger load to the store's bytes while the L1 refuses for 50 cycles), and the core model's assertion in every run that no store entry is returned before the L1 has taken its store
   * - DR-14
     - The output queue holds A and B on ports 0 and 1. The L1 takes port 0 and refuses port 1, which its contract allows. The queue pops one entry, so B moves to port 0 and port 1 shows C or nothing, although B was never taken there. An L1 that started B's tag lookup on port 1 can write C with B's lookup result or take B twice. An L1 model that samples only ``valid`` and ``ready`` together passes.
     - serious
     - A store stays on its port until it is taken there. After port 0 alone is taken, the queue keeps a hole in slot 0, port 0 is idle and B stays on port 1. No younger store is offered until B is taken.
     - ``test=port_hold`` (port 0 taken and port 1 refused for one and several cycles, with stores behind), ``test=backpressure``, and the testbench's assertion in every run that each port's ``valid`` and payload hold until taken
   * - DR-15
     - The plan lets placed timing and drop choose banks turned R90. ASAP7 is a FinFET process in which fins and gates run one way across the die, so a turned bank has its bit cells across them. The abstracts have no transistor layers, so DRC and LVS pass and the fault shows only when real SRAMs are merged. Turned banks also do not fit: a row of three is 61.6 um long before halos, against a 50 um east third.
     - serious
     - Banks are placed R0, R180, MX or MY only, upright with shared channels. The floorplan script stops on any other orientation, and the grid plan takes no credit for shallow banks.
     - The floorplan script's orientation check, the floorplan check in CI (``bank_orientation``), and the sign-off check ``ir`` with the upright banks
   * - DR-16
     - Groups were sized at 1 um of wire per flop, but the placed design spreads some of them far wider. An intake address register split into two halves of 42 flops has one half from x = 13 to 98 um (the address near the banks, mask and age in the west), 43 to 46 fF, and 67 to 71 ps of slew on ``ICGx8DC``. The release head's position and bank rows (40 flops) span 46 x 28 um and reach 58 ps at the gate's pin. The flush positions lie 40 um apart and reach 60 ps on ``ICGx4``. An output queue address field of 46 flops spans 63 to 68 um along the east edge and reaches about 60 ps at its far end.
     - serious
     - Groups follow where their flops sit. The intake registers are split by field, and spread fields take ``ICGx8DC`` with at most 16 flops. The flush positions get a gate each. The release head's position and bank rows keep their multiplexers. Output queue fields are cut to 16 flops.
     - Sign-off ``electrical`` (clock slew on every gated net) and the project's insertion and skew check at every corner
   * - DR-17
     - The scheme relied on the tree builder to balance gated groups against free flops, but the clock tree script records that it gave each bank gate a branch of its own, some 60 ps early, and an earlier record says it balances gated branches only coarsely. With gate pins balanced as sinks, the gated flops land one gate delay (33 to 51 ps) plus up to 30 ps of wire after the free ones, on top of 18.9 ps of skew: about 100 ps against 80 ps.
     - serious
     - The way the register gates join the tree is chosen from a trial tree on the gated netlist, and the insertion and skew are checked at every corner.
     - Run record Register clock gating (trial tree and final layout), the project's insertion and skew check at every corner, sign-off ``clocks``
   * - DR-18
     - The enable of a store entry's address fields was stated as the port transfer, but the fields are written in I1. Two address transfers meet on one bank in cycle t (``sta0_idx`` = 5, ``sta1_idx`` = 9), and entry 9 is written from the holding register at the end of t+2. An enable decoded from the ports is high only in t, so entry 9 keeps the last store's mask and fence bit and leaves with a wrong ``l1s*_mask``, or is taken as a fence.
     - minor
     - The enable is the entry's set lane in I1, which also covers the held port 1 transfer, as the RTL decodes it.
     - ``test=random`` and ``test=search_retire`` (bank conflicts on the address ports, masks checked at the L1 by the scoreboard)
   * - DR-19
     - Several figures of the scheme were off: ``ICGx8DC`` reaches 48 ps of slew at about 30 fF (not 33), ``ICGx4`` at 13 fF gives 44 ps of slew and delay, the bank gates' enable slack on the routed block is 157.6 ps (not about 80), and a scan chain holds about 923 flops (a load of 9.2 us, not 12 us).
     - minor
     - The specification carries the corrected figures.
     - None needed beyond the specification's figures
   * - DR-20
     - ``SPLIT_WORD`` is 0 and A and B, both in word W0, are offered on both ports. The L1 refuses both in cycle w, in which a write sets ``SPLIT_WORD`` to 1. B was already offered, so it stays offered, and the L1 can take the pair together in w+1 although ``SPLIT_WORD`` is 1. The rule that an offer is never withdrawn and the rule that no same-word pair is offered meet here.
     - minor
     - The offer stands. The interface document states the exception and a safe way to set the field (``REL_EN0`` cleared and every granted store returned).
     - ``test=regs,split_word`` (the case with both readies low across the write), and the testbench's check in every run that no same-word pair is offered with ``SPLIT_WORD`` at 1 apart from such a pair
   * - DR-21
     - Software written for release 1.0 writes whole values to ``CTRL`` (0x3 to restart release), which clears ``SPLIT_WORD``. An L1 that needs the split then takes a same-word pair in one cycle and keeps a wrong value, and nothing reports it. A ``core_clk`` reset sets the field to 1 again, and a write abandoned by a ``cfg_clk`` reset leaves it unknown.
     - minor
     - The encoding stays as asked (reset 1, 0 turns the split off). The interface document calls for read-modify-write of ``CTRL`` and states both reset rules.
     - ``test=regs,split_word`` (reset value 0x23, a 1.0-style write of 0x3 and its readback)
   * - DR-22
     - ``l1s1_valid`` now runs from two slots' address flops through a 43-bit compare and from ``SPLIT_WORD`` to the port. An estimate from the specification's figures left about 80 ps of the 530 ps output budget at SS with OCV, inside the estimate's error, and ``SPLIT_WORD`` sits by the register port on the south edge. The timing models of the hand-off carry no derates, so they alone cannot show the arc fits.
     - minor
     - The output stays combinational, as the change allows, and is closed in block sign-off at SS with 5% OCV against the 530 ps budget. The hand-off models carry the arc, and the interface document and integration notes say that ``l1s1_valid`` is not driven from a flop.
     - Sign-off ``slack`` on ``l1s1_valid`` in the release 1.1 configuration, and the clock-to-output arc in the hand-off models (run record ECO 1)
   * - DR-23
     - The change left the documents at odds with release 1.1: the ``CTRL`` reset value (now 0x23), "port 1 offers the next one" and "a store never moves from one port to the other", the ``CTRL`` text that a write never splits a granted pair, the three-cycle slot of the queue depth table, and the throughput of same-word pairs.
     - minor
     - The interface document and the specification carry release 1.1 in each of these places.
     - ``test=regs,split_word`` (reset value and fields), and the documents as changed
   * - DR-24
     - The change named no test. A testbench port-hold check that followed stores by payload would flag the held store moving to port 0, and the protocol model's check of two grants a cycle in sustained traffic would fail on same-word pairs.
     - minor
     - The model and testbench patches follow the hold rule, with directed cases for every worked case, and the word-pair stream run. The protocol models are not extended to the split (listed as open).
     - ``test=regs,split_word``, ``test=full,word_stream`` (``word_pair_stores_per_cycle``), and the mutants of the release 1.1 configuration
   * - DR-25
     - The plan's fallback for ``l1s1_valid`` registers the same-word compare from the slots' next values. Those are the ends of the L1 ready paths, which reach slot 1 at -47.4 ps on release 1.1's layout, so a balanced SLVT compare behind them (about 97 ps) lands near -144 ps, and -72 ps even after the threshold step. The slots are clock-gated, so matching release 1.1 cycle for cycle needs one more select on the same path.
     - serious
     - Dropped. ``l1s1_valid`` takes SLVT on its path through the threshold step, which brought it to about +23 ps in a trial on release 1.1's layout. Should it still fail, the change is a compare of present values for each outcome of the pop, registered, chosen by the pop count.
     - Sign-off ``slack`` on ``l1s1_valid`` in ``jibe_sq-950mhz`` at every corner, the class report of each grade run, and ``test=workload`` and ``test=full,word_stream`` on the unchanged release 1.1 RTL
   * - DR-26
     - The plan's release-head table ends at a head flop with +68 ps, but R0 ends at a bank's read-gate enable, captured at the gate's own clock pin with 65 ps of setup: +31.1 ps on release 1.1's layout for a data path of 867 ps, 110 ps over the R0 estimate. The outstanding count fails by 4.7 ps, and neither endpoint was in the threshold step's classes.
     - minor
     - The specification gives R0 at the gate enable and the outstanding count. The release head and the clock-gate enables are named classes of the threshold step.
     - Class report of each grade run (``release_head``, ``clock_gate_enable``), and sign-off ``slack``
   * - DR-27
     - The port table's "left in the block" (period less budget less uncertainty) leaves out the late reference clock against the early capture clock and the flop's setup: ``l1s0_ready`` to slot 1 has 418 ps, not 487, ``rob_ret_valid`` 314, not 377, and ``l1s1_valid`` 462, not 487. The interface paragraph listed four budget groups of seven.
     - minor
     - The specification states what the column leaves out, with the worked cases, and the interface document lists every budget group of the grade.
     - Class report of each grade run (input and output classes), and sign-off ``slack`` on the port paths
   * - DR-28
     - Hold buffers worth 118 ps sit on three of the five failing paths (``ret_rank_loads_q[0]``, ``outstanding[0]``, the ``l1s0_ready`` fan-out), where the routed layout keeps 33 to 41 ps of hold slack through them at FF. The plan ran hold repair last, after each swap, and the threshold step would have made those buffers faster too.
     - minor
     - The threshold step leaves hold buffers alone. In the grade, the repair on global routes runs setup repair once more after hold repair, and hold repair again after it.
     - Class report of each grade run, and sign-off ``slack`` (setup at SS, hold at SS and FF) in ``jibe_sq-950mhz``
   * - DR-29
     - The clock plan named the east banks as the last sinks, but the latest are the intake registers in the west strip at every corner. It quoted an insertion delay (317.9 ps) and a skew (29.5 ps) without saying which measure, while a derated report gives 71 ps of skew at SS, and it called the tree release 1.0's while the grade builds its own.
     - minor
     - The specification states the project check's measure (late arrivals at each corner, bank pins included), names the latest sinks, and says that the grade builds its own tree with release 1.0's trunk and settings.
     - The project's clock check on the grade's layout at SS, TT and FF, and sign-off ``clocks``
   * - DR-30
     - Some constraints do change with the period: the register port's crossing bound and the ``core_rst_n`` bound fall to 1,052 ps, and the scan and reset ports' 40% falls to 421 ps (74 ps less, not 124). All pass on release 1.1's layout (+140.6, +916.6 and +270.3 ps).
     - minor
     - The specification's port table carries these rows.
     - Sign-off ``slack`` and ``constrained`` in ``jibe_sq-950mhz``
   * - DR-31
     - Spare groups aimed at the east strip landed far west: the banks split each row into pieces at one height, the placement of a group ranked rows by their distance in y alone, and the west piece came first. ``spare_7_0`` sat at x = 56.5 um instead of 131.8 um, and 11 of 117 windows lay beyond 30 um of every group, the worst at 51.2 um in the output queue strip.
     - serious
     - Rows are ranked by the distance in x and y together, so each group takes the nearest free stretch of the nearest piece. The specification states the rule.
     - Spare cell check, rule ``reach`` (worst window 25.7 um in run c4), also in CI on the placed layout
   * - DR-32
     - The third set of M7 straps starts at the first 6.4 um strap step east of the core's last sixth. On the compact core the sixth begins at 117.4 um, 0.05 um past a step, so the set started a whole step later with two straps and none over the data banks (x = 115.9 to 124.3 um). M7 stood at 27.8% and the flow's drop at 2.15% (VDD), worst on the data banks' pins.
     - minor
     - A share of 0.17 starts the set one step further west and keeps three straps.
     - Grid tracks and drop checks on run c6
   * - DR-33
     - The plan took the grade's drop by the flow's analysis as 2.19% with the banks' allowances as locked, but that is VDD. VSS read 2.27%, so scaled to 45.7 mW the compact estimate is 2.11% and, with the review's own analysis, 2.13 to 2.24%, the top of the planned 2.0 to 2.2%.
     - minor
     - The plan gives the worse rail and 2.0 to 2.3%, with DR-32's third strap for margin.
     - Drop check of the flow's analysis in ``make signoff``
   * - DR-34
     - The plan put the channel mouths' 3 um blockages between the data banks and called the band there about half full. The blockages lie over the address banks' channel (19.0 um free there). Between the data banks 25.02 um remain with no blockage, and their 309 um2 hold 239.5 um2 of cells (77%), mostly status array, on the first trial.
     - minor
     - The specification gives the measured gaps and what fills them.
     - Floorplan rules ``bank_keepout`` and ``row_width``, placement of run c6
   * - DR-35
     - ``place_density`` 0.72 was set just above the 71.6% that the movable cells fill. Timing-driven sizing added 4.5% of area, and the placer found 0.748 the least it could reach and raised its target to 0.754 by itself.
     - minor
     - The setting is 0.76, and the specification gives the reason.
     - Placement log of run c6
   * - DR-36
     - The plan named the tie nets ``spare_C_R_tieN``, the names of the tie cells. The flow names them ``spare_C_R_lowN``, since a netlist cannot hold a net and a cell of one name (sign-off's crossings check stopped on exactly that in run c3).
     - minor
     - The specification gives the flow's names.
     - Spare cell check, rules ``tied`` and ``scan``
   * - DR-37
     - The flow's drop check aborted with a Tcl error instead of its own failure when a placed cell had no power in the table, because it asked a cell's name whether it was a filler.
     - minor
     - The check asks the cell's master.
     - Drop check run on a table with rows removed, which fails with its own message (run record Compact derivative)
   * - DR-38
     - The plan says a channel must be 14 um wide so that ASAP7 taps reach its rows. Between the halos the channel is 259 sites (13.986 um), so it holds no rows at all, in release 1.0 as here, and is routing space only.
     - minor
     - The specification says so.
     - Floorplan rule ``row_width`` (every row at least 14 um)
   * - DR-39
     - The plan expected 10 to 20 ps off ``l1s1_valid`` from the new load on ``_5698_``. With the new wires placed, the load rises from 2.8 to 5.4 fF and the port's slack at SS falls from 141.5 to 120.1 ps (21.4 ps). The plan also missed that the bit 5 read tap loads ``_2098_``, which starts the port hold path to ``l1s1_valid``: that path falls from 180.9 to 146.9 ps.
     - minor
     - The ECO's plan gave both figures and asked the routed ECO for at least 100 ps on ``l1s1_valid`` at SS.
     - Timing of the routed ECO at SS, ``report_checks -to l1s1_valid`` and through ``_2098_``, and sign-off ``slack`` on it, in run record ECO 2 (commit 9e4f981)
   * - DR-40
     - The plan's hold argument named the wrong shortest path and said the bit 5 taps leave the old paths alone. The shortest new path into the spare flop starts at ``core_wdata_q[8]`` on the request clock gate and keeps 21.3 ps at FF. The bit 5 taps each take an inverter off an existing path: into ``split_word_q`` 36.5 to 23.8 ps, into ``core_rdata_q[5]`` 44.3 to 38.2 ps.
     - minor
     - The ECO's plan gave these paths and margins. All passed without a new cell.
     - Hold at FF of the routed ECO in both modes on the four endpoints, and sign-off ``slack`` on it, in run record ECO 2 (commit 9e4f981)
   * - DR-41
     - The connection table gave 9 um for ``~wdata[8]``. It is 10.9 um.
     - minor
     - Corrected in the ECO's plan.
     - none needed
   * - DR-42
     - The plan promised a list of the DRC windows that the new wires cross but gave only "about a dozen". ``set_n`` crosses 12 or 13 windows depending on its route, 20 over both shapes, and the short wires add (7,0), (8,0) and (8,1).
     - minor
     - The record of the ECO lists the windows from the routed layout and marks which the DRC draws checked.
     - DRC of the ECO's release run and a second draw, in run record ECO 2 (commit 9e4f981)
   * - DR-43
     - The plan judged the slew behind an ``ICGx4`` at TT, with the wire at 0.145 fF per micron of half-perimeter. Routed clock wire runs about 1.28 times the half-perimeter. On the first routed layout of release 1.5 the queue lane ``slot_gates[3].lane_gate[6]`` drives 16 flops over 50.2 um (14.9 fF), and its far flop sees 63.1 ps at SS (49.6 ps at TT). Sixteen ``ICGx4`` gates were over the tree's 48 ps aim at SS, and the widest status address group of release 1.4 gives 64.0 ps at SS.
     - minor
     - After the tree is built, every ``ICGx4`` register gate whose farthest flop sees more than 48 ps at SS takes ``ICGx8DC``, and the stage lists them.
     - Tree stage log of every release 1.5 layout, sign-off ``clocks``, the project's clock check
   * - DR-44
     - The plan asked for a register-by-register proof of M3. The checker pairs clock gates one to one by name and cell, and M3 adds gates to the senior pointer and changes the head gates' enables, so the proof ends with gates that have no partner, with the gates taken as cells or as enables. The flops themselves keep their values in every state (the review checked every state of the 20 flops that feed a group, with every retire count and grant, and a window one entry short fails), and a proof with free registers from reset passes.
     - serious
     - M3 is taken out. A change that keeps every gate with its name and cell can still be proved register by register.
     - Proof runs eq1 to eq8 (run record Power recovery)
   * - DR-45
     - The plan put M2 at 0.6 mW. With the workload's activity on release 1.4's layout and the 320 gates swapped to ``ICGx4``, static timing gives 0.93 mW before any new tree (gates 0.40, clock buffers 0.53), and the smaller tree saves about 0.28 mW more.
     - minor
     - The specification gives both figures, and the record of the release sets the measured saving beside them.
     - Sign-off ``power`` of the release (run record Power recovery)
   * - DR-46
     - The plan held M5 back for 0.1 mW and kept M4 as the reserve for hold at the ports. M5's flops cost 0.42 mW and change about 0.03 times a cycle, so a group of 16 is open about 13% of the time, and M5 is worth about 0.3 mW with every enable from a flop. M4 keeps every hold path out of the port registers at FF, but its cost is setup on ``rob_ret`` (88 ps at SS) and 40 scan links that fall short by up to 14.2 ps.
     - minor
     - M5 is the reserve, and M4 comes after it, with those costs.
     - none needed, since the release met its limit without either
   * - DR-47
     - The plan said that the interface document already lets the L1 ignore a port's payload while its valid is low. It says that only for ``l1s1_ready``. With M1 an idle port 0 goes on showing the last store that left it, where release 1.4 showed the next bank read.
     - minor
     - The interface document now says that a port's address, data and mask carry no meaning while its valid is low, and what each release shows there.
     - none needed
   * - DR-48
     - The locked testbench's reference model predicts ``sta*_ready`` from release 1.5's rule, two address transfers meeting on equal ``idx[1:0]``. With ``sta0_idx`` = 4 and ``sta1_idx`` = 10 taken in cycle ``t``, release 1.6 lowers both ready outputs in ``t+1`` and the model expects them high, so the random, backpressure and most other runs fail on that rule alone (nine of twelve in run rel16, every mismatch ``sta ready 00, expected 11``). No design with two address banks can keep it, since pairs (0, 2), (4, 6) and so on, one a cycle, all need two writes a cycle into one bank.
     - serious
     - The RTL keeps release 1.6's rule. The model patch ``rf64/bank_rule_model.patch`` sets the model's one line to that rule, a meeting on equal ``idx[0]``. It is one of the locked files, release 1.6's sources apply it to their own copy of the model, and the release configuration runs the locked testbench with it. The stand-in configuration is removed.
     - The locked testbench with the model patch in release 1.6's configuration (run rec17: all 12 runs on the RTL and both netlists, 100% of lines and branches, 30 of 30 and 20 of 20 mutants caught), the bank-map bench with pairs that meet only in release 1.6, and ``make ready-drops``
   * - DR-49
     - Several rows of the plan's power and area tables were wrong. ``leakage_power_mw`` holds the banks' leakage, so release 1.6's row is about 0.59 mW, not 0.85. The four bank gates that go save 0.015 mW, not 0.036, because the eight that stay are open in 93% of cycles. The mask selects are 943 cells and 0.074 mW, and a row was missing for the mask flops' 1,024 input selects and the mask's buffer trees (1,125 cells, 0.098 mW, 119 um2). The sum outside the banks took leakage off twice. The placed instance count falls to about 45,700, which the plan did not say.
     - minor
     - The rows are corrected (40.81 mW in all, 55.9% at the start), and the specification gives the placed count and why ``FILTER_DEPTH`` can't make it up.
     - Sign-off ``power`` of release 1.6, split by ``checks/power_breakdown.py`` (run record Four-bank derivative)
   * - DR-50
     - The plan cited release 1.1's 2.70% as the drop without the denser M7 set, but release 1.1 had that set. On a copy of release 1.5's routed layout with the two address banks in place of the four, the flow's grid analysis reads 2.20% with the plan's grid and 2.77% without the denser set, and the worst point moves to the west banks (x = 89.5 to 97.9 um), under two M7 pairs and outside the third set.
     - minor
     - The specification cites that model and names the west banks as the point to watch. The denser set stays.
     - Sign-off ``ir`` and the project's drop check on the routed layout, and a placed trial without the denser set (run record Four-bank derivative)
   * - DR-51
     - The requirements keep byte masks in flops, and the plan moves them into the address banks without saying so. The limit depends on it: with the masks in flops the estimate is 41.07 mW against 41.1 mW.
     - minor
     - The specification and the integration notes state the departure and its reason.
     - Sign-off ``power_mw`` goal on the workload
   * - DR-52
     - The plan said that nothing unwritten reaches a scan flop. In a capture edge after a shifted pattern that leaves ``r1_valid[0]`` set and slot 0 empty, slot 0 loads the banks' read data, from rows never written since power-up. In release 1.5 the mask lanes came from flops, so 8 more flops a slot now capture unknown values.
     - minor
     - The rule is stated for functional and shift mode, and the banks are named as sources of unknown values at capture for the chip's scan test.
     - A four-state capture simulation of the placed netlist (``tests/cases/scan_capture_tb.sv``)
   * - DR-53
     - The ``cfg_clk`` side's request flop ``cfg_req_q`` takes its reset synchronously, so it keeps its power-up value until the first ``cfg_clk`` edge, and its fields have no reset. Take a power-up with ``cfg_req_q`` at 1, the fields at a write of 0x22 to ``CTRL``, and ``cfg_clk`` not yet running, as when it starts after ``core_clk``. ``core_rst_n`` rises after one ``core_clk`` edge, by which time the reset has restored ``CTRL``. The request synchronizer passes the 1 in two ``core_clk`` edges, the ``core_clk`` side takes the fields, and once its reset has ended it writes 0x22 into ``CTRL``. ``REL_EN0`` is then clear and no store is granted. Fields that address a counter leave it holding a value that nobody wrote. When ``cfg_clk`` starts, the request flop clears at its first edge, and ``csr_ack`` never shows that an access was made.
     - serious
     - The request enters its synchronizer through an AND with the ``cfg_clk`` domain's synchronized reset (``u_cfg_reset.stage2``), which falls at once with ``cfg_rst_n``. That reset rises only at the second ``cfg_clk`` edge after the pin's release, and the request flop has been cleared at the first, so the gate's output changes with one input at a time. Every sign-off configuration lists the request synchronizer as gated by that reset, and the reset as a crossing of its own.
     - ``tests/cases/regs_powerup_tb.sv`` (``make powerup-check-rtl`` on every release's RTL, ``make powerup-check-netlist`` on a netlist): case A, ``cfg_clk``'s first edge 9 ns after power-up with the core reset released after one ``core_clk`` edge, and case B, ``cfg_clk`` starting about 500 core cycles after the core reset's release, from an unknown start and, on the RTL, also with the request flop and its fields at 1, each reading ``CTRL`` and ``EVENT0`` to ``EVENT7`` against their reset values. ``make powerup-check-premend`` expects the bench to fail on the register port before the fix. Sign-off ``crossings``
   * - Minor
     - The filter is indexed by the core's load index, so ``FILTER_DEPTH`` silently fixes the core's load-queue size.
     - minor
     - The specification and the interface document state that the core is built with the same ``FILTER_DEPTH``.
     - ``test=full`` (fills the filter to ``FILTER_DEPTH`` loads)

The review of the release 1.1 change worked its cases through by hand and over 3,000 random runs of a cycle model of the queue, and found these sound: a same-word pair with both ports ready, port 0 refused, port 1 refused (the hole), a same-word store behind a hole, ``SPLIT_WORD`` written 0 and 1 while a store waits on port 1 (DR-20 aside), a reset of either clock in mid-traffic and the first cycle after each, the queue full with a held store, no offer withdrawn, program order at the L1, ``l1s1_ready`` with ``l1s1_valid`` low taking nothing, four cycles from the retire bundle to the first request, 2.000 stores per cycle for stores to different words and 1.9996 for the 4-byte stream.

The review of the 950 MHz plan found these sound: the release-head table's sum (+68 ps, and at least +53 with the capture clock anywhere in release 1.1's spread), the port table's arithmetic and its 178 failing endpoints, the threshold step on release 1.1's layout (965 cells, every named class at least +15 ps, SLVT from 2.4% to 4.4%, FF hold unchanged at +6.3 ps), insertion and skew at every corner, the port registers within 15.6 ps of the mean arrival, the drop estimates of 2.38% and 2.47% and their linear scaling, a wider M7 grid in the east third as the fix should they exceed 2.5%, the crossings and mode ``shift``, and 1.9 G stores/s at 1.052 ns from release 1.1's two stores per cycle.

The review of the plan also recomputed these and found them sound: four cycles from the retire bundle to ``l1s0_valid``, no bank port conflict for stores in program order, no read of a row in the cycle it is written, the pin counts against the edges (498 west, 242 east, 137 south), a core near 150 by 94 um at 49% with the macros, R0 near 1.0 ns of the 1.176 ns period at SS with derates, F1 near 0.7 ns and F2 near 0.85 ns.

The review of the ECO 2 plan found these sound, with its own figures on release 1.3's netlist and the new wires placed: every tapped net and its polarity, checked by evaluating the netlist's logic over 20,000 random states per net, and the mapped gates against the RTL's next state and read data in all 576 cases of reset, write with bit 8 at 0 or 1, hold and collision; the bit 5 field still resetting to the split and a write of 0x3 keeping it; setup at SS into the spare flop (614.6 ps) and into ``core_rdata_q[8]`` (649.4 ps); hold at FF through ``seen`` (31.6 ps) and into ``core_rdata_q[8]`` (38.3 ps), the same in mode ``shift``; the clock leaf ungated under a chain of buffers, the new sink 0.9 um from it, the arrival 0.4 ps later and the block's skew unchanged; the register port's crossing (1,063.2 ps, unchanged); the reset with a stopped clock; the 6 cells off the scan chains; the collision; the 21 nets, none missing; enough spares of each kind in both groups; and an ``AO22`` with both ``B`` inputs on one net.

The review of the compact plan found these sound, with its own figures from the trial layouts: the outline (release 1.1's synthesized netlist byte for byte the same as the derivative's, 7,055.4 um2 of cells and banks, 59.99% of a 138.294 x 85.05 um core, a die of 12,745 um2 at 1.596:1, 2,293 um2 saved per core and 0.147 mm2 per chip), every edge's pins in release 1.0's order at two tracks apart (west 70.56 um of 85.05, east 23.62 um, south 69.31 um), the banks' columns and gaps, the filter region's routed share of M2 to M7 (21.5, 36.8, 45.5, 34.1, 43.2 and 21.9% against 20.1, 34.2, 43.7, 34.5, 41.6 and 23.7% in release 1.0, with no router violation), insertion of 298.8, 220.3 and 177.0 ps and skew of 27.6, 20.3 and 17.0 ps at SS, TT and FF, hold at FF with 2,257 hold buffers against release 1.1's 2,266, the scan chains (988 or 989 flops in each of eight, 75 in the ninth, with 40 spare and 4 synchronizer flops off them), 520 spares as 1.06% of the placed cells (1.22% with their ties), every spare input tied and no output loaded, the reach arithmetic of 27.15 um, no shapes above M7, and 3.2% SLVT.

The review of the release 1.5 plan found these sound: M1's enable over all 64 states of the valid bits with the hole, the offers, ``SPLIT_WORD``, the same-word compare, both ready inputs and every push (32,768 combinations), never true where release 1.4's is false and never missing a slot that ends valid with new content; 1.1 million random cycles of release 1.4's queue and M1's side by side with no difference at the ports, in ``split_hold``, in ``used`` or in any valid slot, and a silent assertion, while four mutants that miss a needed clock each fired it; M1's enable slack at SS (273.7 ps on release 1.4, 189.5 ps on the first layout of release 1.5); the ``ICGx4`` enable setup at SS (54 and 47 ps against 65 and 60 ps for ``ICGx8DC``) and a gate delay 14 ps longer on average, which costs an enable 1 to 4 ps in a balanced tree; the SLVT share falling by about 0.9 points; every new gate's test enable on ``scan_en``; and the reasons for M6 to M9 (leakage outside the banks 0.111 mW, keys loaded only on a transfer, bank addresses about 0.02 mW).

The review of the release 1.6 plan found these sound: two address transfers of one parity with a flush in their cycle, one and two cycles later (the held transfer dropped at the end of ``t+1``, its status set masked at ``t+2``, a set at ``t+2`` cleared at ``t+3``, its search made once) and with the L1 holding its ready inputs low (the intake reads no L1 signal, and the room flags keep a slot for every push); no read of a row in the cycle it is written; a row reused with a new mask, also after a flushed store, since every write fills the whole row and the last dropped write lands before the first reuse; columns 63:54 without a load; shift and reset, after which every row is written again before its valid bit is set; R0 to the north banks' read gates 55 to 67 um from the grant, no longer than release 1.5's 73 um (+143.3 ps at SS); R1 with half the period to spare, about 40 ps more at the south banks' far pins; the other units keeping their registers; the banks' 936.3 um2, 17.705 mW by their Liberty and the 41.08 mW limit; 122 bank write inputs against 208; and the banks, halos and channels at 2,323 um2 against 1,876, leaving the cells about 65% of the free core.
