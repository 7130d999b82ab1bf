Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input, in a scratch copy of the build, and failed as it should. The table lists the input and what the check printed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Macro orientation in the floorplan script (``flow/floorplan.tcl``)
     - A copy of the script that turns the middle bank of each row R90
     - ``floorplan: macros turned by 90 degrees: u_addr_bank1.u_ram R90, u_addr_bank3.u_ram R90``, exit 1
   * - Floorplan rules (``checks/floorplan_rules.tcl``)
     - Placed DEF with ``sta0_valid`` moved to the east edge; a missing DEF; placed DEF with ``u_addr_bank1.u_ram`` turned to ``E`` (R270)
     - ``FAIL pin_sides ... sta0_valid on right, not left``, exit 1; exit 2 without a DEF; ``FAIL bank_orientation u_addr_bank1.u_ram is R270`` beside ``bank_rows`` and ``bank_keepout``, exit 1. On its first try the orientation rule read only the banks found against an edge, so the turned bank passed it. It now reads every bank
   * - Constraints that match nothing (``make ci-flow``)
     - A false path to ``u_no_such_unit/state_q/D`` added to the functional constraints
     - ``ci-flow: a constraint matches nothing``, make stops
   * - Layer set (``flow/layers.tcl``)
     - Asked to keep ``M10``, or to remove ``M11``
     - ``layer M10 is not in ...``, exit 1, no output written
   * - Equivalence (``make equiv``)
     - The port buffer on ``sta0_ready`` changed to an inverter; one NOR changed to OR inside the filter
     - NOT-EQUIVALENT, exit 1; no answer within the 300 s budget, exit 2, which fails
   * - Reset check (``make reset-check``)
     - Output queue slot valid bits without reset (RTL copy); an undriven input on the gate that drives ``l1s0_valid`` (netlist copy)
     - 950 unknown samples on ``l1s0_valid`` and ``l1s1_valid``; failure on the netlist
   * - Scan shift (``make scan-check``)
     - One SI pin disconnected; one chain flop with its SE tied to 0
     - The chain trace stops with 954 flops on no chain; 498 mismatches on chain 5
   * - Insertion and skew (``checks/clock_tree.tcl``)
     - Skew limit of 20 ps; a placed DEF without a clock tree; since it reads the typical corner too, on the full5 layout an insertion limit of 200 ps and an empty file as the typical Liberty
     - FAIL, exit 1; "no tree", exit 2; ``FAIL insertion_delay_typical 203.5 ps, limit 200 ps`` beside the slow corner's line, exit 1; the Liberty reader's syntax error, exit 1
   * - Fixed outline in the floorplan rules (``checks/floorplan_rules.tcl``)
     - The placed DEF of run full5, whose die (155.20 um) is 1 site wider than the fixed outline
     - ``FAIL outline``, exit 1
   * - Hand-off abstract (``checks/handoff_lef.tcl``)
     - An abstract with ``sta0_valid`` removed and ``l1s0_valid`` moved from the east to the west edge; an abstract with an LVTN obstruction added
     - three failures, exit 1; the obstruction line fails
   * - Hand-off timing models (``checks/model_arcs.tcl``)
     - The fast corner's model timed at the slow corner
     - all nine arcs fail, exit 1
   * - Hand-off timing models, release 1.1 (``checks/model_arcs.tcl`` with the port budget)
     - Release 1.1's slow model with 400 ps added to every clock-to-``l1s1_valid`` arc
     - both ``l1s1_valid`` arcs fail (difference +400.5 ps, model slack -237.6 ps against the 530 ps budget), exit 1
   * - Release 1.1 testbench (``eco/split_word_bench.patch``)
     - Scratch copies of the patched RTL: the hold ignoring a store already offered, port 1 taking a held store, the held store not moved to port 0, ``SPLIT_WORD`` reset to 0, the compare on the 64-byte line, ``offered1`` not cleared on a take, ``CTRL`` bit 5 reading 1; the release 1.0 RTL
     - each fails a run (offer hold, return count, model, register or same-word check)
   * - Hand-off constraints (``checks/handoff_sdc.tcl``)
     - The project's own functional constraints, which source a file outside the hand-off folder; a hand-off SDC with the port pattern ``stb0_*``
     - the sourcing line is flagged; warning STA-0366 is caught, exit 1
   * - Hand-off GDS (``checks/gds_layers.py`` on the hand-off copy)
     - A small GDS with one M8 shape
     - FAIL, exit 1
   * - SLVT share (``checks/slvt_share.tcl``)
     - Limit of 1%
     - FAIL, exit 1
   * - Grid track share (``checks/grid_tracks.tcl``)
     - M7 limit of 20%
     - FAIL, exit 1
   * - Layers in the GDS (``checks/gds_layers.py``)
     - A small GDS with shapes on 80/0 and 85/0; a missing file
     - FAIL, exit 1; exit 2
   * - Testbench
     - A scratch wrapper that corrupts one of ten kinds of output (late or dropped violation, wrong age, address and data bits, an L1 valid bubble, ready, register read data, freed count); the core model's retire gap set to three cycles
     - BENCH FAIL on each; the retire-rule assertion fires
   * - Protocol models (``make model``)
     - A fence or ordered store granted with stores outstanding; the same-cycle bypass removed; an output queue of five; a time-out of 5 s
     - Each model reports the broken property; the time-out makes the target exit 2

The flow's own stage gates (unconstrained endpoints, supply connectivity, banks outside the core or not fixed, overflow after global routing) stop their stage with a message. Of these, only the gate on constraints that match nothing was run on a bad input.
   * - Path classes of a routed layout (``checks/timing_classes.tcl``)
     - The grade's layout with the path count capped at 100
     - ``timing classes: FAIL 100 paths or more, the count is cut``, exit 2
   * - Drop estimate of the grid (``checks/grid_drop.tcl``)
     - No instance power table; the grade's first layout (run g1) with the bank allowances scaled to 950 MHz
     - ``grid drop: FAIL no instance power table (CHECK_POWER)``, exit 2; ``VSS worst drop 20.26 mV, 2.89% (limit 2.5%)`` and ``grid drop: FAIL over the limit``, exit 1
   * - Pins copied from a reference layout (``flow/floorplan.tcl`` with ``pin_reference_def``)
     - Release 1.0's floorplan DEF with the pin ``csr_ack`` taken out
     - ``... places 878 pins for 879 signal ports``, exit 1
   * - Filter byte-mask sweep (``make filter-mask-check``)
     - Mask bit 0 of filter entry 87 held at 0, and bit 5 of entry 3 (``make filter-mask-mutant``)
     - ``filter_mask: failure: cycle 686: no report for load entry 87 (age 255, byte 0)`` and ``filter_mask: FAIL``; the same for entry 3, byte 5
