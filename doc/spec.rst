Jibe-SQ specification
=====================

Jibe-SQ is the senior store queue of our server core. It holds every store from the moment its address or data is known until the L1 has taken it, releases the stores to the L1 in program order once the ROB has retired them, and checks every executed load against resolving stores and coherence snoops for memory-ordering violations. It is one flat block, ``jibe_sq``, closed in ASAP7 on M1 to M7 at 850 MHz, with about 48,000 placed instances and six register-file macros. The block has two clocks, ``core_clk`` at 850 MHz for everything but the register port's handshake, and ``cfg_clk`` at 100 MHz, asynchronous to it.

Every port, register and cycle rule is given in the interface document (Jibe-SQ interface). This document explains the design behind those rules, derives its sizes and margins, and gives the floorplan, the clocking and the power grid. Where the two overlap, the interface document is the one the testbench is written from.

Structure
---------

Data flows from west to east. Store addresses, store data, load updates and the ROB's retire and flush signals enter on the west edge. The stores are written into six register-file banks in the east third, and leave through the output queue on the east edge to the L1's two store ports. Snoops and the register port enter on the south edge.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Flops
     - Cells (estimate)
   * - ``sq_intake``
     - Registers the store address and data transfers and writes them to the banks
     - 900
     - 5,000
   * - ``sq_status``
     - Per-entry status flops and the head and senior pointers
     - 2,800
     - 9,000
   * - ``sq_release``, ``sq_outq``
     - Release decision (R0), bank read (R1), output queue, outstanding count
     - 1,800
     - 7,000
   * - ``sq_filter``
     - Load-ordering filter, ``FILTER_DEPTH`` = 96 entries as planned, 104 as built
     - 3,400
     - 22,000
   * - ``sq_regs``
     - Register port, ``CTRL`` and eight event counters
     - 450
     - 2,500
   * - Total
     -
     - 9,350
     - 45,500 synthesized, about 48,000 placed

The filter depth is the one free size. The first synthesis, at the planned 96 entries, gave 46,146 cells and 49,727 placed instances (taps left out, banks counted), and 88 entries then came nearest the plan. Register clock gating later removed about 6,900 cells, so the depth was set again on the final layout, where one entry costs about 276 placed instances: 100 entries gave 46,974, 104 gave 48,033 and 108 gave 49,606. We took 104. The run record on the filter depth gives the figures.

The SRAMs, clock gates and synchronizers sit behind wrappers. ``sq_addr_bank`` wraps ``fakeregfile_32x46`` and ``sq_data_bank`` wraps ``fakeregfile_64x64``. Each bank wrapper gates its read clock with the read enable and its write clock with the write enable, and ties the write mask high. ``sq_clock_gate`` wraps an ASAP7 ICG cell whose test enable is ``scan_en``. ``sq_sync`` is the two-flop synchronizer and ``sq_reset_sync`` the reset synchronizer. The kit's behavioural models of the two macros have the wrong ports, so we keep our own models beside the macros, outside the RTL file list.

The filter is the largest unit, and its depth moves the block's size most. ``FILTER_DEPTH`` is a parameter of 64 to 128 entries. It is set after the first synthesis to bring the block nearest 48,000 placed instances. Because the filter is indexed by the core's load index, ``FILTER_DEPTH`` is also the size of the core's load queue, and the core must be built with the same value.

Normal operation
----------------

Store intake
~~~~~~~~~~~~

The core allocates store entries in program order and sends each store's address on ``sta0`` or ``sta1`` and its data on ``std0`` or ``std1``, in either order. Each of the four ports registers its transfer in stage I0. In I1 the transfer is written to its bank, and the entry's address-valid or data-valid bit is set at the same edge as the bank write. So the release gate never reads a row in the cycle in which it is written. The byte mask and the fence and ordered attributes go into the entry's status flops with the address-valid bit.

Entry ``e`` keeps its address in address bank ``e[1:0]``, row ``e[6:2]``, and its data in data bank ``e[0]``, row ``e[6:1]``. Every bank has one write port, so two transfers of one kind in one cycle can meet on a bank. Both are taken. Port 0's transfer is written first and port 1's stays in its I0 register for one more cycle. The ``ready`` outputs come from flops, so the block can only lower them a cycle after it sees the conflict, and it lowers both ``ready`` outputs of that kind for exactly that cycle. For example, ``sta0_idx`` = 5 and ``sta1_idx`` = 9 in cycle ``t`` both map to address bank 1. Entry 5 is written at the end of ``t+1``, entry 9 at the end of ``t+2``, and ``sta0_ready`` and ``sta1_ready`` are low in ``t+1``. Stores sent in program order use consecutive entries, which always differ in ``e[0]`` and in ``e[1:0]``, so they never meet and intake sustains two stores per cycle.

Every address transfer that is not a fence also starts a search of the load-ordering filter with the store's line hash, mask and age.

Retire marking
~~~~~~~~~~~~~~

The retire bundle (``rob_ret_valid``, ``rob_ret_store[3:0]``, ``rob_ret_load[3:0]``) marks each of its four slots, in program order, as a store, a load or another op. On arrival it is registered as its store count, its load count and, for each store of the bundle, the number of loads in the slots before it. In the next cycle the senior pointer ``senior`` advances by the store count, and the filter's retire pointer by the load count. Stores behind ``senior`` are committable.

At the same edge, each store that the bundle makes senior records the filter's retire position after the loads that come before it in the bundle. For example, a bundle of load L (load position 17), store S and load M (position 18) makes S record position 18, so S waits for L and not for M.

A single count of the bundle's loads would not do, because it does not say where the loads lie. Counting all of them as older is not safe. A load that follows store S in the same bundle and needs bytes from both S and the L1 cannot be forwarded, so the core completes it only after S has reached the L1. If S waited for that load, neither would move again (design review DR-12).

Release gate
~~~~~~~~~~~~

The release gate works in two stages. In R0 it decides how many of the entries at ``head`` and ``head+1`` may leave (0, 1 or 2), advances ``head`` and drives the read enables of the banks that hold the granted entries. An entry may leave when all of these hold:

- it is behind ``senior``
- its address is valid, and its data too unless it is a fence
- every older load has completed (see below)
- the release enables allow it
- the output queue has room for it, unless it is a fence
- no fence rule holds it

The older-load check cannot use ages. A load can retire long before it completes (a DRAM miss takes hundreds of cycles), and by then ROB tags have wrapped. So each store compares its recorded load position with the filter head. The filter frees loads in order, and only once they have both retired and completed, so once the filter head has reached the store's recorded position every older load is done. A load whose execute update is still in flight is not complete, so a load that executes and retires in one cycle still holds the store.

Each entry keeps a loads-done bit. It is cleared when the entry becomes senior and set at the first edge at which the filter head has reached the recorded position. The grant takes the bit or the compare of this cycle. The bit is needed because the filter head keeps moving while a store waits for the L1 or for a fence, and after more than one lap of the filter the wrapped compare would read "not reached" again (section Positions).

R0 is the critical cycle of the block. To keep it short, ``head`` is one-hot, the ready bit of every entry (present and loads done) is formed in parallel ahead of the select, the bank rows for each of the three possible next heads are precomputed, and every other grant condition (senior, room, nothing outstanding, enables) comes from a flop. Head and ``head+1`` always lie in different address banks and different data banks, so the rows never depend on the grant. R0 therefore ends at the banks' read enables and their clock gates.

In R1 the banks return the granted entries, which enter one in-order output queue (``sq_outq``) of six entries. Its oldest entry drives ``l1s0`` and the next one ``l1s1``. Each cycle it pops the taken prefix, that is 0, 1 or 2 entries from the front. The L1 must never take port 1 in a cycle in which it refuses a store on port 0, which keeps the L1's view in program order.

A store stays on its port until the L1 takes it there, as the usual valid and ready rule expects. This matters when the L1 takes port 0 and refuses port 1. Popping one entry would move the refused store to port 0, and an L1 that had started its tag lookup on port 1 could then take it twice or pair it with the next store's lookup. Instead the queue keeps the taken store's slot as an empty hole at the front. Port 0 is then idle and the refused store stays in slot 1 on port 1. When the L1 takes it, the queue pops both the hole and the store. The hole still counts as a used slot for the room flags, which only delays a grant by a cycle under back-pressure.

From release 1.1 port 1 also holds back a store to the same 8-byte word as the store on port 0 (``addr[45:3]`` equal), because the L1 writes its data array through one write port per bank and cannot order two such stores taken in one cycle. ``l1s1_valid`` is then low while slot 1 already holds the store. When the L1 takes port 0, the held store moves to slot 0, since it was never offered, and the store behind it moves to slot 1. A store that port 1 has offered is never held back afterwards, so an offer is never withdrawn, also when ``CTRL.SPLIT_WORD`` is set while the store waits. One flop (``offered1``) remembers that port 1 offered in the cycle before. ``l1s1_valid`` is therefore the AND of slot 1's valid bit and the negated hold condition, which compares the two front slots' ``addr[45:3]`` and reads ``SPLIT_WORD``, ``offer0`` and ``offered1``. It is not driven straight from a flop, and its output path is timed against the 530 ps budget (section Changes after the RTL freeze).

A store's entry is returned to the core on ``rob_sq_freed`` in the cycle after the L1 takes the store, and a fence's entry in the cycle after its grant. Returning a store at its grant would be too early: the core stops forwarding from an entry once it is returned, so a younger load to the same bytes that executes while the store waits in the output queue would read the old value from the L1, and no search would catch it, because the store's search ran long before (DR-13). A fence is granted only when nothing is outstanding, so its return never meets a store's. From its grant until ``l1_ack_count`` returns it, a store counts as outstanding.

Load-ordering filter
~~~~~~~~~~~~~~~~~~~~

The filter holds one entry for each load in the core's load queue, indexed by the core's load index. An entry holds the 12-bit line hash of the load's address, its byte mask, its age, and the states executed, completed and retired. The filter computes every line hash itself (the fold is given in the interface document, section Ages and positions), so loads, stores and snoops share one hash.

Load updates and search keys are registered on arrival. Every cycle, in F1, three 20-bit keys are compared against every entry: two resolving stores (hash and mask, plus the age compare) and one snoop (hash only). A store hits an executed, unretired, younger load whose mask overlaps. A snoop hits any executed, unretired load of the same hash. The two execute updates still in their input register are compared as well, so a load that executes in the same cycle as a search, or while the search is in the pipeline, is never missed. In F2 the three hit vectors are merged, and the oldest hit counted from the filter head is registered and reported on ``rob_viol_*``. A search that starts in cycle ``t`` therefore reports in ``t+3``.

The hash makes false hits possible, and they cost only a replay in the core. A missed hit is a design error.

Loads leave the filter in order from its head, up to four a cycle, once they are retired and completed. The count is reported on ``rob_lq_freed`` in the next cycle.

Register port
~~~~~~~~~~~~~

The registers and counters live in the ``core_clk`` domain, so the release gate and the event sources need no crossing. ``csr_req`` passes ``sq_sync`` into ``core_clk``, where the access is made and the read data is held in a register. While the ``cfg_clk`` domain is in reset, its synchronized reset holds the request low on its way into ``sq_sync``. The request flop takes that reset synchronously and clears only on a ``cfg_clk`` edge, so without the gate a power-up 1 in it could make an access once the ``core_clk`` domain has left reset, if ``cfg_clk`` has not yet run (DR-53). The acknowledge passes a second ``sq_sync`` back, and the ``cfg_clk`` side registers the read data when it sees the acknowledge. The read data has then been stable for at least two ``cfg_clk`` edges, so it needs no synchronizer of its own. The registers are ``CTRL`` (two release enables, the fence mode and, from release 1.1, ``SPLIT_WORD``) and eight 32-bit event counters. Their numbers, fields and reset values are in the interface document, section Register port.

Flush
-----

A flush (``rob_flush_valid``) is registered on arrival and acts at the end of the next cycle. It clears every store entry at or after ``rob_flush_sq_pos`` that is not senior, and every load entry at or after ``rob_flush_lq_pos``. At the same edge it drops every transfer for a flushed entry that is still in an I0 register, in the intake's held port 1 transfer, or in the filter's input register. Without that, data for a wrong-path store would set the data-valid bit of an entry that the core reuses a cycle later, and the new store would leave with the old data.

The cleared range runs from the flush position around the queue to the entry before ``head``. The core never flushes a senior store, so the range holds only entries that are not senior, and the block does not check ``senior`` for it. The F2 stage also removes the flushed loads from the hits of the search before, so a report two or more cycles after the flush never names a flushed load. A retire bundle in the same cycle as a flush acts too, because the flushed positions always lie after the bundle's stores and loads.

