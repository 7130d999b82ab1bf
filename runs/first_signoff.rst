First sign-off
==============

The first routed block (run full1: commit 53bc4e2 with the banks standing upright, 4 threads) went through the whole sign-off in both modes. It passed 23 checks, among them slack at every corner and mode, clocks, crossings, equivalence with the synthesized netlist and with the RTL, routing, LVS, gate-level simulation, coverage and mutants, and failed six:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 382 ports meet logic with no buffer or pad between: csr_ack, csr_addr[0], ...
   FAIL  parasitics   fail SS: 20 of 56336 loaded nets have no or partial parasitics (unrouted or open?): scan_en, scan_out[0], ...
   FAIL  drc          fail rule/V1.S.3: 63 of 'Min. corner-to-corner spacing between two V1 instances ...' at (30.66, 45.65) ...
   ERROR power        error run: the parasitics do not fit the layout (instance scan_out\[8\]_gate:B not found)
   ERROR ir           error run: the parasitics do not fit the layout (instance scan_out\[8\]_gate:B not found)
   ERROR record       error run: runs/signoff.csv has no row for jibe_sq: run once with --record, and commit it

Causes and fixes, all in commit 58274c0:

- Port buffers. Placement never put a buffer at the ports, so 382 ports met logic directly. Placement now buffers every port before repair.
- Parasitics, power and IR. The gates that hold the scan outputs low in functional mode were named after their ports, brackets included (``scan_out[8]_gate``). Extraction escapes the brackets and the timer then cannot match the gates' pins, so their nets lost their parasitics and the power run stopped. The gates are now named ``scan_out8_gate`` and so on.
- V1.S.3. Every marker lay on the 5.4 um pitch of the M5 stripes over the logic. The grid joined the M1 rails to M5 by stacks whose V1 cuts had no M2 end cap, and the router's V1 cuts beside them broke the corner-to-corner rule, which the router does not know. The rails now get M2 followpins joined to M1 along their length, as in the kit's own grid, and M2 joins M5.
- Hold buffers. The route stage repaired hold with a 20 ps margin and put a buffer on 5,177 scan inputs, 7,007 hold buffers in all (55,435 placed instances). Extraction took only about 6 ps of hold off the global-route figures, so the margin is now 10 ps: 2,288 hold buffers, 51,652 placed instances.
- A path from ``scan_en`` through the scan output gate of the ``cfg_clk`` chain to ``scan_out[8]`` crossed the clocks and met the one-period crossing bound against the port's 4 ns budget (slack -3.59 ns in the flow's own report). ``scan_en`` is static within each mode, so that one path is bounded by the ``cfg_clk`` period.

The rebuilt block (run full2, commit 58274c0) passed 28 checks and failed only ``record``, which needs a first run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - full1
     - full2
   * - Setup slack, worst mode and corner (ps)
     - +97.1
     - +109.3
   * - Hold slack, worst mode and corner (ps)
     - +14.2
     - +8.0
   * - Placed instances (no fill or taps)
     - 55,435
     - 51,652
   * - Cell area (um2)
     - 7,531
     - 7,282
   * - Deck DRC markers beyond a stock block's
     - 63
     - 0
   * - Static drop, worst rail
     - not run
     - 15.0 mV (2.14%)
   * - Power on the workload
     - not run
     - 50.0 mW (32.0 mW in the banks)
   * - ``core_clk`` insertion / skew, sign-off figure (ps)
     - 230.9 / 27.7
     - 234.0 / 28.6

The DRC deck ran on 36 of the die's 160 windows of 10 um, as the command samples a die of this size, so the other windows were not checked in these runs. Figures that rest on the banks' typical-only Liberty (their timing, power and drop) are estimates.

A clean checkout of commit 054933c then ran ``make signoff`` (run clean1, 23 minutes on 10 cores for the sign-off part). The rebuilt block gave the same figures, the ``record`` check passed against ``runs/signoff.csv``, and the verdict was SIGNOFF PASS. Of the project checks, the insertion-and-skew check stopped in OpenROAD with "no network has been linked" after reading the final DEF; run in the layout tool it passed, as did every other project check.

The testbench then gained a directed sweep for a mutant of the loads-done compare (commit dd28459), and bench, coverage, mutants and gate-level simulation passed again with it (run func4). Last, ``make signoff`` at commit 9f6a34a (run full4) reused the routed block, whose inputs had not changed, and gave SIGNOFF PASS with 29 checks passed, ``lock`` and ``record`` among them, and every project check passed.

