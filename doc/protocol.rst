Jibe-SQ protocol models
=======================

The release ordering, the fence rule and the load-ordering filter of Jibe-SQ are model-checked in Murphi (the checker is rumur). There are two models in ``proto/``. ``make model`` builds each into ``build/proto/``, runs it on four threads with a 300 s limit, and fails on any error, time-out, crash or a log without "No error found". It runs outside CI.

Message model
-------------

``proto/sq_messages.m`` treats the core, the block and the L1 as agents that exchange messages. The core allocates loads and stores in program order, sends each store, executes and completes loads, retires bundles of loads and stores, and flushes. The block keeps the store entries, the senior pointer, the filter's load states, the loads-done bit of each entry and the release gate. The L1 takes stores from the output queue and acknowledges them in order. Every message that the receiving state does not expect is an assertion: a store for an entry that holds one, a completion for a load that has not executed, an acknowledgement with nothing outstanding, and an entry returned before it retired, out of order, while the block still holds it or before the L1 has taken its store.

A retire bundle is the oldest one or two ops of the core's reorder window, in program order, so a bundle of two can be a store and then a load, a load and then a store, two stores or two loads. Each store of the bundle records the filter's retire position after the loads in the slots before its own. For example, the bundle (load L, store S) makes S wait for L, and the bundle (store S, load L) does not.

When the core allocates a load it may choose one older store that it still holds (not a fence) and complete the load only after the L1 has taken that store. This is the load that needs bytes from the store and from the L1 and so cannot be forwarded. The store may be in the load's own retire bundle or in an older one. Because the choice is free in every state, the deadlock property covers every such load.

A store's entry is returned to the core when the L1 takes the store, and a fence's entry when it is granted. Until then the core holds the entry and forwards from it. Addresses are not modelled, so every load counts as overlapping every older store. At each execute update the model checks that every retired store not yet in the L1 is still held by the core, so no load can read the L1 while an older store to its bytes is in neither place.

The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - An entry that the core holds free is empty in the block. A store entry is returned only after it retired, in order, and only after the L1 has taken its store (a fence at its grant). A load entry is returned only after it retired and completed.
   * - Data
     - A granted store carries the address and data of the store that the core allocated in that entry. A load executes only while every retired store that the L1 has not taken is still held by the core.
   * - Order
     - Stores reach the L1 in program order and only after they retired. A store after a fence, and an ordered store, reaches the L1 only when the L1 holds no unacknowledged store. No store is granted before every older load has completed.
   * - Deadlock
     - From every reachable state, a state can be reached in which the core has stopped allocating and every retired store has reached the L1 (a liveness property). Loads that wait for an older store to reach the L1 are included.

Sizes are two store entries, two load entries, a reorder window of two ops, bundles of up to two ops, an output queue of two and two unacknowledged stores at the L1. Positions carry a wrap bit as in the specification, so the loads-done bit and the wrapped position compare are both exercised.

Several steps are merged because they do not change the ordering questions:

- The block takes a retire bundle in the step in which the core sends it.
- A store's entry is returned in the step in which the L1 takes the store, and a fence's in the step of its grant, not a cycle later.
- A store's address and data travel as one message, before the store's retire bundle. The interface's four-cycle obligation puts the address there. Data after retire only makes the head wait longer.
- The flush acts as one step, and transfers in flight for flushed entries are dropped with it.
- The filter head moves one load per step.

The model leaves out the intake timing, the filter searches and violation reports, snoops, strict fence mode (a program of ordered stores covers it), the release enables, the register port and resets. Bundles hold at most two ops, and slots that are neither a store nor a load are left out, because they change no recorded position.

Pipeline model
--------------

``proto/sq_pipeline.m`` has two halves that share no state, each stepped one ``core_clk`` cycle per rule.