Fences and ordered stores
-------------------------

A fence is an entry with the fence attribute and no data. Fences and ordered stores are granted only as ``head``, never as ``head+1``, and only when nothing is outstanding. The entry after such an entry is not granted in the same cycle. A fence makes no L1 request and takes no queue slot, so its grant only moves ``head`` and returns the entry.

Outstanding counts from the grant, not from the L1's acceptance. Take store S at ``head`` and fence F at ``head+1``. S is granted in cycle ``g`` and F cannot go with it. In ``g+1`` S is in R1, in ``g+2`` it waits in the output queue, and once taken it waits for its acknowledgement. F is granted in the cycle after the acknowledgement arrives, and only then can the next store Y follow.

Fence modes and release enables
-------------------------------

``CTRL.FENCE_STRICT`` selects strict fence mode, in which every store is treated like an ordered store. Each store then waits until the one before it has been acknowledged. With an L1 that acknowledges a store ``L`` cycles after taking it, strict mode releases one store every ``L + 3`` cycles.

``CTRL.REL_EN0`` allows any grant and ``CTRL.REL_EN1`` allows a second grant in the same cycle. With ``REL_EN1`` clear the gate grants at most one store a cycle. Port 1 can still show a store when the L1 has refused port 0, because the output queue is shared. A change of ``CTRL`` takes effect at the first release decision after the write, and a pair granted in one cycle is never split, because both grants read the same copy of the register.

Reset of one domain
-------------------

Each clock domain has its own active-low reset, ``core_rst_n`` and ``cfg_rst_n``. Each is asserted at once and released synchronously by ``sq_reset_sync``, two flops with an asynchronous clear in its own domain, kept out of the scan chains. ASAP7's scan flops have no asynchronous reset, so every other flop takes the synchronized reset as a synchronous one. The synchronized reset also gates every ``ready`` and ``valid`` output of its domain low, and the freed counts to zero. These outputs fall as soon as the reset input falls, without waiting for an edge, so no port takes a transfer while the logic behind it is in reset.

A ``core_clk`` reset alone empties the store queue, the filter and the output queue, clears the outstanding count and the counters, and restores ``CTRL``. The L1 and the ROB share ``core_rst_n``, so they forget the block's stores in the same reset, and the L1 sends no acknowledgement after it for a store taken before it. A register access that arrives during the reset is held unacknowledged until the reset ends. The ``core_clk`` side keeps its acknowledge and read data for as long as it sees the request high, through the reset too, so the ``cfg_clk`` side never sees a short acknowledge or read data that changes under it.

A ``cfg_clk`` reset alone clears only the register port's handshake. An access in flight is abandoned, the ``core_clk`` side returns to idle when it sees the request fall, and the registers and counters keep their values.

Errors
------

The block trusts the core and the L1 to keep the obligations listed in the interface document (section Obligations of the core and the L1). It does not check them, and the testbench asserts every one. Breaking one has these effects:

- A store entry reused before ``rob_sq_freed`` returned it, or an address or data sent twice, overwrites a live entry, and the older store leaves with the newer store's address or data.
- A transfer for a flushed entry after the flush cycle sets a valid bit on a free entry, and the store that next uses the entry can leave with stale data.
- More than 128 stores or ``FILTER_DEPTH`` loads allocated, or a retire bundle that names stores the core never allocated, wraps the pointers and corrupts the queue.
- A flush position before ``senior`` clears senior stores, which are then lost. A flush of a retired load leaves the filter's retire pointer behind the flushed range, and the result is undefined.
- If the L1 takes port 1 while refusing a store on port 0, the output queue pops nothing, so the block offers the store on port 1 again and the L1 receives it twice.
- If the core stops forwarding from a store entry before ``rob_sq_freed`` returns it, or the L1 lets a later load miss a store that it has taken, a younger load can read the old value, and no search reports it.
- An acknowledgement for a store that is not outstanding wraps the outstanding count, and fences and ordered stores then wait for ever.
- A register request whose address or data changes before ``csr_ack`` rises, or a new request before ``csr_ack`` has fallen, gives an undefined access.

A filter false hit is not an error. It reports a violation that the core replays.

Protocol models
---------------

The release ordering, the fence rule and the filter are model-checked in Murphi. One model covers the messages between the core, the block and the L1, and one covers the release and filter pipelines cycle by cycle, at the smallest sizes at which requests collide. Their results, what they leave out and the choices their writer had to make are in the document Jibe-SQ protocol models. Every counterexample that the models find becomes a directed test in the testbench.

The models and the reasoning around them changed this specification in these places:

- A store that waits at the head while more than ``FILTER_DEPTH`` younger loads leave the filter would see its recorded load position aliased, so each entry keeps a sticky loads-done bit (design review DR-9).
- A store that retired before its address arrived, or fewer than four cycles after it, could let a younger load retire before the search reported it. The core therefore retires a store at least four cycles after its address transfer (DR-10).
- A snoop's report can name a load that retired after the snoop, and hide a store hit on a younger load behind it. The core takes such a report as a violation of its oldest op in flight and replays from there (DR-11).
- A store that waited for every load of its retire bundle deadlocked with a younger load of that bundle that needs the store's bytes from the L1, so the bundle marks its slots in program order (DR-12).
- A store entry returned at its grant let a younger load read the L1 while the store was still in the output queue, so an entry is returned once the L1 has taken its store (DR-13).
- A store refused on port 1 moved to port 0, so the output queue now holds it on port 1 behind a hole (DR-14).

With these rules the message model finds no error in 2.7 million states and the pipeline model none in 424,000, each in under two minutes. A queue of five entries, a fence or ordered store granted with stores outstanding, a search without the same-cycle bypass, and each of the three earlier rules of DR-12 to DR-14 fail in the models.

The models describe release 1.0. The release 1.1 hold rule on port 1 (DR-20 to DR-24) is not in them: the pipeline model has no addresses, and its check of two grants a cycle would need relaxing for same-word pairs. The rule rests on the review's cycle model, the directed cases of the testbench and the mutants of the release 1.1 configuration.

Sizes and margins
-----------------

Entries and banks
~~~~~~~~~~~~~~~~~

128 entries with 46-bit addresses and 64-bit data need 128 x 46 and 128 x 64 bits. Four ``fakeregfile_32x46`` banks give 4 x 32 = 128 address rows and two ``fakeregfile_64x64`` banks give 2 x 64 = 128 data rows. Each bank has one read and one write port. Two consecutive entries always differ in their low bit and in their low two bits, so the two reads of a release pair and the two writes of an intake pair in program order go to different banks. Everything else that a store needs (byte mask, attributes, valid bits, recorded load position, loads-done bit) stays in flops, about 21 bits an entry.

Positions
~~~~~~~~~

Store positions are 8 bits, ``{wrap, index[6:0]}``, counting modulo 256. The wrap bit tells a full queue from an empty one and a full queue with nothing flushed from one flushed at its head. With ``head`` at position 0 and 128 stores allocated, the core's allocation position is 128 (wrap 1, index 0). A flush with ``rob_flush_sq_pos`` = 128 clears nothing, and one with position 0 would clear every entry that is not senior. With a 7-bit index both would read 0, and a flush that should clear nothing would clear up to 123 good stores. The flush range is found from the offset of each entry from ``head``, ``(e - head) mod 128``, which is cleared when it is at least ``(rob_flush_sq_pos - head) mod 256``.

Load positions are 8 bits too, ``{wrap, index[6:0]}`` with the index below ``FILTER_DEPTH``, and the wrap bit toggles when the index passes from ``FILTER_DEPTH-1`` to 0. Position ``a`` is at or after ``b`` when their wrap bits are equal and ``index(a) >= index(b)``, or their wrap bits differ and ``index(a) < index(b)``. This holds only while the two lie less than one lap (``FILTER_DEPTH`` loads) apart. A store that is not yet loads-done is always within one lap of the filter head, because its recorded position is at most the retire pointer and the filter never holds more than ``FILTER_DEPTH`` loads. A store that is already loads-done is not, since the filter head can pass its position by any distance while the store waits for the L1. For example, with 104 entries, a store that recorded position 10 and waits while 108 further loads leave sees the head at index 14 with the opposite wrap bit, which the compare reads as 100 loads before it. The loads-done bit keeps the answer once it has been reached.

Ages are 9-bit ROB tags with a wrap bit. The ROB holds at most 256 ops, so for two ops that have not retired the difference modulo 512 tells their order. Ages are used only inside the filter's search, between a resolving store and executed, unretired loads.

Output queue depth
~~~~~~~~~~~~~~~~~~

The gate reserves a queue slot at its grant in R0, using room flags from flops. The slot is filled in R1, shown to the L1 in the next cycle, and, if the L1 takes it then, counted free at the end of that cycle. The room flags then see it free in the cycle after.

.. list-table::
   :header-rows: 1

   * - Cycle
     - The slot of a store granted in ``g``
   * - ``g``
     - reserved by the grant (R0)
   * - ``g+1``
     - written from the banks (R1)
   * - ``g+2``
     - shown on ``l1s0`` or ``l1s1`` and taken
   * - ``g+3``
     - seen free by the room flags, granted again

A slot is busy for three cycles, and the gate grants two a cycle, so six slots sustain two stores per cycle with an L1 that is always ready. A store that port 1 holds back stays a cycle longer, so a same-word pair on the two ports costs one grant. Each room flag is computed for the three possible grant counts of the cycle and selected by the grant, to keep the grant off the flag's path. Two queues, one per port, would break program order when the L1 refuses one port, and with two slots each they would sustain only 2 stores in 3 cycles per port (1.33 a cycle).

Outstanding count
~~~~~~~~~~~~~~~~~

The L1 holds at most 255 stores unacknowledged, and at most six more are granted but not yet taken (room counts R0, R1 and the queue). So at most 261 stores are outstanding, and the count is 9 bits. Grants add up to 2 a cycle and ``l1_ack_count`` takes off up to 3. An acknowledgement in cycle ``a`` counts from ``a+1``. Only "nothing outstanding" enters R0, and it comes from its own flop.

Latency
~~~~~~~

The limit is six cycles from the retire bundle at the port to the first L1 request, without contention. The design takes four, when address and data are already present and the older loads have left the filter.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - ``r``
     - retire bundle at the port, registered at the end of the cycle
   * - ``r+1``
     - ``senior`` advanced, load positions recorded
   * - ``r+2``
     - R0, the store is granted
   * - ``r+3``
     - R1, bank read, written into the output queue
   * - ``r+4``
     - ``l1s0_valid`` high

When the same bundle retires a load ahead of the store, that load must leave the filter first. It is marked retired at the end of ``r+1`` and leaves at the end of ``r+2`` at the earliest, so the store is granted in ``r+3`` and reaches the port in ``r+5``. Both cases are within the limit. The testbench's latency run reports the figure as ``retire_to_release_cycles``.

Throughput
~~~~~~~~~~

With stores in program order, no fences, both release enables set, older loads complete and an L1 that takes both ports every cycle, each stage handles two stores per cycle. Intake takes two addresses and two data words without a bank conflict, the retire bundle advances ``senior`` by up to four, R0 grants two from different banks, the output queue covers its loop, and ``rob_sq_freed`` returns two entries a cycle to the core, three cycles after their grant when the L1 takes them at once. A store entry is held by the block from its address transfer until the cycle after the L1 takes it, so 128 entries leave the core room for the whole pipeline. At 850 MHz two stores per cycle are 2 x 0.850 = 1.7 G stores/s.

From release 1.1 a same-word pair on the two ports costs a cycle. A stream of 4-byte stores, two to each word, loses only its first cycle: the first store goes alone, and from then on the pairs on the ports straddle two words, so the stream runs at two stores a cycle. A pattern that brings a same-word pair to the ports every time runs slower, for example a 4-byte pair followed by one 8-byte store, repeated, at 1.5 stores a cycle. The word-pair run of the testbench measures the 4-byte stream as ``word_pair_stores_per_cycle``, against a goal of 1.9 in the release 1.1 sign-off configuration.

The goal is 1.7 G stores/s at the 1.176 ns period, which needs at least 1.9992 stores per cycle. A fill or drain of even four cycles over 10,000 stores costs more than that, so the workload run measures ``stores_per_cycle`` from the cycle of the first L1 request to that of the last.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The cells are estimated at about 6,000 um2. The macro areas follow from their LEF sizes:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
     - 2
     - 468.2
   * - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 102.1
     - 4
     - 408.6
   * - Total
     -
     -
     - 6
     - 876.7

At 50% starting utilization, 6,000 + 877 um2 need about 13,750 um2 of core. A landscape outline of 1.6:1 then has a height of sqrt(13,750 / 1.6) = 92.7 um and a width of 148 um. We round to a core of 150 by 94 um (14,100 um2), which is 49% utilized with the macros.

