Jibe-SQ protocol models
=======================

The release ordering, the fence rule and the load-ordering filter of Jibe-SQ are model-checked in Murphi (the checker is rumur). There are two models in ``proto/``. ``make model`` builds each into ``build/proto/``, runs it on four threads with a 300 s limit, and fails on any error, time-out, crash or a log without "No error found". It runs outside CI.

Message model
-------------

``proto/sq_messages.m`` treats the core, the block and the L1 as agents that exchange messages. The core allocates loads and stores in program order, sends each store, executes and completes loads, retires bundles of loads and stores, and flushes. The block keeps the store entries, the senior pointer, the filter's load states, the loads-done bit of each entry and the release gate. The L1 takes stores from the output queue and acknowledges them in order. Every message that the receiving state does not expect is an assertion: a store for an entry that holds one, a completion for a load that has not executed, an acknowledgement with nothing outstanding, and an entry returned before it retired, out of order or while the block still holds it.

The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - An entry that the core holds free is empty in the block. A store entry is returned only after it retired, in order. A load entry is returned only after it retired and completed.
   * - Data
     - A granted store carries the address and data of the store that the core allocated in that entry.
   * - Order
     - Stores reach the L1 in program order and only after they retired. A store after a fence, and an ordered store, reaches the L1 only when the L1 holds no unacknowledged store. No store is granted before every older load has completed.
   * - Deadlock
     - From every reachable state, a state can be reached in which the core has stopped allocating and every retired store has reached the L1 (a liveness property).

Sizes are two store entries, two load entries, a reorder window of two ops, bundles of up to two ops, an output queue of two and two unacknowledged stores at the L1. Positions carry a wrap bit as in the specification, so the loads-done bit and the wrapped position compare are both exercised.

Several steps are merged because they do not change the ordering questions:

- The block takes a retire bundle in the step in which the core sends it.
- A store's address and data travel as one message, before the store's retire bundle. The interface's four-cycle obligation puts the address there. Data after retire only makes the head wait longer.
- The flush acts as one step, and transfers in flight for flushed entries are dropped with it.
- The filter head moves one load per step.

The model leaves out the intake timing, the filter searches and violation reports, snoops, strict fence mode (a program of ordered stores covers it), the release enables, the register port and resets.

Pipeline model
--------------

``proto/sq_pipeline.m`` has two halves that share no state, each stepped one ``core_clk`` cycle per rule.

The release half covers the grant in R0 from the two oldest senior stores, R1, the six-entry output queue with its registered room flag, the outstanding count with acknowledgements counted from the next cycle, and the fence rule. Port 0 shows the oldest queue entry and port 1 the next, and the L1 never takes port 1 without port 0. Every cycle the environment chooses the kind of each store that enters the two oldest places (plain, fence or ordered), whether the L1 takes 0, 1 or 2 stores, and how many it acknowledges. In random traffic every choice is free. In sustained traffic every store is plain, the L1 takes both ports and acknowledges at once, and from the fifth cycle on every R0 must grant two stores. The checks are program order at the L1, the fence rule at the L1, no output queue overflow, the outstanding count equal to the stores in R1, the queue, the L1 and the acknowledgement register, and two grants per cycle in sustained traffic.

The filter half follows the RTL register by register:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - ``t``
     - The core offers an execute update, a store address (its search key), a snoop, a retire bundle and a flush. L0 registers them at the end of the cycle.
   * - ``t+1``
     - F1 compares the store key and the snoop against every executed, unretired entry and against the execute update in L0 (the bypass). A flush registered in ``t`` kills its entries, its hits and its L0 update. The retire pointer and the entries update at the end of the cycle.
   * - ``t+2``
     - F2 drops the hits of loads that a flush registered in ``t+1`` removes and picks the oldest hit counted from the filter head.
   * - ``t+3``
     - ``rob_viol_valid`` and ``rob_viol_idx`` come from the F2 register.

The core side allocates loads and one store at a time in program order, retires in program order and retires a store no earlier than four cycles after its address. It reuses a load entry from the cycle after the filter frees it, and a flushed entry from the cycle after the flush. A ghost copy of each search, taken from the core's view as the interface defines the coverage, travels beside the pipeline. The checks are:

- the report in cycle ``t+3`` is present exactly when a search of cycle ``t`` hit a covered load that no flush in ``t`` or ``t+1`` removed, and names the oldest such load;
- no load that a store search hit retires before or in the cycle of the report;
- an execute update never lands on an entry in use, and a load leaves the filter only after it retired.

Sizes are two load entries (positions with a wrap bit, 0 to 3), one execute update, one store search and one snoop per cycle, bundles of up to two ops and two lines. With three load entries the run passed 1.2 million states in 280 s with the queue still growing, so the model was cut to two. The model leaves out the line hash (a line stands for its hash, so false hits do not occur), byte masks, the age compare (a load is younger than the store when it was allocated after it, which is what the compare computes for two unretired ops), the second execute update and store search of a cycle, and late completions (a load completes in the cycle of its execute update, because completion only decides when an entry is freed). The release half assumes that the two oldest senior stores always have their address and data, and leaves out the intake, the older-load check and the flush.

