Protocol models
===============

The release ordering and the fence rule of Jibe-SQ are model-checked in Murphi (the checker is rumur) before their RTL is trusted. There are two models in ``proto/``. ``make model`` builds each into ``build/proto/``, runs it on four threads with a 300 s limit, and fails on any error, time-out or crash. It runs outside CI.

Message model
-------------

``proto/sq_messages.m`` treats the core, the block and the L1 as agents that exchange messages. The core allocates loads and stores in program order, sends each store's address and data, executes and completes loads, retires bundles of loads and stores, and flushes. The block keeps the store entries, the senior pointer, the filter's load states and the release gate. The L1 takes stores from the output queue and acknowledges them. A retire bundle travels to the block in its own channel, so the block can see it before or after the store's address and data, and before or after the execute updates of its loads. Every message that the receiving state does not expect is an assertion: an address or data for an entry that holds one, data for a fence, a completion for a load that has not executed, an acknowledgement with nothing outstanding, and an entry returned before it retired, out of order or while the block still holds it.

The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - An entry that the core holds free is empty in the block. A store entry is returned only after it retired, in order. A load entry is returned only after it retired and completed.
   * - Data
     - Every store at the L1 carries its own address and data. Each store carries its store position as a tag on both.
   * - Order
     - Stores reach the L1 in program order. A store after a fence, and an ordered store, reaches the L1 only when the L1 holds no unacknowledged store. No store reaches the L1 before every older load has completed.
   * - Deadlock
     - Once the core stops allocating, every retired store can still reach the L1 (a liveness property).

Sizes are two store entries, two load entries, a reorder window of two ops, bundles of up to two ops, an output queue of two and one unacknowledged store at the L1. Positions carry a wrap bit as in the specification.

The model leaves out the intake timing, the filter searches and violation reports, snoops, the register port and resets. Address and data of one store are sent as one message, and a load's completion never overtakes its execute update. Strict fence mode is not a separate state: it applies the ordered-store rule to every store, and a program of ordered stores covers it.

Pipeline model
--------------

``proto/sq_pipeline.m`` steps the release gate one ``core_clk`` cycle per rule: the grant in R0 from the two oldest senior stores, R1, the six-entry output queue with its registered room flag, the outstanding count with acknowledgements counted from the next cycle, and the fence rule. Port 0 shows the oldest queue entry and port 1 the next, and the L1 never takes port 1 without port 0. Every cycle the environment chooses the kind of each store that enters the two oldest places (plain, fence or ordered), whether the L1 takes 0, 1 or 2 stores, and how many it acknowledges.

Two start states are explored. In random traffic every choice is free. In sustained traffic every store is plain, the L1 takes both ports and acknowledges at once, and from the fifth cycle on every R0 must grant two stores. The checks are program order at the L1, the fence rule at the L1, no output queue overflow, the outstanding count equal to the stores in R1, the queue, the L1 and the acknowledgement register, and two grants per cycle in sustained traffic.

The model assumes that the two oldest senior stores always have their address and data. It leaves out the intake (I0, I1 and the bank-conflict holding register), the older-load check, the flush, and the whole load-ordering filter (L0, F1, F2 and the bypass of same-cycle execute updates). These are not yet model-checked.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Run time
   * - ``sq_pipeline``
     - no error
     - 20,446 (1,252,947 rules fired)
     - 1 s
   * - ``sq_messages``
     - does not finish within 300 s
     - more than 12 million, still growing
     - time-out

The message model times out at every size tried, down to two store entries, so ``make model`` fails on it. It has reported no error within the states that it explored. Its next cut is to drop the separate retire channel or the output queue.

Seeded faults
-------------

Each fault was put into a scratch copy of the pipeline model.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - Output queue of five entries
     - ``fewer than two stores granted in sustained traffic`` after 31 states
   * - Fence and ordered store granted with stores outstanding
     - ``store passed a fence or ordered store with an older store unacknowledged`` after 344 states

The first shows that six entries are the least that cover the loop from a grant to the room flag. With five, cycles 0 and 1 grant two stores each, the room flag written at the end of cycle 1 counts two stores in the queue and two in R1, and cycle 2 grants one. From then on the gate grants two and one in turn, 1.5 stores per cycle.

Decisions the interface does not settle
---------------------------------------

- The flush acts as one step in the message model, because the specification ties its edge to every port. Transfers in flight for flushed entries are dropped with it.
- The room flag is taken from a register written at the edge before the decision, from the queue occupancy after that edge's pops and the grants then entering R1.
- The L1 is assumed to acknowledge in acceptance order, and its acknowledgement in cycle ``a`` is subtracted from the outstanding count at the end of cycle ``a+1``.
- An ordered store needs a queue slot and a fence does not, so a fence at the head can be granted while the queue is full.

Open questions on the interface
-------------------------------

These came up while the models were written. None has a checker trace yet.

- The release rule compares the recorded load position with the filter head as an 8-bit position with a wrap bit. A senior store can wait at the head (its data late, a fence with a slow acknowledgement, a full queue) while more than ``FILTER_DEPTH`` younger loads retire, complete and leave. The head then laps the recorded position, and the compare reads "not reached" until the head laps it again. If the core then stops allocating loads, the store never leaves. A compare of the recorded position against the interval from the filter head to the retire position has no such gap. The message model holds both, selected by ``LOAD_WINDOW_COMPARE``.
- A store's address may arrive after the store retires, but a search covers only unretired loads, and ages are only compared between unretired ops. A younger load that executed before the address arrived and has since retired is never reported.
- A search that starts in cycle ``t`` reports in cycle ``t+3``, but the core may retire the hit load in a bundle in cycle ``t`` to ``t+2``, after which it cannot be replayed. No core obligation stops this.