The outline was fixed at the RTL freeze, from the synthesized netlist of that time. Its cells and banks took about 6,980 um2, which at 50% needs 13,970 um2 of core. With the 2.16 um margin on each side and rows of 0.27 um, a 1.6:1 die gives 343 rows (92.61 um) and 2,793 sites of 0.054 um (150.822 um), so the core is 150.822 x 92.61 um and the die 155.142 x 96.93 um (15,038 um2). These are fixed dimensions from then on. A later netlist moves the utilization, not the outline, and the CI floorplan rule reports the utilization that results.

Placement
~~~~~~~~~

- West strip: the store, load and ROB port registers, the intake's bank arbitration and the violation output register, next to their pins.
- West to centre: the filter, fed by load updates from the west and snoops from the south.
- Centre: the store status flops and the pointers.
- East third: the six banks, three against the north edge and three against the south edge, each row holding one data bank and two address banks, with their pin edges facing the band between the rows. The release gate sits in that band and the output queue in a strip along the east edge.

Each bank has all its signal pins along one long edge (its west edge when upright), on M4. The banks are placed upright or mirrored (R0, R180, MX or MY) and never turned by 90 degrees. ASAP7 is a FinFET process whose fins and gates run in one direction across the die, and a turned bank would have its bit cells across that direction. The abstracts carry no transistor layers, so DRC and LVS of this block would still pass and the fault would appear only when the real SRAMs are merged. The floorplan script stops on any other orientation, and the floorplan check in CI tests the placed design again. Turned banks would not fit either: lying 6.08 to 8.36 um deep along the edge, a row of three is 28 + 2 x 16.8 = 61.6 um long before halos, past the 50 um east third.

Upright, a 64x64 bank reaches 28 um into the die and a row of three (8.36 + 2 x 6.08 = 20.5 um wide) fits the east third with its channel. Each bank needs a channel at least 14 um wide in front of its pins, because ASAP7 tap cells are not placed in shorter rows, and mirrored pairs share one channel. An early placement trial with turned banks also left a router marker on every one of their M4 pins (4,832 in all), since the pins then run across the M4 tracks (run record on bank orientation). Every macro has a 2 um halo and a soft blockage over its channel mouth.

Placing the banks against the north and south edges puts their supply current next to the grid's feed points, and leaves the band between the rows for the release path.

Pins
~~~~

The west edge carries 500 signal pins (store address and data, load updates, ROB), the east edge 242 (two L1 ports of 120 and ``l1_ack_count``) and the south edge 137 (snoop, register port, scan, clocks and resets). At M4's 48 nm pitch the 94 um west edge has 1,958 tracks, so its pins fit at about one track in four. ``core_clk`` enters at the southwest corner. Port drivers are taken as ``BUFx2_ASAP7_75t_L`` and port loads as at least 5 fF.

Every ``ready`` output comes from a flop, and every ``ready`` input is registered or used only by the output queue's pop, because the store and L1 ready signals share their interface's budget with the other signals of the port.

Timing
------

R0 budget
~~~~~~~~~

R0 runs from the filter head's position flops and the status flops through the per-entry compare and ready bit, the 128-entry select, and the grant, to the banks' read enables and their clock gates. The estimate below is for the slow corner (SS, 0.63 V, 100 C) with LVT cells, from the kit's Liberty tables at typical loads, plus an allowance for wire.

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - Filter head position flop, clock to output
     - 90
   * - Position fan-out to 128 comparators, across from the filter
     - 100
   * - Per-entry compare with wrap bits, and ready bit
     - 160
   * - 128-entry select by the one-hot head, four levels plus wire
     - 180
   * - Grant of ``head`` and ``head+1``
     - 80
   * - Read enable to the banks' clock gates, about 40 um
     - 110
   * - Data path
     - 720
   * - OCV, 5% of the data path
     - 36
   * - Enable setup of ``ICGx8DC``
     - 85
   * - Clock gate delay ahead of the balanced SRAM clock pin
     - 35
   * - Clock OCV on the unshared part of the tree
     - 15
   * - Setup uncertainty
     - 35
   * - Total
     - 926

Against the 1.176 ns period this leaves about 250 ps. Note that the true endpoint is the clock gate's enable, not the bank's ``ren_in`` pin (50 ps setup plus the 10% derate, 55 ps), because the gate sits ahead of the SRAM pin on the clock path and has the larger setup. The head and room updates, which also take the grant count, run in parallel and end at ordinary flops.

R1 starts at the bank's clock. The SRAM read takes 218 ps in the kit's typical Liberty, 240 ps with the 10% derate, and the output queue's write select, the 30 um to the east edge and the flop setup add about 300 ps more, which leaves R1 half the period. The filter's F1 (key fan-out to 104 entries, 20-bit compare, age compare) is estimated near 0.7 ns and F2 (merge, oldest hit from the head, index and age select) near 0.85 ns. Critical paths may use SLVT cells, up to 32% of all cells.

The input budgets leave the first cycle short on the west edge. The retire bundle arrives 640 ps after the clock, so only 1.176 - 0.640 - 0.035 = 0.50 ns remain, and it is registered before any use. The violation report has 640 ps of output delay and is driven straight from its F2 register.

Clocking and scan
-----------------

