ECO 1: same-word split at the L1 ports
======================================

Release 1.1 makes port 1 hold back a store to the same 8-byte word as port 0's, under the new ``CTRL.SPLIT_WORD`` (specification, Release gate and Changes after the RTL freeze). The change was made as an ECO on release 1.0's routed database, so release 1.0's RTL, testbench and scripts are unchanged and ``make`` still rebuilds its layout exactly.

The patch
---------

``eco/split_word_rtl.patch`` changes three modules and the top:

- ``sq_outq``: the compare of the two front slots' ``addr[45:3]``, the hold condition, the flop ``offered1``, and the offer of port 1 in place of ``valid[1]`` wherever take, pop and hole are formed. A held store moves to slot 0 when port 0 is taken.
- ``sq_regs``: ``SPLIT_WORD`` in ``CTRL`` bit 5, reset 1, written and read like the other fields.
- ``sq_release`` and ``jibe_sq``: the wire from ``sq_regs`` to ``sq_outq``.

``eco/split_word_bench.patch`` brings the reference model and the testbench to release 1.1. It adds the directed runs ``split_word`` (every case of the review, DR-20 to DR-24) and ``word_stream`` (the 4-byte stream and a full queue with a held store), and three checks in every run: no same-word pair is offered while ``SPLIT_WORD`` is 1 (apart from DR-20's pair), no offer is withdrawn, and ``l1s1_ready`` beside a low ``l1s1_valid`` takes nothing. The testbench's clock-gate model now passes over an edge whose enable is still unknown in the first cycle, which the simulator showed and Verilator did not.

Finding the gates
-----------------

No tool computes a functional patch, so we compared the 1.0 netlist with a synthesis of the patched RTL by simulation. Every flop output, input port and bank output took random values, slot 1's address was made equal to slot 0's in half the vectors, and each flop's D pin, gate enable, bank input and output port was compared. A first attempt replaced ``valid[1]`` at six gate inputs. It left 239 flops wrong, and one of the six inputs also fed slot 1's data path, so it was dropped. The rest showed that the 1.0 logic has no path from slot 1 to slot 0, because a pop of one slot never met a full slot 1. Two-way selects in front of slots 0 and 1 gave that path, and with them the script's netlist matched the patched synthesis on 2,048 vectors at every compared point before the first layout run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - eco-a
     - Stage as first written: new cells at the mean place of their neighbours
     - 328 cells added, routed clean. Setup at SS -14.8 ps on four slot bits: a select landed 39 um from its flop, beside the far slot, and slot 0's old data net now also fed slot 1's select
   * - eco-b
     - Cells that feed a flop's D pin start beside that flop
     - 322 cells added, no endpoint under 20 ps of setup at SS
   * - eco-c
     - Cell and net names made distinct (a netlist may not give a cell and a net one name)
     - sign-off ``equiv``, ``rtl``, ``frozen``, ``slack``, ``routing`` and ``clocks`` passed; ``nets_rerouted`` 955 against the goal of 950
   * - eco-d
     - The compare reads slot 1's value, which the selects already touch, in place of its complement
     - 857 nets touched by the stage, 905 counted by sign-off, which passed every check (run eco1-full, with the word-pair stream then still inside the workload run)

The goal of 950 rerouted nets had been set from the stage's own count of 900 touched nets before the first sign-off run. Sign-off also counts the nets that the router moved around them, 55 more. We kept the goal and touched fewer nets instead: with slot 1's value in the compare, 43 of slot 1's output nets are no longer touched.

Before and after
----------------

Release 1.0 is run full6. Release 1.1 is run rec11, ``signoff run`` with ``--record`` on the ECO's configuration, and the project checks on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (full6)
     - Release 1.1 (rec11)
   * - Cells added, removed, resized, moved
     - 
     - 322, 0, 0, 0: two flops, 43 XNOR, 118 AO22 and 118 AO222 selects for slots 0 and 1, 2 AO22 for ``offer0`` and ``valid[0]``, 24 gates of the compare, hold, offer and ``CTRL`` logic, and 15 buffers that repair put on the new select nets
   * - Nets routed again
     - 
     - 905 (857 whose pins changed)
   * - Setup slack, SS / TT / FF
     - +86.9 / +128.9 / +144.7 ps
     - +84.4 / +128.9 / +144.7 ps
   * - Hold slack, SS / TT / FF
     - +18.0 / +9.9 / +6.4 ps
     - +18.0 / +9.9 / +6.4 ps
   * - ``core_clk`` insertion, slow / typical / fast
     - 318.0 / 235.0 / 187.7 ps
     - 317.9 / 235.0 / 187.7 ps
   * - ``core_clk`` skew, slow / typical / fast
     - 30.1 / 23.1 / 19.8 ps
     - 29.5 / 23.0 / 19.8 ps
   * - Power on the workload
     - 45.58 mW
     - 45.71 mW (clock and gates 3.83, flops 3.35, logic 6.55, banks 31.98)
   * - Static drop, VDD / VSS
     - 2.10% / 2.19% (15.3 mV)
     - 2.14% / 2.21% (15.5 mV)
   * - Placed cells, cell area
     - 48,027, 7,460 um2
     - 48,349, 7,508 um2
   * - Scan chains
     - 8 x 988 + 75
     - chains 4 and 6 of 989, the rest as before


The ECO's cells add 0.13 mW on the workload, and the drop rises by 0.04 and 0.02 points, with its worst point still at the east edge (``output5275``, x = 152.7 um), where most new cells sit. Run eco1-full had given 44.45 mW because its workload run then also carried the word-pair stream. The stream now runs beside ``test=full``, and the workload run is release 1.0's alone, so the two power figures compare.

The worst path that the change touches at SS runs from ``l1s0_ready`` through the pop select of slot 1 and its new select into slot 1's flop, with +84.4 ps, the block's worst setup path at SS in sign-off (+86.9 ps in release 1.0 on another path) of setup slack in the stage's report. The new output path of ``l1s1_valid`` runs from a slot 1 address flop through the compare, the hold and offer gates and the port gate: 795.8 ps of arrival at SS with OCV against 883.9 ps required, +88.1 ps. The slow timing model gives the arc as 750.7 ps (block 750.2 ps), and in the model check's wrapper it meets the 530 ps budget with 162.4 ps to spare.

.. image:: eco1_cells.png
   :alt: The layout with the ECO's 322 added cells highlighted, most of them in the output queue's strip along the east edge

Mutants
-------

The default draw of run rec11 caught 30 of 30 and 20 of 20 mutants of the patched RTL. A second draw (run eco-mut2, ``--seed 2``) left two survivors. One is the bank write-enable pin tied high that release 1.0's second draw also left, which the bank's gated write clock hides in functional mode. The other marks no entry senior at one position for a bundle of two or more stores (``sq_status``, ``made_senior``), which no run had reached at that position. The mark only records the entry's load position and clears its loads-done bit, so the entry is still released, just without waiting for a load that lies between it and the store before it in the bundle. A new directed test, ``senior_sweep`` in the run of ``test=latency``, retires bundles with an incomplete load between two stores at every senior position across the wrap, and fails on this mutant (a store granted five cycles before its older load completed). The fourth store of a four-store bundle cannot be reached this way, because no load fits in front of it, so that term of the mark is still not seen by any test.

What was not checked
--------------------

The protocol models still describe release 1.0 (specification, Protocol models). The hold rule rests on the review's cycle model, the directed runs and the mutants of the release 1.1 configuration.