Results
-------

All runs are on four threads, compiled with ``cc -O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Run time
   * - ``sq_messages``
     - no error
     - 3,570,496 (18,843,008 rules fired)
     - 115 s
   * - ``sq_pipeline``
     - no error
     - 420,094 (25,467,483 rules fired), both halves
     - 114 s

Most of the message model's time goes to proving the liveness property.

Counterexamples and what they led to
------------------------------------

Each of these was run on a scratch copy of a model. The scenarios are written as testbench cycles.

.. list-table::
   :header-rows: 1

   * - Change to the model
     - Result
     - Outcome
   * - Grant on the wrapped position compare alone, without the loads-done bit (message model)
     - ``liveness property "retired stores drain" violated`` (run with one unacknowledged store at the L1)
     - The sticky loads-done bit in the specification, section Release gate
   * - Store retired three cycles after its address instead of four (pipeline model)
     - ``load retired before the report of a store that hit it``
     - The four-cycle obligation in the interface document
   * - Output queue of five entries (pipeline model)
     - ``fewer than two stores granted in sustained traffic`` after 31 states
     - Six entries in the output queue
   * - One unacknowledged store at the L1 (message model)
     - The fence check at the L1 can never fail, because the L1 then takes no store while another is unacknowledged
     - The model holds two unacknowledged stores at the L1
   * - Snoop report checked against retired loads (pipeline model)
     - ``report names a retired load``
     - The core's replay rule for a report of a retired load, in the interface document
   * - Report of a search with a store hit checked against retired loads (pipeline model)
     - ``store hit hidden behind a report of a retired load``
     - The same replay rule

The lapping trace (loads-done bit removed) runs as follows. Store S retires with two older loads and records load position 2. The L1 holds the output queue full, so S waits at the head while the core allocates, executes, completes and retires more loads, and the filter frees them. Once the head has moved two positions past the recorded position, the wrapped compare reads "not reached" again. The core then stops allocating loads, the head stops, and S never leaves. In the testbench this is a store held by L1 back-pressure while more than ``FILTER_DEPTH`` younger loads leave the filter, and then a quiet core.

Without the four-cycle obligation a store S can send its address in cycle ``t`` and retire in ``t+3`` together with a younger load L of the same line that executed earlier. The search reports L in ``t+3``, after L retired, so it cannot be replayed. The testbench case is the same sequence with the retire bundle in ``t+4``, where the report must come first.

Seeded faults
-------------

Each fault was put into a scratch copy of a model and the checker failed on it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - Ordered store granted with stores outstanding (message model)
     - ``store passed a fence or ordered store with an older store unacknowledged``
   * - Fence granted with stores outstanding (message model)
     - ``store passed a fence or ordered store with an older store unacknowledged``
   * - L0 bypass removed (pipeline model)
     - ``violation report missing or extra``
   * - Fence and ordered store granted with stores outstanding (release half)
     - ``store passed a fence or ordered store with an older store unacknowledged`` after 344 states

The bypass trace is short. In cycle 1 the core sends the execute update of load L (line A) and a snoop of line A. Without the bypass the snoop compares against the entries in cycle 2, where L is not yet executed, and no report comes in cycle 4. The testbench case sends an execute update and a matching snoop, or a matching store address, in the same cycle and expects ``rob_viol_valid`` three cycles later naming the load.

Decisions the interface does not settle
---------------------------------------

- A store's search key, in the model, survives a flush that removes the store. The store's hits are all younger than the store, so the flush removes them in F1 or F2 either way.
- The room flag is taken from a register written at the edge before the decision, from the queue occupancy after that edge's pops and the grants then entering R1.
- The L1 acknowledges in acceptance order, and its acknowledgement in cycle ``a`` is subtracted from the outstanding count at the end of cycle ``a+1``.
- An ordered store needs a queue slot and a fence does not, so a fence at the head can be granted while the queue is full.
- The loads-done bit is set at every filter head move from which the wrapped compare reads "reached", and the grant takes the bit or the compare of this cycle.

Reports of retired loads
------------------------

A snoop search covers loads whose retire bundle came in the snoop's cycle or later, and the report comes three cycles after the snoop. So a report can name a load that retired in cycle ``t``, ``t+1`` or ``t+2``. The trace: in cycle 0 the core sends the execute update of load L and a snoop of L's line, in cycle 2 it retires L, and in cycle 3 the report names L. Because the report carries only the oldest hit of its cycle, a retired load named by a snoop can also hide a store hit on a younger load. The trace: loads L0 and L1 of line A lie on either side of store S. L0 executes in cycle 0. In cycle 1 the core sends L1's execute update, S's address and a snoop of line A. L0 retires in cycle 3, and the report in cycle 4 names L0, not L1.

The four-cycle obligation covers store searches only. We chose to settle this in the core, with no change to the filter: a report that names a retired load is taken as a violation of the oldest op that has not retired, and the core replays from there. Every load hit by a store search is still in flight when its report comes, and it is younger than the oldest op in flight, so the replay covers it. The interface document states the rule among the core's obligations. The models check the reports against the coverage rule, but they do not model the core's replay, so the rule itself rests on this argument.