``core_clk`` enters at the southwest corner, about 150 um from the release logic. A buffered trunk on M5 and M6 with a wide, double-spacing rule (0.12 um on M5 and 0.16 um on M6, since the kit's width table has no double width on those layers) carries it to a root near the centre of the register mass, and the tree builder works from there with a skew bound. The SRAM clock pins, behind their gates, are balanced with the flops rather than left on a separate macro tree, and every clock gate's delay counts in the balance.

.. list-table::
   :header-rows: 1

   * - Part (slow corner)
     - ps
   * - Port to the root, trunk of about 120 um with three buffers
     - 125
   * - Root to leaves, four levels
     - 140
   * - Clock gate, or its matching delay on free flops
     - 40
   * - Insertion delay
     - 305

This leaves about 45 ps against the 350 ps limit, and the skew bound is kept well below the 80 ps limit so that the corners fit too. Both limits apply at every corner over every ``core_clk`` sink, SRAM pins included.

Clock gates are sized for their loads, because the clock slew limit is 60 ps. An SRAM clock pin is 25 fF, about 30 fF with its wire. ``ICGx1`` drives that at the slow corner with a slew several times the limit and lands the pin well over 100 ps after a free flop on the same leaf. ``ICGx8DC`` drives it in about 37 ps with a slew below 50 ps, so SRAM clocks take ``ICGx8DC``.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Every register group of eight or more flops that shares one write enable, and whose flops sit close together, is clocked through its own ``sq_clock_gate``. The gate takes the group's enable, and its test enable is ``scan_en``, so a shift clocks every flop. A group whose flops also take a synchronous reset gets the reset in its enable, because a gated flop sees no reset without a clock edge. Groups of fewer than eight flops keep their enables as multiplexers, since a gate would cost more than the multiplexers it saves.

A gate drives its group directly, with no buffers behind it, so the group's size and spread follow from the gate's drive. A scan flop's clock pin is 0.46 fF and clock wire about 0.145 fF/um. The tree builder aims at 4/5 of the 60 ps slew limit, 48 ps, which ``ICGx4`` reaches at about 13 fF and ``ICGx8DC`` at about 30 fF at the slow corner. A compact group of up to 16 flops with about 1 um of wire each (about 10 fF) takes ``ICGx4`` at about 40 ps of slew. A group whose flops are spread along an edge or across the die, such as an output queue field that follows its pins along the east edge over 60 um, takes ``ICGx8DC`` and at most 16 flops (7.4 fF of pins and up to 15 fF of wire, 40 ps of slew). A compact group of up to 32 flops takes ``ICGx8DC`` too. Fields whose flops sit in different places get gates of their own, even with one enable.

.. list-table::
   :header-rows: 1

   * - Group
     - Unit
     - Flops per gate
     - Gates
     - Enable
     - Gate
   * - Store entry address fields (byte mask, fence, ordered)
     - ``sq_status``
     - 10
     - 128
     - the entry's address set lane in I1, from either port or the holding register
     - ``ICGx4``
   * - Store entry load position
     - ``sq_status``
     - 8
     - 128
     - entry made senior
     - ``ICGx4``
   * - Filter entry (line hash, byte mask, age)
     - ``sq_filter``
     - 29
     - ``FILTER_DEPTH``
     - the entry's execute update in its input register, on either port
     - ``ICGx8DC``
   * - Output queue slot (address in three slices, data in four, mask)
     - ``sq_outq``
     - 16, 16, 14; 16 each; 8
     - 48
     - a pop, or a push while the slot is empty
     - ``ICGx8DC``
   * - Intake address register of each port, the address in three slices
     - ``sq_intake``
     - 16, 16, 14
     - 6
     - address transfer taken
     - ``ICGx8DC``
   * - Intake data register of each port (data in four slices)
     - ``sq_intake``
     - 16
     - 8
     - data transfer taken
     - ``ICGx8DC``
   * - Flush positions (store queue, load queue)
     - ``jibe_sq``
     - 8, 8
     - 2
     - ``rob_flush_valid``
     - ``ICGx4``
   * - One-hot release head, in four quarters
     - ``sq_release``
     - 32
     - 4
     - a grant, or reset
     - ``ICGx8DC``
   * - Event counters
     - ``sq_regs``
     - 32
     - 8
     - a count step, a write of the counter, or reset
     - ``ICGx8DC``
   * - Register request captured on ``core_clk``
     - ``sq_regs``
     - 39
     - 1
     - request seen after the synchronizer
     - ``ICGx8DC``
   * - Read data held on ``core_clk``
     - ``sq_regs``
     - 32
     - 1
     - access done
     - ``ICGx8DC``
   * - Register request on ``cfg_clk``
     - ``sq_regs``
     - 39
     - 1
     - request start
     - ``ICGx8DC``
   * - Read data captured on ``cfg_clk``
     - ``sq_regs``
     - 32
     - 1
     - acknowledge seen after the synchronizer
     - ``ICGx8DC``

The release head's position and bank rows (40 flops) keep their enable as multiplexers, because their flops sit at the six banks' read pins in both rows, too far apart for one gate, and groups of one bank's row are under eight flops. So do the intake address registers' tag and key fields (index, age, byte mask, attributes and line hash, 38 flops a port), whose flops sit at their pins along the west edge and at their users in the status array and the filter, and whose trial gates landed 30 to 40 ps apart across their own flops. So do the data ports' indices (7 flops), the control register (3 flops) and the output queue's valid and hole bits, which change most cycles.

The free flops left are the valid and state bits that change most cycles, the pointers and counts of the release gate, the pipeline registers that take a new value every cycle, and the synchronizers.

An output queue slot keeps its value only while it holds a store and nothing pops, so its enable is a pop, or any push while the slot is empty. An empty slot may then hold a stale store, which no port shows as valid.

The placer puts each gate among its group, since the gate's output net pulls it there, and the gate's enable logic lies next to it. The tree builder must balance the gated groups against the free flops, so that a gated flop lands among the free flops rather than a gate delay after them. It counts the delay behind each gate when it balances, so every gate, the bank gates included, stands in the tree as a sink, and the nets behind the gates get no buffers of their own. Trial trees chose this (run record Register clock gating): hanging the bank gates by hand one level above the leaves, as before the register gates came, left the bank pins at both ends of a 71 ps spread, while the builder's own balance with a 20 ps bound gave 30.1 ps at the slow corner on the routed block of run full6. Each bank gate still moves beside its bank's clock pin before the tree is built.

A gate's enable must meet the gate's setup at the gate's own clock pin, which is earlier than the group's flops by the gate delay, about 40 ps at the slow corner, and the gate's setup is 45 to 100 ps, longer than a flop's behind a multiplexer. Four enables come late in the cycle: the intake enables start at the store ports (470 ps input delay), the flush position enable at ``rob_flush_valid`` (640 ps), the output queue's pop at the L1 ready inputs (530 ps), and the release head's enable is the grant at the end of R0, which already ends at the bank gates' enables. On the routed netlist before gating, these have about 280, 200, 280 and 230 ps of slack at the slow corner once the earlier clock and the gate's setup are taken off. They are checked again in placed timing on the gated netlist.

The insertion budget stays as above, with the gate's delay in the place of a leaf buffer's, 305 ps at the slow corner against 350 ps, and the routed block comes to 312.5 ps (run rec17). The skew bound of the tree builder is 20 ps, which leaves the rest of the 80 ps for routing and the corners.

Scan is full, in eight balanced ``core_clk`` chains and one ``cfg_clk`` chain on ``scan_in[8:0]`` and ``scan_out[8:0]``, stitched by placement after the first global placement. Mode ``shift`` runs both clocks at 100 MHz with ``scan_en`` held at 1. The chains hold about 923 flops each, so a load takes about 9.2 us. The reset synchronizers stay out of the chains, and no chain ends on a synchronizer's first stage. The tree stage stitches the chains again by clock net, which can leave a read-data capture register of the register port, which samples ``core_clk``, at the end of the ``cfg_clk`` chain, so the nearest other unit then moves to the end (``scan_end_past_capture``). ``scan_en`` gets its own buffer tree.

Power grid
----------

The grid is fed at the M7 strap ends on the north and south edges, and reaches the cells and banks through the layers below. It may take at most 30% of the M7 tracks and 20% of the M6 tracks over the block, and the static drop must stay within 2.5% of the nominal 0.7 V (17.5 mV) on each rail. The grid as built has these layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Why
   * - M1
     - rails on every row boundary, 18 nm
     - the cells' own supply pins
   * - M2
     - followpins over the M1 rails, joined to them along their length
     - Stacks from bare M1 rails left V1 cuts without an M2 end cap, and the router's V1 cuts beside them broke the deck's corner-to-corner rule V1.S.3 (63 markers in the first full sign-off run, run record First sign-off). The kit's own grid has the same followpins.
   * - M5 over the logic
     - vertical stripe pairs, 0.12 um wide at a 5.4 um pitch, about 6% of the M5 tracks
     - The M2 rails and the M6 straps both run east to west, so they never cross and need a vertical layer between them. Stacks from the rails straight to M7 would cross every M6 strap. The via stacks from the M2 rails up to these stripes leave short M3 pads (34 nm wide) at each crossing, which the floorplan check lists as grid on M3.
   * - M5 over the banks
     - stripe pairs, 0.12 um wide at a 1.6 um pitch, inside each bank's outline
     - join each bank's M4 supply pins to the M6 straps
   * - M6
     - horizontal strap pairs, 0.288 um wide at a 4.32 um pitch
     - carry the current between the M7 straps and the layers below
   * - M7
     - vertical strap pairs, 0.544 um wide at a 6.4 um pitch, with a second set over the east third
     - carry the current from the feed points on the north and south edges. The east set follows the drop estimate below (finding DR-8 of the design review).

The M6 and M7 straps are joined with a via pitch of 0.078 um, since the tool's default cut arrays break the V6 spacing rule. On release 1.0's routed block (run rec17) the grid takes 16.6% of the M6 tracks and 26.4% of the M7 tracks (project track report).

The kit's Liberty gives each bank 4.7 mW with free-running clocks. For IR analysis we add 3 mW to each 64x64 bank and 2 mW to each 32x46 bank, so the macros are budgeted at 6 x 4.7 + 2 x 3 + 4 x 2 = 42 mW (60 mA) until the workload has been measured. Logic takes about 20 mW.

Spread over the die, the logic's current needs only about 1% of M7. The macros' current enters near the feeds but is concentrated in the east third. With a uniform grid of 30% (15% per net), the drop to the inner edge of a 28 um deep 64x64 bank is about 14 mV, plus 3 mV from the release band and 2 to 4 mV into the bank, 19 to 21 mV in all, which is over the limit. A uniform grid would need about 35% of M7. So the M7 straps are denser over the east third (about 45%) and sparser elsewhere (about 22%), which averages (45 + 22 + 22) / 3 = 29.7% over the block. At 45% the strap drop scales to about 14 x 30 / 45 = 9.3 mV, and the total to 14 to 16 mV (2.0 to 2.3%). The grid plan takes no credit for shallow banks, since turned banks are not allowed. The sign-off drop on the workload, with the specification's 3 mW and 2 mW added per bank, is 15.4 mV (2.20%) on VDD and 14.9 mV (2.13%) on VSS on the routed block of run rec17.

The block is one level, so the whole 2.5% is its own. It is measured from the M7 strap ends, and the chip's drop to those points comes on top.

Layers
------

Signals and clocks route on M2 to M7. A build-time script reads the kit's technology LEF and writes a copy without V7, M8, V8, M9, V9 and Pad, which the flow and sign-off use. It only removes layers, so the kit's rule decks still apply. The same script's track report gives the grid's share of the M6 and M7 tracks on the routed block.

Changes after the RTL freeze
----------------------------

A release that changes the function after the freeze does so by patches of the RTL, the model and the testbench, which ``make`` applies to a copy of its base release's sources in the release's build folder. The release is then laid out from its patched RTL on the base release's outline and pins. Its sign-off configuration is a variant of the base's, with a ``[frozen]`` table that holds ports, pins, pin order and outline to the base's final layout, and goals of its own.

Release 1.1: same-word split at the L1 ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch (``eco/split_word_rtl.patch``) adds the hold rule of section Release gate to ``sq_outq``, ``SPLIT_WORD`` to ``CTRL`` in ``sq_regs``, and the wire between them. ``eco/split_word_bench.patch`` brings the model and the testbench to release 1.1. The patches are applied to a copy under ``build/jibe_sq_eco1/src``.

Release 1.1 is laid out from the patched RTL with release 1.0's settings, and ``eco/settings.tcl`` copies the pins from release 1.0's floorplan. ``make eco`` builds it in ``build/jibe_sq_eco1``, and ``make eco-STAGE`` runs its flow up to STAGE. The sign-off configuration is ``signoff/jibe_sq_eco1.toml`` (``jibe_sq-eco1``). Its ``[frozen]`` table holds ports, pins, pin order and outline to release 1.0's final layout, and its own goal is the word-pair throughput of section Throughput.

Release 1.1 was first made as ECO 1, an edit of release 1.0's routed database by ``flow/eco_split_word.tcl``, with ``flow/eco_picture.tcl`` for its picture. Both scripts stay in the tree outside the build and CI, and last ran at commit 9e4f981. The run record ECO 1 describes the edit and its results.

Release 1.2: the 950 MHz grade
------------------------------

The core's faster product runs ``core_clk`` at 950 MHz. Release 1.2 is a second implementation of release 1.1's function for it, closed at a period of 1.052 ns, with its own synthesis, placement, clock tree and routing. The outline, the pins and their order are release 1.0's, so the grade drops into the same place in the core's floorplan. Every limit of this specification holds unchanged. In particular the port budgets stay in picoseconds, because the wires from the neighbours do not get shorter at the faster clock, so every port path loses the full 124 ps of the shorter period. Releases 1.0 and 1.1 stay as they are.

The grade is configured as ``signoff/jibe_sq_950mhz.toml`` (``jibe_sq-950mhz``) and built in ``build/jibe_sq_950mhz`` by the same flow scripts, with the grade's constraints (``constraints/jibe_sq_950mhz_func.sdc``, where the period is set once) and the few settings of ``grade950/settings.tcl``. Its goals are a period of at most 1.052 ns, at least 1.9 G stores/s on the workload and at least 1.9 stores per cycle on the word-pair stream.

Release 1.1 at 1.052 ns
~~~~~~~~~~~~~~~~~~~~~~~

The grade was planned from release 1.1's routed layout of that time, the ECO on release 1.0's database, timed with the grade's constraints (run record Release 1.1 at 1.052 ns). Every figure of release 1.1 in the sections on the grade comes from that layout. Setup failed only at the slow corner in mode ``func``, at 178 endpoints in five classes. Hold passed at every corner in both modes (SS +17.9 ps, TT +9.9 ps, FF +6.3 ps), and mode ``shift`` is untouched by the period. The table gives the worst slack of each class at SS with OCV, and the endpoints within 300 ps of failing.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints (failing)
     - WNS ps
     - TNS ps
     - Worst path
   * - L1 ready inputs
     - 772 (160)
     - -47.4
     - -3,082
     - ``l1s0_ready`` to a slot 1 bit of the output queue
   * - ``l1s1_valid``
     - 1 (1)
     - -35.9
     - -35.9
     - slot 1 address flop through the 43-bit compare
   * - Filter search and oldest hit
     - 341 (12)
     - -31.6
     - -304
     - filter head to ``rob_viol_age``
   * - ROB inputs
     - 33 (4)
     - -20.4
     - -46
     - ``rob_ret_valid`` to the load rank of the bundle
   * - Release head
     - 195 (1)
     - -4.7
     - -4.7
     - filter head to the outstanding count
   * - Violation report
     - 17 (0)
     - +15.4
     -
     - synchronized reset to ``rob_viol_valid``
   * - Bank write
     - 84 (0)
     - +25.5
     -
     - intake index to an address bank's write data
   * - Clock-gate enables
     - 138 (0)
     - +31.2
     -
     - filter head to a data bank's read gate
   * - Scan and reset ports
     - 8,440 (0)
     - +31.9
     -
     - ``scan_en`` to ``scan_out[3]``
   * - ROB freed outputs
     - 5 (0)
     - +36.6
     -
     - synchronized reset to ``rob_lq_freed``
   * - Bank read address
     - 6 (0)
     - +48.2
     -
     - filter head to an address bank's read enable
   * - Store status
     - 1,709 (0)
     - +64.7
     -
     - head pointer to an entry's address valid bit
   * - Store inputs
     - 108 (0)
     - +96.7
     -
     - ``sta0_valid`` to the search request
   * - Register port
     - 46 (0)
     - +104.1
     -
     - event count to a counter
   * - Other L1 outputs
     - 105 (0)
     - +111.7
     -
     - synchronized reset to ``l1s0_valid``
   * - Load and snoop inputs
     - 99 (0)
     - +151.2
     -
     - ``snp_addr`` to the snoop hash

Two of the five failing classes were release 1.1's own. The ECO had built the same-word compare from single-drive XOR gates and 5-input OR gates placed beside their neighbours, and put a two-way select behind the 1.0 output queue's next-state logic, so ``l1s0_ready`` passed through that logic, three buffer levels for a fanout of 240, and the select. A synthesis of the release 1.1 RTL at 1.052 ns merges the select into the slot logic and builds the compare as a balanced tree. The filter's oldest-hit reduction and the ROB's load rank are as in release 1.0, and lose the 124 ps directly.

Plan by class
~~~~~~~~~~~~~

- Everything: synthesis at the grade's period, and the flow's repair at 1.052 ns. Release 1.0 was synthesized and repaired against 1.176 ns, so its netlist stops improving at +87 ps. This is the main fix of every class.
- L1 ready inputs and ``l1s1_valid``: the output queue and the compare stay in the strip along the east edge, next to the L1 pins, as in release 1.0. Their paths get SLVT cells by the flow's threshold step (below), which in a trial on release 1.1's layout brought both to about +23 ps. A compare registered one cycle early from the slots' next values is not a fallback, because those next values are the end of the L1 ready paths, so the compare would sit behind the worst input path (DR-25). If the class still fails, the RTL change is a compare of present values for each outcome that the pop can select, registered, with the pop count choosing one of them.
- Filter oldest hit and ROB inputs: SLVT on their paths. The ROB's input flops are already in the west strip next to their pins.
- Release head: synthesis and repair, with the head's endpoints and the banks' read-gate enables in the threshold step too. R0 ends at the read-gate enable of a data bank, which had 31 ps on release 1.1's layout, and the outstanding count fails by 5 ps behind two hold buffers.
- Violation report, bank write, scan and reset ports, and the ROB freed outputs pass at 1.052 ns with 15 to 37 ps. They are left to the flow's repair and watched in every run.
- Hold buffers: release 1.0's hold repair left 118 ps of buffers on three of the five failing paths, where the routed layout has 33 to 41 ps of hold slack at FF through them (DR-28). The threshold step leaves hold buffers alone, and in the grade the repair on global routes runs setup repair once more after hold repair, and hold repair after that.
- Floorplan and banks: unchanged. No failing class runs through a bank, and the bank read and write classes pass.
- Clock: the grade builds its own tree on its own placement with release 1.0's trunk and tree settings. We use no useful skew, so the port registers stay within the clocks check's window around the mean arrival as in release 1.0.
- Scan chains and the register clock gating are release 1.0's.

The threshold step runs after the tree's timing repair and again after the repair on global routes. It takes the named classes (L1 ready inputs, ``l1s1_valid``, the filter's oldest hit, the ROB inputs, the release head and the clock-gate enables), and swaps every LVT logic cell on their paths with less than 20 ps of slack at the slow corner to its SLVT twin, which has the same footprint, so nothing moves. Flops, clock gates, the kept port buffers and hold buffers stay as they are. Hold repair runs after each swap. The step prints how many cells it swapped and the SLVT share, which is counted against the 32% limit. A blanket swap is not used. On release 1.1's layout the same rule swapped 965 cells, brought every named class to at least +15 ps and took SLVT from 2.4% to 4.4%, and FF hold stayed at +6.3 ps.

