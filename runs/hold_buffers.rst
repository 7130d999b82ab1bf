Hold buffers
============

Run full5 carried 1,937 hold buffers, 3.8% of its placed cells, and the First sign-off record had put most of them on scan inputs. We counted them by class on the final netlist: a chain of hold buffers is classed by the pin it ends on (a scan input, a bank pin, or any other data pin) and by what drives its first buffer. The counting script walks each chain from its first buffer, which the timing repair names ``hold*``.

Cause
-----

On full5 we also timed every scan input at the fast corner. Of the 7,458 links between consecutive flops of a chain, 3,535 joined two flops on one leaf net of the clock tree, and 3,879 joined flops on different leaves. The first kind never needed a buffer (worst hold slack 14.0 ps, mean 21.0 ps, with the flow's 10 ps repair margin). Every one of the 610 buffered links was of the second kind. The chains were stitched after global placement, before the tree existed, so a chain crossed from leaf to leaf about every second flop, and at the fast corner the skew between two leaves takes most of a shift path's margin.

So the chains are now stitched again right after the tree is built (``restitch_by_leaf`` in the scan script, called by the clock tree stage before timing repair). Flops are ordered by the net at their clock pin, leaves along the same serpentine as before and flops within a leaf by nearest neighbour, and the eight ``core_clk`` chains stay balanced. The chains' heads, tails and output gates keep their nets. The project's scan shift simulation and the sign-off equivalence check run on the reordered netlist.

Before and after
----------------

The first two columns are one netlist (commit 640695a, before register clock gating) placed on the fixed outline and run to the final stage twice, once with the old chain order and once with the reordered chains (commit a1100e2). The third column is the final layout with register clock gating at ``FILTER_DEPTH`` 104 (run f104).

.. list-table::
   :header-rows: 1

   * - Class
     - Chains as placed
     - Reordered by clock net
     - With register gating (f104)
   * - Scan inputs
     - 686
     - 68
     - 269
   * - Functional data pins
     - 1,145
     - 1,294
     - 1,766
   * - Bank pins
     - 198
     - 282
     - 231
   * - All
     - 2,029
     - 1,644
     - 2,266
   * - Chain links on one clock net
     - not counted
     - 7,164 of 7,458
     - 7,477 of 7,970
   * - Hold WNS at FF, final stage of the flow (ps)
     - +8.5
     - +8.3
     - +6.3

The functional and bank classes move by a few hundred between runs that differ only in the chain order, because timing repair takes a different path through the design each time. Sign-off's hold slack for the final layout is in the run record Register clock gating.

With register clock gating, every gate drives its own net, so the flops sit on 493 clock nets instead of about 290 leaves, and a chain crosses a net boundary at about every sixteenth flop. Half of those crossings still need a buffer, which gives the 269.

Most of the functional class sits on input paths: 889 of the 1,766 buffers are on chains that start at an input port or at its port buffer. The port budgets have a minimum input delay of 0 counted from the mean clock arrival, so a port register whose clock arrives after the mean needs that difference plus its hold time and the 8 ps uncertainty in wire and cells. The store and load port registers stand at the west edge, the part of the tree furthest from its root, and on f104 they are among the latest sinks (``u_intake.addr1_age[6]`` at 318 ps against a spread from 288 ps). We left this as it is. Clocking the port registers earlier on purpose would trade the buffers for setup margin on the same input paths, and the budgets themselves are the specification's.

Not done: the chain order takes no account of clock arrival. Within a neighbourhood the nets could be ordered from later to earlier arrival, so that each crossing captures on an earlier clock than it launches on. That would lengthen the scan wires, and the gain is at most the 269 scan buffers.