The release half covers the grant in R0 from the two oldest senior stores, R1, the six-entry output queue with its registered room flag, the outstanding count with acknowledgements counted from the next cycle, and the fence rule. Slot 0 of the queue drives port 0 and slot 1 drives port 1. When the L1 takes port 0 and refuses a store on port 1, slot 0 becomes a hole. Port 0 is then idle and the refused store stays in slot 1 until the L1 takes port 1, when the hole and the store pop together. The hole counts as a used slot for the room flag.

Every cycle the environment chooses the kind of each store that enters the two oldest places (plain, fence or ordered), whether the L1 takes or refuses each offered port, and how many stores it acknowledges. The L1 never takes port 1 while it refuses a store on port 0, but it may take port 1 alone while port 0 is idle. In random traffic every choice is free. In sustained traffic every store is plain, the L1 takes every offered port and acknowledges at once, and from the fifth cycle on every R0 must grant two stores. The checks are:

- program order at the L1, and the fence rule at the L1;
- a store refused on a port is offered again on the same port in the next cycle, so no store leaves its port or moves to the other one before it is taken there;
- no output queue overflow, with the hole counted as used;
- the outstanding count equal to the stores in R1, the queue (the hole excluded), the L1 and the acknowledgement register;
- a hole only in front of a store on port 1;
- two grants per cycle in sustained traffic.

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

Sizes are two load entries (positions with a wrap bit, 0 to 3), one execute update, one store search and one snoop per cycle, bundles of up to two ops and two lines. With three load entries the run passed 1.2 million states in 280 s with the queue still growing, so the model was cut to two. The model leaves out the line hash (a line stands for its hash, so false hits do not occur), byte masks, the age compare (a load is younger than the store when it was allocated after it, which is what the compare computes for two unretired ops), the second execute update and store search of a cycle, and late completions (a load completes in the cycle of its execute update, because completion only decides when an entry is freed). The release half assumes that the two oldest senior stores always have their address and data, and leaves out the intake, the older-load check, the flush and the return of entries on ``rob_sq_freed``, which the message model checks.

Results
-------

The figures are from ``make model``, on four threads, compiled with ``cc -O2 -mcx16``. The previous figures are those of the models before per-slot retire marking, the return of a store's entry at L1 acceptance and the port hold.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Run time
     - Before
   * - ``sq_messages``
     - no error
     - 2,737,376 (13,708,272 rules fired)
     - 77 s
     - 3,570,496 states, 115 s
   * - ``sq_pipeline``
     - no error
     - 424,126 (25,290,831 rules fired), both halves
     - 111 s
     - 420,094 states, 114 s

Most of the message model's time goes to proving the liveness property. Its state count fell although loads now carry their choice of store, because each store entry stays with the block until the L1 takes it, so the core has fewer entries free to allocate. The release half alone has 24,478 states (20,446 before the port hold), and the filter half takes nearly all of the pipeline model's time.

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

Each fault was put into a scratch copy of a model and the checker failed on it. The state count of a failing run, and the length of its trace, vary from run to run, because four threads search in parallel. The traces below are the shortest seen.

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
   * - Each store records the retire position after all of its bundle's loads (message model)
     - ``liveness property "retired stores drain" violated`` after 3,001,216 states (103 s)
   * - Store entry returned at its grant (message model)
     - ``store entry returned before the L1 took its store`` after 56 states
   * - Store entry returned at its grant, with that assertion removed (message model)
     - ``load read the L1 while an older store was neither in the L1 nor held by the core`` after 226 states
   * - Output queue pops one entry when the L1 takes port 0 alone, as before the port hold (release half)
     - ``store left its port before the L1 took it there`` after 63 states
   * - Room flag that does not count the hole (release half)
     - ``output queue overflow`` after 2,164 states
   * - L1 allowed to take port 1 while it refuses a store on port 0 (release half)
     - ``store at the L1 out of program order`` after 51 states

The bypass trace is short. In cycle 1 the core sends the execute update of load L (line A) and a snoop of line A. Without the bypass the snoop compares against the entries in cycle 2, where L is not yet executed, and no report comes in cycle 4. The testbench case sends an execute update and a matching snoop, or a matching store address, in the same cycle and expects ``rob_viol_valid`` three cycles later naming the load.