Timing budget at 1.052 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

The release head at SS with OCV, stage by stage, as placed and routed in release 1.1's ECO layout, from the filter head position to a head pointer flop:

.. list-table::
   :header-rows: 1

   * - Stage
     - ps
   * - Clock arrival at the filter head flop
     - 309
   * - Clock to output
     - 59
   * - Position fan-out to 128 compares, three buffers
     - 146
   * - Per-entry compare with wrap bits, and ready bit
     - 260
   * - 128-entry select and grant
     - 276
   * - Head pointer update, fan-out of 37
     - 141
   * - Data arrival
     - 1,191
   * - Period plus the capture flop's clock arrival, behind its register clock gate
     - 1,052 + 253
   * - Setup uncertainty, OCV pessimism removed, library setup
     - -35 + 12.5 - 23
   * - Slack
     - +68

R0's true end is the read-gate enable of a bank, not a head flop. Its worst path, to data bank 0's read gate, has the same start and a data path of 867 ps from the launch clock. The gate's enable is captured at the gate's own clock pin, which sits a gate delay ahead of the registers, and ``ICGx8DC`` takes 65 ps of setup, so this path had +31.1 ps on release 1.1's layout (DR-26). The estimate of section R0 budget, 926 ps with uncertainty, leaves 126 ps at 1.052 ns, and the layout showed 31 ps. The outstanding count, which also takes the grant, fails by 4.7 ps behind two hold buffers of 47 ps.

