Register clock gating
=====================

Until run full5 only the six banks' clocks passed through clock gates, and the other 7,467 flops were clocked every cycle, with their write enables built as multiplexers in front of them. The requirements ask for clock gating, so every register group of eight or more flops with a common write enable now has its own ``sq_clock_gate`` (specification, Register clock gating). The scheme was reviewed before the RTL was written (DR-16 to DR-19), and the RTL went in at commit 079b452.

Trial trees
-----------

A first layout at ``FILTER_DEPTH`` 88 (run g88, commit 079b452) kept the bank gates off the tree and hung them on the net one level above the leaves, as before, and built the tree with a 40 ps bound. The tree builder balanced the register gates itself, but the bank pins landed at both ends of the spread, because with register gates among the sinks the nets above the leaves no longer lie at one depth:

::

   slow gated n=6331 min=246.4 p5=261.2 med=269.3 p95=290.5 max=296.9
   slow free  n=1061 min=263.0 p5=264.6 med=278.9 p95=292.3 max=306.0
   slow bank  n=12   min=238.3 med=250.1 max=309.5
   PASS skew_slow  71.2 ps, limit 80 ps, earliest 238.3 ps at u_addr_bank2.u_ram/wclk

We then rebuilt only the tree stage of that placement in four ways and read insertion and skew at the slow corner with estimated wires. Choosing each bank gate's net by its arrival left the bank pins late (325 ps), and so did two gates sharing one far net. Leaving the bank gates on the tree, so that the builder balances them with the register gates, gave 309.4 ps and 60.1 ps with the 40 ps bound, and 321.6 ps and 48.1 ps with a 20 ps bound. In that last tree the latest and earliest sinks were both in the intake's tag and key fields, whose gates drove flops spread over 70 to 130 um of the west edge and the status array, 30 to 40 ps apart within one gate. Those two fields went back to multiplexers (commit 82fef21), and the tree keeps the bank gates and the 20 ps bound (commit 79a40e7). On the routed block the skew fell to 30.1 ps.

Before and after
----------------

Both runs use the workload run of the testbench (two stores per cycle) for power, with the specification's 3 mW and 2 mW added to each bank. The before figures are run full5, except power by group, which is the same layout measured again by ``signoff run --only power`` at commit 3d2eb18 (total 50.051 mW, as in full5). The after figures are run full6 at commit 2dc7dae. The filter depth moved from 88 to 104 with the gating (run record Filter depth), so the column g88 gives the gated design at the old depth from the flow's own reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - full5, not gated, 88 entries
     - g88, gated, 88 entries
     - full6, gated, 104 entries
   * - Synthesized cells (sign-off's count; g88 synthesis's own)
     - 44,744
     - 37,889
     - 41,407
   * - Flops
     - 7,467
     - 7,471
     - 7,983
   * - Clock gates (banks included)
     - 12
     - 438
     - 452
   * - Placed instances (taps and fillers left out, banks in)
     - 50,877
     - 43,948
     - 48,033
   * - Hold buffers
     - 1,937
     - 2,086
     - 2,266
   * - Standard-cell area (um2)
     - 7,230
     - not read
     - 7,460
   * - Power, whole block (mW)
     - 50.05
     - not read
     - 45.58
   * - of which flops / clock tree and gates / other logic (mW)
     - 8.40 / 3.72 / 5.96
     - not read
     - 3.34 / 3.83 / 6.43
   * - of which banks (mW)
     - 32.0
     - not read
     - 32.0
   * - Setup slack, func, SS / TT / FF (ps)
     - +80.0 / +227.5 / +287.2
     - +62.5 / not read / +123.6 (flow)
     - +86.9 / +128.9 / +144.7
   * - Hold slack, both modes, SS / TT / FF (ps)
     - +21.1 / +12.5 / +8.8
     - +23.8 / not read / +9.4 (flow)
     - +18.0 / +9.9 / +6.4
   * - Insertion delay, slow / typical / fast (ps)
     - 274.2 / 203.5 / 163.1
     - 309.5 / 229.9 / 185.3
     - 318.0 / 235.0 / 187.7
   * - Skew, slow / typical / fast (ps)
     - 18.9 / 17.2 / 16.7
     - 71.2 / 54.6 / 46.2
     - 30.1 / 23.1 / 19.8

The flops' own power fell by 60% and the block's by 9%, 18.1 to 13.6 mW without the banks. The workload keeps the queue busy at two stores per cycle, which is the least favourable case for gating, so an idler core saves more. The clock tree and its gates cost a little more than before, because 440 gates now stand in the tree, most of them ``ICGx8DC`` after the repair sized them up. Setup at SS moved from +80.0 to +86.9 ps. At TT and FF the worst setup paths are now those from ``scan_en`` through a scan output's gate to ``scan_out``, port to port under the scan ports' 40% budgets at both ends (+128.9 and +144.7 ps), and the block's own paths have more slack there. We did not trace which paths bound full5 at those two corners. Hold at FF fell from +8.8 to +6.4 ps with the wider skew, and the hold buffers rose by 329 (run record Hold buffers).

The insertion delay grew by about 44 ps at the slow corner, to 318.0 ps of the 350 ps limit. The latest sinks are the intake's tag and key flops at the west edge, on multiplexers, and the earliest are output queue and status flops behind gates.

Not checked: the gate enables' own setup is timed by sign-off like any other path and passed, but we did not separately list the slack of the intake, flush, pop and release head enables after routing. The gates' clock slew passed sign-off's ``electrical`` check, which reads every clock pin.