The retire-position trace has 34 steps, most of which only move the pointers around, and ends as follows. The core allocates ordered store S and then load L, choosing to complete L only after the L1 has taken S, and stops allocating. S sends its address and data, L executes, and one bundle retires S and then L. S records load position 2, after L, so S waits for L to leave the filter while L waits for S to reach the L1, and neither moves again. With the per-slot rule S records position 1, before L, and is granted once the older loads have left. The testbench case is the bundle (store, load) with a load that the core completes only after the store reaches the L1.

With a store entry returned at its grant, the ownership check fails at the grant itself, four steps in. The data check's trace has seven steps. The core allocates store S and sends it, S retires alone, and the core allocates load L. S is granted, its entry is returned at once, and S waits in the output queue. L then executes. The core no longer holds S, so L would read the old value from the L1. The testbench case is a younger load to the store's bytes while the L1 refuses for many cycles.

The port trace has three cycles. Stores 0 and 1 are granted in cycle 0, enter the output queue at the end of cycle 1 and are offered on ports 0 and 1 in cycle 2. In cycle 2 the L1 takes port 0 and refuses port 1. Popping one entry puts store 1 on port 0 in cycle 3 with port 1 idle, although store 1 was never taken on port 1. With the hole, port 0 is idle in cycle 3 and store 1 is still on port 1.

The room trace has five cycles. Stores 0 to 3 are granted two a cycle in cycles 0 and 1, and in cycle 2 the L1 takes store 0 and refuses store 1, while stores 4 and 5 are granted. The queue then holds the hole and stores 1 to 3, with 4 and 5 in R1. A room flag without the hole reads one free slot, so store 6 is granted in cycle 3, and at the end of cycle 4 it finds the queue full (the hole and stores 1 to 5). Counting the hole, the flag reads no room in cycle 3 and store 6 waits.

Decisions the interface does not settle
---------------------------------------

- A store's search key, in the model, survives a flush that removes the store. The store's hits are all younger than the store, so the flush removes them in F1 or F2 either way.
- The room flag is taken from a register written at the edge before the decision, from the queue occupancy after that edge's pops and the grants then entering R1.
- The L1 acknowledges in acceptance order, and its acknowledgement in cycle ``a`` is subtracted from the outstanding count at the end of cycle ``a+1``.
- An ordered store needs a queue slot and a fence does not, so a fence at the head can be granted while the queue is full.
- The loads-done bit is set at every filter head move from which the wrapped compare reads "reached", and the grant takes the bit or the compare of this cycle.
- A load chooses the store it waits for when it is allocated, among the older stores that the core still holds, and completes once the L1 has taken that store. Waiting for a younger store of the same bundle is not modelled, because a load never needs bytes from a younger store.
- When the L1 takes port 0 while port 1 offers nothing, the queue pops the taken store and keeps no hole, because no store waits on port 1.

Reports of retired loads
------------------------

A snoop search covers loads whose retire bundle came in the snoop's cycle or later, and the report comes three cycles after the snoop. So a report can name a load that retired in cycle ``t``, ``t+1`` or ``t+2``. The trace: in cycle 0 the core sends the execute update of load L and a snoop of L's line, in cycle 2 it retires L, and in cycle 3 the report names L. Because the report carries only the oldest hit of its cycle, a retired load named by a snoop can also hide a store hit on a younger load. The trace: loads L0 and L1 of line A lie on either side of store S. L0 executes in cycle 0. In cycle 1 the core sends L1's execute update, S's address and a snoop of line A. L0 retires in cycle 3, and the report in cycle 4 names L0, not L1.

The four-cycle obligation covers store searches only. We chose to settle this in the core, with no change to the filter: a report that names a retired load is taken as a violation of the oldest op that has not retired, and the core replays from there. Every load hit by a store search is still in flight when its report comes, and it is younger than the oldest op in flight, so the replay covers it. The interface document states the rule among the core's obligations. The models check the reports against the coverage rule, but they do not model the core's replay, so the rule itself rests on this argument.