Every port class against its budget. A port's budget is the time outside the block, so the block keeps the period less the budget and the 35 ps uncertainty, counted from the mean clock arrival at the registers. The path gets less than that column says. An input counts from the reference register's late clock while the capturing flop sees its early clock, and the flop needs its setup, which takes another 50 to 70 ps (``l1s0_ready`` to slot 1 has 418 ps, ``rob_ret_valid`` 314 ps). An output keeps about 25 ps less (``l1s1_valid`` has 462 ps from its flop's clock, clock to output included) (DR-27).

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget ps
     - Left in the block at 1.052 ns, ps
     - Release 1.1's worst slack at 1.052 ns, ps
   * - ``rob_ret_*``, ``rob_flush_*`` in
     - 640
     - 377
     - -20.4
   * - ``sta*``, ``std*`` in
     - 470
     - 547
     - +96.7
   * - ``ldu_*``, ``snp_*`` in
     - 530
     - 487
     - +151.2
   * - ``l1s*_ready``, ``l1_ack_count`` in
     - 530
     - 487
     - -47.4
   * - ``l1s0_*``, ``l1s1_addr``, ``l1s1_data``, ``l1s1_mask`` out
     - 530
     - 487
     - +111.7
   * - ``l1s1_valid`` out
     - 530
     - 487
     - -35.9
   * - ``rob_viol_*``, ``rob_*_freed`` out
     - 640
     - 377
     - +15.4
   * - ``sta*_ready``, ``std*_ready`` out
     - 470
     - 547
     - +167.8
   * - ``csr_*`` (``cfg_clk``)
     - 4,000
     - 5,965
     - unchanged
   * - ``scan_*``, resets
     - 40% of the period (421, against 470 at 850 MHz)
     - 596
     - +31.9
   * - ``core_rst_n`` to its synchronizer, bound of one period (DR-30)
     - 1,052 (was 1,176), input delay included
     -
     - +270.3
   * - ``cfg_clk`` to ``core_clk`` and back, bound of the faster period
     - 1,052 (was 1,176)
     -
     - +916.6 and +140.6

The grade builds its own tree with release 1.0's trunk and settings. From the southwest pin the trunk runs north on M5 and east on M6 to the root, about 120 um, and the tree spreads from there. The project's clock check takes every sink's late arrival at each corner, banks' clock pins included, and gives the latest as the insertion delay and the spread as the skew. Release 1.1's ECO layout had 317.9, 235.0 and 187.7 ps of insertion and 29.5, 23.0 and 19.8 ps of skew at SS, TT and FF (limits 350 and 80). A report of the derated window, early against late, reads 71 ps of skew at SS, still inside 80 (DR-29). Neither depends on the period, so the grade plans the same figures. The latest sinks are the intake registers in the west strip, which the trunk reaches last, not the east banks, whose clock pins arrive 30 ps earlier.

Settings of the grade
~~~~~~~~~~~~~~~~~~~~~

The grade runs release 1.0's flow scripts. Its constraints differ only in the period, and ``grade950/settings.tcl`` changes these settings, each for a reason that a run showed (run records 950 MHz grade: first layout and 950 MHz grade: grid):

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.0
     - Grade
     - Reason
   * - ``slvt_classes``
     - none
     - six classes
     - The five classes that failed on release 1.1's ECO layout at 1.052 ns, and the gate enables where R0 ends. In the grade's runs no path of these classes came within 20 ps, so the step swapped nothing.
   * - ``setup_after_hold``
     - 0
     - 1
     - Release 1.0's hold repair left unneeded hold buffers on three failing paths (DR-28).
   * - ``pin_reference_def``
     - none
     - release 1.0's floorplan DEF
     - The pin placer reads the netlist, and the grade's first layout moved 291 south-edge pins.
   * - ``register_gates_to_registers``
     - 0
     - 1
     - The grade's placer left two register gates 40 and 55 um from their registers, 73 ps of clock slew at TT against 60.
   * - ``m5_bank_pitch``
     - 1.6 um
     - 0.8 um
     - The drop with scaled bank power peaked on a data bank's own pins.
   * - ``m7_third_share``
     - 0
     - 1/6
     - A third M7 set over the east sixth of the core, where the drop then peaked. M7 takes 28.9% of its tracks (run rec17).

Power and drop at 950 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's ECO layout took 45.7 mW on the workload at 850 MHz (run rec11): 13.7 mW in the logic (0.9 mW of it leakage) and 32.0 mW in the banks, of which 14 mW are the specification's allowances. Switching power scales with the clock, by 950 / 850 = 1.118. Sign-off uses the allowances as locked (3 and 2 mW per bank), which gives about 15.2 + 20.1 + 14.0 = 49.3 mW. A bank's own power scales with its clock too, so we also give the drop with the allowances scaled to 3.35 and 2.24 mW, about 51.0 mW. Drop scales with current. From release 1.1's 2.21% on VSS, sign-off's drop is estimated at 2.38% and the scaled one at 2.47%, both under 2.5% with little in hand.

The worst drop lies at the east edge half way between the bank rows (152.6, 43.7 um in run rec11), which is the point furthest from the M7 strap ends on the north and south edges. The flow's own grid analysis gives the scaled figure on the grade's routed layout, and the run record and the README carry it as an estimate. If it is over 2.5%, the M7 straps over the east strip are made wider, since M7 stood at 26.4% of its tracks against the limit of 30% and M6 at 16.6% against 20% in run full6.

On the grade's first layout the flow's analysis read 2.89% with the scaled allowances, over the limit, and the worst point lay on a data bank's own pins rather than at the east edge. M7 straps cannot be made wider than 0.544 um in this kit, so the grid took denser stripes over the banks and a third set of M7 straps over the east sixth instead (run record 950 MHz grade: grid). On the signed-off layout (run rec17) the block takes 49.2 mW on the workload, sign-off reads a drop of 1.87% (13.1 mV), and the flow's own analysis reads 2.29% with the allowances as locked and 2.34% (16.4 mV, VSS) with them scaled to 950 MHz, an estimate.

Release 1.3: the compact derivative
-----------------------------------

The processor carries one Jibe-SQ in each of its 64 cores, so every square micron of the block is paid 64 times. Release 1.0's outline was sized at 50% starting utilization for a first layout on a new stack. Release 1.3 is release 1.1's function at 850 MHz on a smaller outline of the same 1.6:1 shape at 60% starting utilization, with spare cells for metal-only fixes after tape-out. The RTL, model, testbench and constraints are release 1.1's, every limit of this specification holds unchanged, and releases 1.0, 1.1 and 1.2 stay as they are.

The derivative is a design of its own, ``jibe_sq_compact``, with its own limits file, which holds every limit of ``jibe_sq`` together with the new outline and the word-pair throughput of release 1.1. It is configured as ``signoff/jibe_sq_compact.toml`` and built in ``build/jibe_sq_compact`` by the same flow scripts with the settings of ``compact/settings.tcl``. Its goals beside the limits are setup and hold slack of at least 0 and, as its own targets, a workload power of at most release 1.1's 45.7 mW.

Outline
~~~~~~~

The outline was set from release 1.1's synthesized netlist of that time (the patched RTL at 1.176 ns), which held 41,633 instances, whose cells and banks took 7,055.4 um2 before the scan flops went in, 876.7 um2 of it in the six banks. At 60% this needs 11,759 um2 of core. With the 2.16 um margins, a 1.6:1 die of that core has a height of 89.2 um, which is 314.5 rows of 0.27 um. We take 315 rows (85.05 um) and the fewest sites of 0.054 um that keep the utilization at or below 60%:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 and 1.1
     - Release 1.3
   * - Rows x sites
     - 343 x 2,793
     - 315 x 2,561
   * - Core (um)
     - 150.822 x 92.61
     - 138.294 x 85.05
   * - Die (um)
     - 155.142 x 96.93
     - 142.614 x 89.37
   * - Die area (um2)
     - 15,038
     - 12,745
   * - Aspect of the die
     - 1.601
     - 1.596
   * - Starting utilization of release 1.1's netlist
     - 50.5%
     - 59.99%

The die is 2,293 um2 (15.2%) smaller, 0.147 mm2 over the 64 cores. Once the scan flops go in, the movable cells fill 71.6% of the core that the banks, their halos and the taps leave free, and timing-driven sizing during global placement adds 4.5% more. At a target of 0.72 the placer found 0.748 the least it could reach and raised its target to 0.754 by itself (DR-35), so the target density is 0.76 (release 1.0: 0.62). The floorplan rules report the starting utilization from the floorplan stage and the density of the final placement, which must stay at or below 75% of the core with taps and banks.

Banks and regions
~~~~~~~~~~~~~~~~~

The banks keep release 1.0's arrangement: three upright against the north edge and three against the south edge of the east part, each row a mirrored pair of address banks sharing one 14 um channel and a data bank facing east into the 16.2 um output queue strip. The rows keep their widths (20.5 um of banks, 18 um of channel with halos), so the bank columns move west with the east edge and span x = 85.7 to 124.3 um. The height is what changes. Between the 28 um data banks 85.05 - 2 x 28.0 = 29.05 um remain, 25.02 um without the halos, and between the 16.8 um address banks 51.4 um, of which the channel mouths' 3 um soft blockages leave 19.0 um free over the shared channel. The channel itself is 14 um between the halos, 259 sites or 13.986 um, so it holds no rows and is routing space only, as in release 1.0 (DR-38). The 309 um2 between the data banks hold 240 um2 of cells on the first trial layout (77%), mostly status array, and the band between the bank rows (x = 83.7 to 126.3 um) about 1,000 um2 (DR-34). Every bank pin keeps its channel.

The release logic stays between the status flops, the banks and the east edge, since the data flow is unchanged. The filter takes the west half as before. In release 1.0's routed layout of that time the filter's cells lay (10th to 90th percentile) in x = 10 to 61 um and y = 12 to 85 um, and its routed wires took 19, 34, 44, 35, 42 and 24% of the M2 to M7 tracks there, besides the grid (whole block: 13, 24, 28, 22, 25 and 14%). The compact outline keeps every net but shrinks lengths by sqrt(1.187) = 1.09, so the demand per unit of area rises by about 9%: 47% on M4, 45% on M6 with the grid's 16.6% beside it (62%), and 26% on M7 beside about 20% of grid there. Every layer keeps at least 30% of its tracks in the filter region, against the 20% that global routing holds in reserve on M4 to M7. The estimate comes from routed lengths on release 1.0's layout, which we measured by region from its final DEF.

Pins
~~~~

The pins keep their edges and their order. Each interface gets a stretch of its edge in proportion to its pin count, and the pin placer puts its pins in bit order at two tracks (96 nm) apart. The same scripts then give the same order on the smaller edges as on release 1.0's, which the configuration's ``[frozen]`` table holds (ports and pin order against release 1.0's final DEF).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer and tracks
     - Pitch in an interface
     - Span used (um)
   * - West
     - 500
     - M4, 48 nm, 1,771 tracks over 85.05 um
     - 96 nm
     - 70.6 of 85.05
   * - East
     - 242
     - M4, 48 nm, 1,771 tracks
     - 96 nm
     - 23.6 of 85.05
   * - South
     - 137
     - M5, 48 nm, 2,881 tracks over 138.3 um
     - 96 nm
     - 69.3 of the 76 um next to the clock
   * - Southwest corner
     - ``core_clk``
     - M5, 1.5 um from the core's west edge
     -
     -

At two tracks per pin the west edge's 500 pins need 48 um, so the west edge is a third free and the router reaches every pin from both sides.

Clock
~~~~~

``core_clk`` still enters at the southwest corner and the trunk runs north on M5 and east on M6 to the root. The root sits at the mean place of the clock sinks, which moves with the outline, and the trunk shortens from 114.8 um to about 106 um, still with two buffers. Ten microns of wide M5/M6 wire are worth about 3 ps at SS, and the tree below the root spans 8% less in each direction, so we plan insertion delay at about 300 ps at SS (release 1.1 in run rec11: 317.9 ps) and skew near its 29.5 ps, against limits of 350 and 80 ps. Hold at FF is repaired as in release 1.0, with a margin of 10 ps on global routes. The shorter wires give the fast corner less delay on the short paths, so we expect a few more hold buffers than release 1.1's, not a different method.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid keeps release 1.0's layers, widths and pitches, so it takes the same share of each layer's tracks. The block draws about the same current on 16% less area, so each strap carries about 1.2 times release 1.0's current per unit of its length. The drop along a strap grows with that current and with the square of the distance from its feed, and the die is 8% shorter from north to south (0.85 times the square), so the logic's share of the drop stays about where it was. The banks' current does not shrink with the area and enters at the same distance from the feeds.

Release 1.1's ECO layout signed off at 2.21% by sign-off's analysis (run rec11), and the flow's own analysis read 2.70% on it with the banks' allowances, over the 2.5% limit. The flow's analysis reads up to 24% higher than sign-off's in the east third, and the project holds the higher figure. So the compact layout takes the grade's two grid changes, stripes over the banks at 0.8 um and a third set of M7 straps over the east end of the core. On the grade at 49.1 mW (run rec12) these brought the flow's analysis to 2.19% on VDD and 2.27% on VSS with the allowances as locked. Scaled to release 1.1's 45.7 mW, the worse rail gives 2.11%, so we plan about 1.7% by sign-off and 2.0 to 2.3% by the flow's analysis (DR-33), and M7 at about 29% of its tracks (limit 30%). The third set starts at the first 6.4 um strap step east of its share of the core. On this core the last sixth begins at 117.4 um, 0.05 um past a step, which left the set two straps and none over the data banks, so the share is 0.17 and the set keeps three (DR-32). The project's drop check runs the flow's analysis with sign-off's instance powers on the workload and the banks' allowances as locked.

Spare cells
~~~~~~~~~~~

A fix after tape-out should need new masks for the metal layers only. The layout therefore carries spare cells, about 1% of the placed cells, in 40 groups on a grid of 8 columns by 5 rows, 17.3 um apart from east to west and 17.0 um from north to south. Each group sits at the middle of its grid cell, on the nearest free stretch of a row outside the banks' halos and the tap cells, nearest counted in x and y together because the banks split a row into pieces at one height (DR-31). The groups so cover the whole core and not only the space left over. The groups go in after global placement and the placement repairs, fixed in place, and legalization then moves the logic around them. No later step moves, resizes or removes them: they are fixed, every cell but the flop is don't-touch, and the flop has no clock or data net that a repair would see.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Use in a fix
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - inversion, a select's complement
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - delay, fanout
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - gating, decode
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - gating, decode
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
     - and-or terms
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
     - or-and terms
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - compare, parity
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - two-way select (the kit's 7.5-track library has no multiplexer, so an ``AO22`` with a spare inverter on the select makes one)
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - a state bit
   * - ``TIELOx1_ASAP7_75t_L``
     - 2
     - ties the inputs, one for every seven cells

A group is 13 spare cells and 2 tie cells in one row, 5.56 um long, and the 40 groups hold 520 spare cells, 80 tie cells and about 60 um2. Every spare input, the flop's clock and data included, is tied low by its group's tie cells, and every output is open. Names mark them as spares: ``spare_C_R_KIND_N`` for the cells of the group in column C and row R (``spare_3_2_nand2_1``) and ``spare_C_R_tieN`` for its tie cells, whose nets are ``spare_C_R_lowN``.

A metal-only fix leaves the base layers and the cells' own layers as they are and changes only the routing, M1 to M7 with the vias V1 to V6, outside the grid's rails and straps. It cuts a spare's inputs from the tie net, wires them to the logic being fixed and takes the spare's output to its loads. The spare flop joins a ``core_clk`` leaf in such a fix and is then outside the scan chains, like every spare flop before it. The chains are stitched before the spares go in, so no spare flop is on a chain, and the scan rule and the scan shift simulation report the spare flops outside the chains beside the reset synchronizers.

Reach is judged on windows of 10 x 10 um over the core. Every window that holds functional cells must have one group whose centre lies within 30 um of every corner of the window, measured along x plus y. A window between four groups has its far corner 8.7 + 8.5 + 10 = 27.2 um from the nearest centre. Where a group had to move out of a bank's halo, its windows hold only bank or channel area. The densest region, the filter in the west half, has a group every 17 um like the rest, so its windows meet the 30 um with the same 2.8 um in hand. A connection of 30 um on M3 or M4 costs a few picoseconds at SS, which a fix can afford on any path with the slack of release 1.1.

The spare cell check of the project counts the spares by kind, shows that every window in use has a group within reach and every spare input is tied, and compares every spare's place and master on the final layout with the placement stage's.

Settings of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative runs release 1.0's flow scripts and constraints. Scan chains, register clock gating, restitching by clock net and hold repair are release 1.0's. ``compact/settings.tcl`` changes these settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.0
     - Release 1.3
     - Reason
   * - ``core_rows``, ``core_sites``
     - 343, 2,793
     - 315, 2,561
     - the outline at 60%, above
   * - ``place_density``
     - 0.62
     - 0.76
     - the movable cells fill 71.6% of the free core and sizing adds 4.5%, above release 1.0's target (DR-35)
   * - ``spare_columns``, ``spare_rows``
     - 0, 0
     - 8, 5
     - the spare groups, above
   * - ``m5_bank_pitch``
     - 1.6 um
     - 0.8 um
     - the drop by the flow's analysis, above
   * - ``m7_third_share``
     - 0
     - 0.17
     - the drop by the flow's analysis, with three straps over the data banks (DR-32)
   * - ``max_utilization``, ``starting_utilization``
     - 65, none
     - 75, 59.5 to 60.0
     - limits of the floorplan rules for the smaller outline

Release 1.4: ``PAIR_SAME_WORD`` and ``SPLIT_SEEN``
--------------------------------------------------

Release 1.4 changes two fields of ``CTRL`` in the compact derivative. It is laid out from its twice-patched RTL on release 1.3's outline and pins, with release 1.3's settings and spare cells, and ``eco2/settings.tcl`` copies the pins from release 1.3's floorplan. Its settings also move each register clock gate to the mean place of its registers, as the grade's do, because the first layout left the gate of filter entry 49 about 50 um from its flops, over the 60 ps clock slew limit at TT (run record Register port mend). ``make eco2`` builds it in ``build/jibe_sq_compact_eco2``, and ``make eco2-STAGE`` runs its flow up to STAGE. Releases 1.0 to 1.3 stay as they are and are still built by ``make``.

Function
~~~~~~~~

Software written for release 1.0 writes whole values to ``CTRL``, and a write of 0x3 cleared ``SPLIT_WORD`` in releases 1.1 to 1.3 without any sign of it (DR-21). Release 1.4 turns bit 5 round, so that 0 keeps the split, and adds a status bit that tells the core's bring-up how often the split costs a cycle.

- Bit 5 is ``PAIR_SAME_WORD``. At 0, its reset value, port 1 holds back a store to port 0's 8-byte word exactly as ``SPLIT_WORD`` = 1 did. At 1, port 1 offers it as in release 1.0. ``CTRL`` resets to ``0x00000003`` again, and a whole-value write of 0x3 keeps the split. A write takes effect at the ports as in release 1.1, and an offered store stays offered.
- Bit 8 is ``SPLIT_SEEN``, read and write-one-to-clear. It is set at the end of every ``core_clk`` cycle in which port 1 holds a store back (slot 1 of the output queue holds a store and ``l1s1_valid`` is low). A write of ``CTRL`` with bit 8 at 1 clears it, a write with bit 8 at 0 leaves it, and a ``core_clk`` reset clears it. A hold in the cycle of a clearing write wins, so the bit ends set.

RTL, model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~

The change is a second set of patches in ``eco2/``, applied on top of release 1.1's to a copy in ``build/jibe_sq_compact_eco2/src``. ``eco2/split_seen_rtl.patch`` changes three things:

- ``sq_outq`` exports ``split_hold``, slot 1 valid and not offered, through ``sq_release`` and the top to ``sq_regs``.
- ``sq_regs`` keeps the field's flop ``split_word_q`` in the old sense, the hold, with its reset value of 1. A write loads the inverse of ``wdata[5]``, and a read returns the inverse of the flop.
- ``sq_regs`` adds ``split_seen_q`` with the next state ``split_hold | (split_seen_q & ~(ctrl_write & wdata[8]))`` under the synchronous reset, and returns it in bit 8.

In the layout ``split_seen_q`` is an ordinary scan flop on a ``core_clk`` chain, and no spare cell is used.

``eco2/split_seen_bench.patch`` brings the reference model and the testbench to the new ``CTRL``. The locked testbench and release 1.1's bench patch stay unchanged underneath it. The configuration ``signoff/jibe_sq_compact_eco2.toml`` (``jibe_sq_compact-eco2``) takes ``eco2/design.json`` with the same twelve runs at 1.176 ns and the filter mask sweep as an extra bench. Its ``[frozen]`` table holds ports, pins, pin order and outline to release 1.3's final layout, and its goals are setup and hold slack of at least 0 and release 1.3's bound of 45.7 mW on the workload.

Release 1.4 was first made as ECO 2, in metal only from the spare cells of release 1.3's routed database, by ``flow/eco_split_seen.tcl``, ``flow/eco_route_held.tcl``, ``flow/def_splice.py`` and ``flow/eco_merge.tcl`` with the list ``eco2/used_spares.txt``, and pictured and checked with ``flow/eco_split_seen_picture.tcl`` and ``flow/eco_drc_windows.py``. These stay in the tree outside the build and CI, and last ran at commit 9e4f981. The run record ECO 2 gives the ECO's gates, nets, timing and DRC windows, and DR-39 to DR-42 review its plan.

Release 1.5: power recovery on the compact outline
--------------------------------------------------

Release 1.5 keeps release 1.4's function and lays the compact block out again on release 1.3's outline, pins, pin order and bank places, with less power. The chip sees no change at the block's edge. The limit is 44.1 mW on the workload at 850 MHz, release 1.4's 45.50 mW (run rec14) less a tenth of the 13.5 mW that lies outside the six banks. Releases 1.0 to 1.4 stay as they are and are still built by ``make``.

Function and sources
~~~~~~~~~~~~~~~~~~~~

The function is release 1.4's, with ``PAIR_SAME_WORD`` and ``SPLIT_SEEN`` in ``CTRL``. The sources are a third set of patches in ``lp/``, applied on top of release 1.1's and release 1.4's to a copy in ``build/jibe_sq_compact_lp/src``. The bench is the locked testbench with release 1.1's and release 1.4's bench patches, as for release 1.4, with the same twelve runs, the filter mask sweep and a directed bench of ``SPLIT_SEEN`` of its own. The configuration is ``signoff/jibe_sq_compact_lp.toml`` (``jibe_sq_compact_lp``), built in ``build/jibe_sq_compact_lp``.

``lp/outq_slot_rtl.patch`` is the one RTL change of the release (M1 below). After it an empty output queue slot may hold a stale value, so the reason that nothing reads it is given below, and the RTL carries an assertion that fails if something does. The other measure that went into the release (M2) is a setting of the layout and changes no register. The plan had a third measure (M3) whose flops keep their values but whose clock gates do not, and it was taken out because the proof that this section asks of such a change could not be made (below).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run record Power of release 1.4 split sign-off's 45.50 mW on release 1.4's ECO layout. The banks took 31.96 mW (17.96 by their Liberty and the 14 mW allowance) and every store is written and read exactly once, so the 13.54 mW outside them was where the saving had to come from: flops 3.32, logic 2.82, clock buffers 2.72, repair buffers 2.25, clock gates 1.15, hold buffers 0.66 and port buffers 0.61 mW.

Measures
~~~~~~~~

The estimates below are from sign-off's per-instance table and pin activity of release 1.4 (run p14). A flop clocked in every cycle without a data change costs about 1.06 uW. A clock pin switched every cycle costs about 0.42 uW per fF at 0.7 V and 850 MHz, on top of the cell's own internal power.

.. list-table::
   :header-rows: 1

   * - Measure
     - Rows of the table it changes
     - Estimate (mW)
     - Setup, hold, skew
     - Function
   * - M1. Output queue slots take a clock edge only when they will hold a store
     - queue flops 1.130, queue gates 0.374, queue logic and buffers
     - 1.0
     - The slot enable gains one multiplexer level after the pop, which already comes from the late L1 ready inputs (about 280 ps of slack at the gate at SS on release 1.3). No hold or skew change.
     - An empty slot keeps a stale store (below)
   * - M2. Register clock gates keep the drive that the RTL gives them, and the queue's and intake's lanes take ``ICGx4``
     - clock gates 1.150, clock buffers 2.722
     - 0.6 (1.2 in review, DR-45)
     - The tree builder sized all 452 gates to ``ICGx8DC`` in SLVT. Held at ``ICGx4`` (2.27 fF of clock pin against 6.17 fF), the 320 gates take 1.25 pF off the leaves, and a trial tree on release 1.3's placement needed 142 buffers instead of 194, with 25.6 ps of skew against 28.1 ps. Risk: clock slew behind a gate whose flops are spread (DR-43), and the gate's own delay, which the tree balances
     - none, same logic
   * - M3. The one-hot senior pointer and release head are clocked in groups of 16 around the pointer
     - ``senior_onehot`` 0.139, head flops 0.134 and gates 0.052
     - 0.25
     - The head's group enable is the grant, as today, with an early term from the head flops, so no later. The senior groups' enables come from ``ret_stores_q`` and the pointer flops. 16 new gates of 16 flops each
     - none, every flop keeps its value. Taken out (DR-44)
   * - M4. Port registers clocked earlier in the tree
     - hold buffers on input paths, 943 buffers, 0.254
     - 0.2
     - Spends setup on the input paths (only 88 ps on ``rob_ret`` at SS), and 40 scan links into the port registers fall short by up to 14.2 ps (DR-46). Sign-off's clocks check holds port registers within 5% of the period (58.8 ps) of the mean arrival
     - none
   * - M5. Status flags (address and data valid, loads done) in groups of 8
     - 384 free flops, 0.42
     - 0.1 (0.3 in review, DR-46)
     - 48 new gates on the release path's launch flops, whose enables all come from flops early in the cycle
     - none
   * - M6. Filter entry flags (executed, completed) behind a gate per entry
     - 208 free flops, 0.226
     - 0.1
     - 104 new gates, each costing about one flop while closed
     - none
   * - M7. RVT cells where slack allows
     - leakage outside the banks, 0.11
     - below 0.08
     - none at a cost that pays
     - none
   * - M8. Search keys held when no search is valid
     - key registers' buffer trees
     - 0
     - none
     - none
   * - M9. Bank read address and enables held between reads
     - bank address pins
     - below 0.02
     - none
     - none

M1, M2 and M3 together come to about 1.85 mW by the plan's estimates (2.2 mW by the review's), beyond the 1.40 mW needed, and they went into the first layout. M5 is the reserve: the review found it worth about 0.3 mW, with every enable from a flop early in the cycle. M4 comes after it, because its cost falls on setup at ``rob_ret`` and on scan links into the port registers. M6 pays about 0.1 mW for 104 gates, so it is not taken. M7 pays nothing worth its risk: the cells outside the banks leak 0.11 mW in all at TT. The kit's 2- and 4-bit flops have a LEF and a Liberty marked FAKE but no layout in its GDS, so they can't be signed off and are not used. M8 pays nothing on this workload: the keys change only with a real store, load or snoop (the store ports are valid in 92.7% of cycles, loads execute at 0.86 a cycle, and ``snp_addr`` is 0 between snoops). M9 pays nothing either: each bank clock runs only for a read or a write, and the address pins cost 0.013 pJ a transition.

Output queue slots (M1)
~~~~~~~~~~~~~~~~~~~~~~~

Today a slot takes a clock edge on every pop, and on every push while it is empty, and in the workload slots 2 to 5 never hold a store but are clocked in 92.8% of cycles. In release 1.5 the enable of slot ``i`` is the slot's next valid bit under the pop that is taken, and without a pop it is a push landing in the empty slot:

``slot_enable[i] = pop2 ? next_valid2[i] : pop1 ? next_valid1[i] : ~valid[i] & next_valid0[i]``

This enable is true only where release 1.4's is, so a slot differs from release 1.4 only in a cycle after which it is empty. An empty slot then keeps whatever it held, a stale store. Nothing reads it: the ports show slot 0 and slot 1 with ``l1s0_valid`` and ``l1s1_valid``, which are low for an empty slot (``offer0`` needs ``valid[0]``, ``offer1`` needs ``valid[1]``), and the same-word compare between slot 0 and slot 1 is used only under ``offer0`` and ``valid[1]``. The L1 must ignore the address, data and mask of a port whose valid is low, as the interface document says (DR-47). The RTL carries an assertion, outside synthesis, that keeps a stale bit per slot (set when release 1.4's enable would have clocked the slot and release 1.5's does not, cleared when the slot is clocked) and fails if a slot is valid while its stale bit is set.

Clock gate drive (M2)
~~~~~~~~~~~~~~~~~~~~~

Register clock gating sizes each gate for its group (section Register clock gating), but the tree builder sizes every gate by load again, and in releases 1.3 and 1.4 all 452 gates came out as ``ICGx8DC`` in SLVT (runs rec13 and rec14). In release 1.5 the tree stage holds the register gates at their cells (``set_dont_touch`` before the tree), and gives ``ICGx4`` to the gates of the output queue's lanes (8 to 16 flops) and the intake's slices (14 to 16 flops), which the RTL sizes ``ICGx8DC`` for flops that follow their pins. On release 1.4's ECO layout (run rec14) these groups spanned 4.8 to 37.3 um and 6.0 to 13.2 um. The RTL's cells stay as they are, so that every clock gate keeps its name and cell in the RTL. Gates on 29 or more flops (filter entries, counters, the register port, the head quarters) and the bank gates stay ``ICGx8DC``.

A spread group can still miss the slew that the gate sizes aim at. The review measured 63.1 ps at SS behind an ``ICGx4`` queue lane on the first routed layout (49.6 ps at TT, against the 60 ps limit, which sign-off reads at TT), and routed clock wire is about 1.28 times the half-perimeter (DR-43). So once the tree is built, every ``ICGx4`` register gate whose farthest flop sees more than 48 ps at SS, the tree builder's aim, takes ``ICGx8DC`` in LVT after all. The stage lists those gates in its log.

Pointer groups (M3), taken out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``senior_onehot`` turns by ``ret_stores_q`` (0 to 4) in every cycle with a retire, and the head moves by 0 to 2 with the grant. A one-hot flop changes only if it or one of the flops up to four places behind it (two for the head) is set, so a group of 16 flops needs the clock only while the pointer lies in the group or just before it. The enable is exact for any state of the flops, and the review checked it over every state of the flops that feed a group (DR-44). Every flop keeps release 1.4's value in every cycle, but the clock gates do not: the change adds gates for the senior pointer and changes the enable of the head's gates, and a clock gate's latch holds its enable. The equivalence checker pairs registers and clock gates one to one by name and cell, and finds no partner for a gate that only one side has or whose enable differs (runs eq1 to eq8 in run record Power recovery), so the register-by-register proof that this section asks for cannot be made. A proof with free registers from reset passed in review, but it proves the ports, not each register. M3 was worth about 0.28 mW, and the release meets its limit without it, so it was taken out.

Layout
~~~~~~

The layout uses release 1.3's settings (``compact/settings.tcl``), with the pins copied from release 1.3's floorplan, and the settings of ``lp/settings.tcl``. Spare cells follow release 1.3's pattern, and none is used. With ``BUFx12`` alone every buffer of the tree is a ``BUFx12`` however few sinks it drives, so the tree builder may also size its buffers by load from ``BUFx4``, ``BUFx6f`` and ``BUFx8``. That was not in the plan. It came from reading the trees of the first layouts, and it is judged like the measures (run record Power recovery). Each measure is judged before routing with the flow's own power estimate on the workload's activity, after the tree stage, and that estimate is checked against sign-off's on a routed layout. Every other target of this specification holds as in release 1.3.

Release 1.6: four banks of one kind
-----------------------------------

Release 1.6 builds the block again from the memories of another product's memory set, which has the kit's two-port 64x64 register file and no 32x46. The store addresses move from four ``fakeregfile_32x46`` banks into two ``fakeregfile_64x64`` banks, so the block holds four banks of one kind instead of six of two. An address word then has 18 columns to spare, and the byte mask moves there from 1,024 flops in ``sq_status``. The function at the pins is release 1.5's, on release 1.3's outline, pins and pin order, so the chip sees no change at the block's edge, only a different list of memory instances. The limit on the workload is 41.1 mW: release 1.5's 43.34 mW (run rec15) less the banks that change, since four 32x46 banks go (4 x 2 mW of allowance and 4 x 0.129 mW of leakage) and two 64x64 banks come (2 x 3 mW and 2 x 0.129 mW). The banks' Liberty gives both sizes the same energy per clock edge, and every store is still written and read once in an address bank and once in a data bank, so the banks' own switching power stays where it was. Releases 1.0 to 1.5 stay as they are and are still built by ``make``.

The requirements keep byte masks, attributes and status in flops (Function, Store intake). Release 1.6 departs from that for the mask alone, as its limits foresee (two banks of addresses and byte masks), because the power limit needs it: with the mask left in flops the estimate below comes to 41.07 mW against 41.1 mW (DR-51).

The configuration is ``signoff/jibe_sq_compact_rf64.toml`` (``jibe_sq_compact_rf64``), built in ``build/jibe_sq_compact_rf64``. The sources are release 1.5's with two more patches, ``rf64/bank_map_rtl.patch`` for the RTL and ``rf64/bank_rule_model.patch`` for the model (section Testbench), applied on top of the patches of releases 1.1, 1.4 and 1.5 in a copy of their own. The bench is the locked testbench with release 1.1's and release 1.4's bench patches and its twelve runs, the word-pair run, the filter mask sweep, the ``SPLIT_SEEN`` bench and a directed bench of the bank map (``tests/cases/bank_map_tb.sv``).

Memory map
~~~~~~~~~~

Entry ``e`` keeps its address and byte mask in address bank ``e[0]`` (``u_addr_bank0`` or ``u_addr_bank1``), row ``e[6:1]``, and its data in data bank ``e[0]``, row ``e[6:1]``, as before. So an entry's address and data now lie at the same row of the same bank number.

.. list-table::
   :header-rows: 1

   * - Columns of an address bank
     - Contents
     - Write data
     - Read data
   * - 45:0
     - ``addr[45:0]`` of the address transfer
     - from the intake's I0 register
     - to the output queue in R1
   * - 53:46
     - ``mask[7:0]`` of the address transfer
     - from the intake's I0 register
     - to the output queue in R1
   * - 63:54
     - unused
     - tied low
     - left open

The write mask stays tied high on all 64 columns, as in every bank wrapper, so each write fills the whole word and a written row holds zeros in columns 63:54. In functional and shift mode nothing unwritten can reach a port, a compare or a scan flop:

- Columns 63:54 have no load at all.
- Columns 45:0 and 53:46 of a row are written together, in one write with the transfer's address and mask, at the edge that sets the entry's address-valid bit. The gate reads a row only in R0 of a granted store, whose address-valid bit is set, so every column that it reads was written for that store. A fence is granted without a bank read.
- The bank outputs reach only the R1 multiplexers and the output queue. A slot takes the clock only for a push of a granted store (release 1.5's slot enable), and in shift mode every slot flop takes its scan input instead of its data input. The filter's compare uses the mask from the intake's I0 register, as before, never the bank's copy.

A capture edge after a shifted pattern is different (DR-52). While the chains shift, every bank gate passes the clock and the banks read rows named by the shifting row flops, none of them written since power-up. If the pattern leaves ``r1_valid`` set and a slot empty, the capture edge loads that slot from the bank, now with the mask lanes too, which in release 1.5 came from flops. So for the chip's scan test the four banks are sources of unknown values at capture, as their address and data columns always were.

A row written for a store that was flushed holds that store's address and mask until it is written again. Its address-valid bit stays clear, so it is never read, and the next store in the entry writes every column before its address-valid bit is set.

What moves into the spare columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the byte mask. Every other field of an entry is read by the release gate in R0: address valid, data valid, loads done, fence and ordered go into the grant, and the recorded load position into the loads-done compare. A bank is read only once the grant is known, a cycle too late for any of them. The mask is the one field that is read only after the grant, to go out with the store. The ten columns left over stay unused.

The status array keeps, per entry, the valid bits, the loads-done bit, the two attributes and the 8-bit load position, 13 flops instead of 21. The attributes keep their gate on the address-valid set, now in front of 2 flops instead of 10.

Intake
~~~~~~

Two address transfers in one cycle now meet on an address bank when their ``idx[0]`` is equal, where before they met only when ``idx[1:0]`` was equal. The rule for meeting transfers is unchanged: both are taken, port 0's is written in I1 and port 1's stays in its I0 register for one more cycle, and both ``sta*_ready`` are low in exactly that next cycle. For example, ``sta0_idx`` = 4 and ``sta1_idx`` = 10 in cycle ``t`` both map to address bank 0, which they did not in release 1.5. Entry 4 is written at the end of ``t+1``, entry 10 at the end of ``t+2``, and ``sta0_ready`` and ``sta1_ready`` are low in ``t+1``. Data transfers meet as before, on equal ``idx[0]``.

Stores sent in program order take consecutive entries, which always differ in ``idx[0]``, so intake still sustains two addresses a cycle. A flush in the held cycle drops the held transfer by the same flush test as before, and the L1's ready inputs have no path into the intake.

The random runs of the testbench resolve addresses out of order (delays of up to 6 cycles, and 15% of stores late by up to 40), so two addresses in one cycle belong to two entries that are close but not adjacent. For two entries at random, release 1.5 met on a bank one time in four and release 1.6 meets one time in two, so we expect about twice release 1.5's cycles with ``sta*_ready`` low in the random runs. Each such cycle costs at most one cycle of address intake, and the workload, which sends in program order, loses nothing. The count is measured in both releases on the random runs with seeds 1 and 2, and the run record Four-bank derivative gives it.

Testbench
~~~~~~~~~

The locked testbench's reference model predicts ``sta*_ready`` from release 1.5's rule, a meeting on equal ``idx[1:0]``, and fails any cycle in which the block's ready differs (DR-48). With two address banks no design can keep that rule. Pairs (0, 2), (4, 6), (8, 10) and so on, sent one pair a cycle, never meet under it, so the model expects both ``sta*_ready`` high throughout, while every one of them needs two writes into address bank 0, which has one write port. With the model unchanged, nine of the twelve runs report ``sta ready 00, expected 11`` and fail (run rel16). ``rf64/bank_rule_model.patch`` therefore changes that one line of the model to release 1.6's rule, a meeting on equal ``idx[0]``. The patch is one of the locked files, release 1.6's sources apply it to their own copy of the model, and the release configuration runs sign-off's bench, gate-level runs, coverage and mutants with it. In run rec17 all twelve runs passed on the RTL and on both netlists, the runs covered every line and branch, and the bench caught 30 of 30 mutants and 20 of 20 in control logic (29 of 30 by the locked testbench's runs alone).

Release
~~~~~~~

R0 is as before with two address banks in place of four. The read enable of address bank ``b`` is the data bank's, ``grant_store`` and ``grant_next`` selected by ``head[0]``, and the bank rows of the head's two entries come from flops, as do the data banks' rows. The 128-to-1 mask selects of the head and the next entry, and the 16 R1 mask flops behind them, go. They never lay on the grant's path, since the selects ran beside it into flops, so R0's critical path is unchanged: from the filter head's position flops through the loads-done compare, the select of the ready bits and the grant, to the read gate's enable of a bank. On release 1.5's layout this path had 143.3 ps of slack at SS to the read gate of ``u_addr_bank0`` and 180.6 ps to its ``ren_in`` (run record Four-bank derivative, from release 1.5's final database). With two address banks the grant drives four read gates instead of six, so the fan-out of its last stage falls by a third, and the wire to the address banks' gates depends on where the banks stand (below).

In R1 the address banks return the address and the mask together. Each lane selects between two address banks instead of four, a 2-to-1 instead of a 4-to-1 multiplexer, and the mask now takes the same path as the address: the bank's read (218 ps in the kit's typical Liberty, 240 ps with the 10% derate), the lane multiplexer, the output queue's write select and the slot flop's setup, about 540 ps against the 1.176 ns period. Before, the mask came from flops, about 150 ps earlier, and the address path was the longer one, so R1 keeps about half its period to spare.

Register-by-register proof
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mask's state moves from flops into the banks, and the intake's ready flop now changes on a different condition, so ``sq_intake``, ``sq_status``, ``sq_release``, ``sq_addr_bank`` and the top do not keep release 1.5's registers, and a register-by-register proof of release 1.6 against release 1.5 does not apply to them. The function is checked at the pins by the testbench and the directed bench instead. Every other unit (``sq_filter``, ``sq_regs``, ``sq_outq``, ``sq_data_bank``, ``sq_find_first``, ``sq_line_hash``, ``sq_clock_gate``, ``sq_sync``, ``sq_reset_sync``) keeps its registers and is proved against release 1.5's with the equivalence checker, and the layout's netlist is proved against release 1.6's RTL as for every release.

Area and power
~~~~~~~~~~~~~~

Area beside release 1.5, by row. Bank areas are from their LEF sizes (6.08 x 16.8 and 8.36 x 28.0 um), cells from release 1.5's synthesis. The estimates are checked against release 1.6's synthesis and layout in the run record Four-bank derivative.

.. list-table::
   :header-rows: 1

   * - Row (um2)
     - Release 1.5
     - Release 1.6, estimate
   * - Banks
     - 876.7 (4 x 102.1 + 2 x 234.1)
     - 936.3 (4 x 234.1)
   * - Store entry mask flops, 1,024 (``DFFHQNx1`` before scan, ``SDFHx1`` after)
     - 298.6 before scan, 373.2 after
     - 0
   * - R1 mask flops, 16
     - 4.7 before scan, 5.8 after
     - 0
   * - Mask selects of the head and the next entry, 943 cells
     - 140 placed
     - 0
   * - Tie cells at the address banks' unused inputs
     - 4 x 46 tied-high write mask bits
     - 2 x 64 tied-high write mask bits and 2 x 10 tied-low write data bits
   * - Input selects of the entry mask flops and the mask's buffer trees, 1,125 cells
     - 119 synthesized, 131 placed
     - 0
   * - Cells and banks, synthesized, before scan
     - 7,056.3 (59.99% of the core)
     - about 6,573 (55.9%)

Power beside release 1.5's measured table (run rec15), in mW on the workload. The bank rows follow from the locked terms above. The rows outside the banks are estimates from release 1.5's per-instance table, with the corrections of DR-49.

.. list-table::
   :header-rows: 1

   * - Row (mW)
     - Release 1.5 (rec15)
     - Release 1.6, estimate
     - Reason
   * - ``macro_power_mw``
     - 31.963
     - 29.705
     - 14 to 12 mW of allowance, leakage 0.774 to 0.516 mW, switching per edge unchanged
   * - Banks by their Liberty
     - 17.963
     - 17.705
     - 4 x 2.28 + 2 x 4.41 to 4 x 4.41
   * - ``sequential_power_mw``
     - 2.656
     - 2.568
     - store entry mask flops 0.060 and R1 mask flops 0.028
   * - ``combinational_power_mw``
     - 6.325
     - 6.153
     - the two mask selects of the head and the next entry (943 cells) 0.074, and the entry mask flops' input selects and the mask's buffer trees (1,125 cells) 0.098
   * - ``clock_power_mw``
     - 2.395
     - 2.380
     - four bank gates fewer, 0.015, since the eight that stay open in 93% of cycles
   * - ``leakage_power_mw``, banks included
     - 0.859
     - 0.59
     - bank leakage 0.258 less, and about 0.01 in the cells that go
   * - Outside the banks
     - 11.376
     - 11.10
     -
   * - ``power_mw``
     - 43.339
     - 40.81
     - limit 41.1

The estimate leaves 0.29 mW below the limit, and release 1.5's trials of one layout differed by up to 0.3 mW in the clock tree alone, so the margin is thin. Hold buffers are the next row to watch: on release 1.5's layout 191 sat on bank pins, and the address banks now have 122 write inputs (54 data, 6 address and the enable, twice) instead of 208. The layout is judged by the flow's power estimate after the tree stage, before routing.

The block loses about 3,100 placed instances with the mask flops and their selects, from 48,813 in release 1.5 (run rec15) to about 45,700, below the requirements' estimate of about 48,000. ``FILTER_DEPTH`` can't be raised to make up the count, because it is also the size of the core's load queue.

Floorplan
~~~~~~~~~

The four banks stand upright in the east third, two against the north edge and two against the south edge, each row a mirrored pair sharing one 14 um channel: the west bank in ``MY`` with its pins on its east side, the east bank in ``R0`` with its pins on its west side. The address banks take the north row and the data banks the south row, so each R1 lane selects between two neighbours across one channel. Each row is 2 x 8.36 + 18 = 34.72 um wide with the channel and halos, and it stands against the 16.2 um output queue strip, so the bank columns span x = 89.5 to 124.3 um of the die (release 1.5: 85.7 to 124.3 um). Every bank pin faces its row's channel, and the channels open into the band between the rows, where the release gate sits.

The band between the rows is now 85.05 - 2 x 28.0 = 29.05 um high along the whole row, 25.05 um without the halos. In release 1.5 it was that height only beside the data banks, and 51.4 um beside the 16.8 um address banks. So about 700 um2 of the band's space goes, and the status array and release logic that release 1.5 placed there move west towards the centre. That is the floorplan's main risk, for R0 and for congestion at the channel mouths, and placement and global routing judge it before any routing.

The grid keeps release 1.5's straps, with the denser M7 set over the east third and the third set over the east sixth. The banks draw 29.7 mW with their allowances instead of 32.0 mW, but in four banks of 7.4 mW each instead of two of 7.4 mW and four of 4.3 mW, and the drop to the inner edge of a 28 um-deep bank was already the largest term in release 1.0's estimate (DR-8). The review modelled the new banks on a copy of release 1.5's routed layout with the flow's own grid analysis (DR-50): 2.20% on VDD and 2.14% on VSS with this grid, against 1.94% for release 1.5 on the same model, which by release 1.5's ratio of sign-off to flow reads about 1.74% by sign-off. Without the denser M7 set the same model reads 2.77%, so the east third still needs it. The worst point moves to the west banks (x = 89.5 to 97.9 um), which lie under only two M7 pairs and outside the third set: 15.4 mV there against 13.1 mV at the east banks, about 0.3 points inside the limit by the flow's analysis. The M5 stripes over the banks keep their 0.8 um pitch.

Spare cells follow release 1.3's pattern of eight columns by five rows of groups, and the spare check holds them to it. The pins are copied from release 1.3's floorplan, and the configuration's ``[frozen]`` table holds ports, pins, pin order and outline against release 1.3's final layout.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Planned
     - Checked by
   * - Setup, SS 0.63 V 100 C, extracted, 5% OCV
     - slack >= 0 in every mode
     - R0 about 250 ps
     - sign-off ``slack``
   * - Hold at SS and FF
     - slack >= 0 in every mode
     - repaired by the flow
     - sign-off ``slack``
   * - Clock uncertainty
     - 35 ps setup, 8 ps hold
     - as limit
     - sign-off ``sdc``
   * - SLVT share
     - at most 32% of cells (LVT unrestricted)
     - critical paths only
     - project script
   * - ``core_clk`` insertion delay
     - at most 350 ps, every corner
     - about 305 ps
     - project script
   * - ``core_clk`` skew, SRAM pins included
     - at most 80 ps, every corner
     - bound below 80 ps
     - project script, sign-off ``clocks``
   * - Static IR drop
     - at most 2.5% per rail
     - 2.0 to 2.3%
     - sign-off ``ir``
   * - Grid share of M7 tracks
     - at most 30%
     - 29.7%
     - track report
   * - Grid share of M6 tracks
     - at most 20%
     - within 20%
     - track report
   * - Geometry on V7, M8, V8, M9 in the GDS
     - none
     - none
     - project script
   * - Retire bundle to first store request, no contention
     - at most 6 cycles
     - 4 (5 when the bundle also retires loads)
     - ``test=latency``
   * - Sustained throughput, stores in program order
     - at least 1.7 G stores/s
     - 2 stores per cycle, 1.7 G stores/s
     - ``test=workload``
   * - 4-byte stores, two to each word, from release 1.1
     - at least 1.9 stores per cycle (goal of release 1.1's configuration)
     - 2 stores per cycle after the first
     - ``test=word_stream``

Every figure here that rests on the macros' timing or power is an estimate, because the macros' Liberty is typical only. Their timing takes a 10% derate at every corner.
