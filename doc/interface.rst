Jibe-SQ interface
=================

Jibe-SQ (top module ``jibe_sq``) takes store addresses and data from the core's execution ports, holds them until the ROB retires them, and releases them in program order to the L1's two store ports. It also keeps a copy of every executed load and reports loads that a store or a snoop shows to have read stale data. This document gives every port and register, and the outcome wherever two requests can meet on one entry, bank or register. Cycle ``t`` is the ``core_clk`` cycle that ends with the rising edge at which a port's inputs are sampled. A transfer happens in cycle ``t`` when ``valid`` and ``ready`` are both high in that cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 850 MHz (1.176 ns) in mode ``func``, 100 MHz in mode ``shift``. Enters at the southwest corner. The 950 MHz grade (release 1.2) runs it at 950 MHz (1.052 ns) in mode ``func``.
   * - ``core_rst_n``
     - in
     - Active-low reset of the ``core_clk`` domain, asserted asynchronously, released through a two-flop synchronizer.
   * - ``cfg_clk``
     - in
     - 100 MHz, asynchronous to ``core_clk``. Clocks the register port.
   * - ``cfg_rst_n``
     - in
     - Active-low reset of the ``cfg_clk`` domain, asserted asynchronously, released through a two-flop synchronizer.
   * - ``scan_en``
     - in
     - Scan shift enable. Low in functional operation.
   * - ``scan_in[8:0]``
     - in
     - Chain inputs. Chains 0 to 7 are on ``core_clk``, chain 8 on ``cfg_clk``.
   * - ``scan_out[8:0]``
     - out
     - Chain outputs. Low in the RTL, where the chains are not yet stitched.

While the synchronized ``core_clk`` reset is asserted, ``sta*_ready``, ``std*_ready``, ``l1s*_valid`` and ``rob_viol_valid`` are low, and ``rob_sq_freed`` and ``rob_lq_freed`` are zero. These outputs drop as soon as ``core_rst_n`` falls, without waiting for a clock edge. ``sta*_ready`` and ``std*_ready`` rise in the first cycle after the synchronized reset is released, and a transfer in that cycle is taken.

The 950 MHz grade has the ports, pins, registers and behaviour of release 1.1. Only the ``core_clk`` period differs. The budgets of the ports are the same in picoseconds at both clocks, counted from the mean clock arrival at the registers: 640 ps for the ROB's ports (``rob_ret_*``, ``rob_flush_*``, ``rob_viol_*``, ``rob_sq_freed``, ``rob_lq_freed``), 470 ps for the store address and data ports with their ``ready`` outputs, and 530 ps for the load updates, the snoop and the L1 ports (``l1s*``, ``l1_ack_count``). The register port keeps 4.0 ns on ``cfg_clk``. The scan and reset ports have 40% of the period, which is 421 ps in mode ``func`` at 950 MHz, and the register port's crossings are bounded by the ``core_clk`` period. At two stores per cycle the grade releases 1.9 G stores/s.

Release 1.3, the compact derivative, has the ports, registers, behaviour and budgets of release 1.1 at 850 MHz on a smaller outline. Its pins keep their edges and their order along each edge, and their places are in the integration notes. Its spare cells have no ports and no function until a later fix wires them in.

Release 1.5 has release 1.4's ports, registers, behaviour and budgets, and release 1.3's pins in the same places. It differs at the ports only in what an idle L1 port shows (section Release to the L1).

Ages and positions
------------------

Ages are 9-bit ROB tags. The ROB holds at most 256 ops, so for two ops that have not retired, op ``b`` is younger than op ``a`` when ``(b - a) mod 512`` lies in 1 to 255. Ages are only compared between ops that have not retired.

A store position is 8 bits, ``{wrap, index[6:0]}``, and counts modulo 256. A load position is 8 bits, ``{wrap, index[6:0]}`` with the index below ``FILTER_DEPTH`` (104 in this block), and the wrap bit toggles when the index passes from ``FILTER_DEPTH-1`` to 0. Both queues start at position 0 after reset.

The line hash of a 46-bit address is the 12-bit XOR fold of ``addr[45:6]``:

``hash = addr[17:6] ^ addr[29:18] ^ addr[41:30] ^ {8'b0, addr[45:42]}``

Store address and data ports (west edge)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sta0_valid``, ``sta1_valid``
     - in
     - A store address is offered.
   * - ``sta0_idx[6:0]``, ``sta1_idx[6:0]``
     - in
     - Store entry.
   * - ``sta0_age[8:0]``, ``sta1_age[8:0]``
     - in
     - ROB age of the store, used only by the load-ordering search.
   * - ``sta0_addr[45:0]``, ``sta1_addr[45:0]``
     - in
     - Byte address of the 8-byte word, passed unchanged to the L1.
   * - ``sta0_mask[7:0]``, ``sta1_mask[7:0]``
     - in
     - Byte mask within the word.
   * - ``sta0_attr[1:0]``, ``sta1_attr[1:0]``
     - in
     - Bit 0 fence, bit 1 ordered. A fence has no data transfer. The core never sends 3.
   * - ``sta0_ready``, ``sta1_ready``
     - out
     - The port takes a transfer in this cycle. Driven from a flop.
   * - ``std0_valid``, ``std1_valid``
     - in
     - Store data is offered.
   * - ``std0_idx[6:0]``, ``std1_idx[6:0]``
     - in
     - Store entry.
   * - ``std0_data[63:0]``, ``std1_data[63:0]``
     - in
     - Store data, byte ``k`` in bits ``8k+7:8k``.
   * - ``std0_ready``, ``std1_ready``
     - out
     - The port takes a transfer in this cycle. Driven from a flop.

Entry ``e`` keeps its address in address bank ``e[1:0]`` and its data in data bank ``e[0]``. Two address transfers in one cycle with equal ``idx[1:0]`` meet on one address bank, and two data transfers with equal ``idx[0]`` meet on one data bank. Both are taken. The block then lowers both ``ready`` outputs of that kind (both ``sta*_ready`` or both ``std*_ready``) for exactly the next cycle, and otherwise keeps them high outside reset. Stores sent in program order never meet, so intake sustains two addresses and two data words per cycle. From release 1.6 the addresses lie in two address banks, entry ``e`` in bank ``e[0]``, so two address transfers in one cycle meet when their ``idx[0]`` is equal, with the same outcome.

The core may change or withdraw an address or data offer that was not taken.

An address transfer in cycle ``t`` is visible to the release gate from cycle ``t+2`` (``t+3`` if it met another transfer on its bank and was the port 1 transfer). The same holds for data transfers. The address and data of one store may arrive in either order. The data may arrive before or after the store retires, but the address must arrive at least four cycles before the store's retire bundle (see Obligations of the core and the L1).

Retire and flush (west edge)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rob_ret_valid``
     - in
     - A retire bundle is present.
   * - ``rob_ret_store[3:0]``
     - in
     - Bit ``k`` is set when slot ``k`` of the bundle is a store. Slot 0 is the oldest. The bundle's stores are the next stores in program order after the senior pointer. A fence counts as a store.
   * - ``rob_ret_load[3:0]``
     - in
     - Bit ``k`` is set when slot ``k`` of the bundle is a load. The bundle's loads are the next loads after the filter's retire pointer.
   * - ``rob_flush_valid``
     - in
     - A flush is present.
   * - ``rob_flush_sq_pos[7:0]``
     - in
     - First flushed store position. Equal to the core's allocation position when no store is flushed.
   * - ``rob_flush_lq_pos[7:0]``
     - in
     - First flushed load position. Equal to the core's allocation position when no load is flushed.
   * - ``rob_viol_valid``
     - out
     - A load-ordering violation is reported in this cycle.
   * - ``rob_viol_idx[6:0]``
     - out
     - Load entry of the violating load.
   * - ``rob_viol_age[8:0]``
     - out
     - ROB age of the violating load.
   * - ``rob_sq_freed[1:0]``
     - out
     - Store entries returned to the core in this cycle, 0 to 2, in program order.
   * - ``rob_lq_freed[2:0]``
     - out
     - Load entries returned to the core in this cycle, 0 to 4, in program order.

The four slots of a bundle are its ops in program order. A slot is never marked as both a store and a load, and a slot with neither bit set is another kind of op. Both fields are ignored while ``rob_ret_valid`` is low.

A retire bundle in cycle ``r`` makes its stores senior at the end of cycle ``r+1``. At that same edge each of its stores records the filter's retire position after the loads in the slots before its own, and the bundle's loads are retired. A load of the same bundle is therefore older than a store only when it comes first in program order. For example, the bundle (load L, store S, load M), with L at load position 17, makes S record position 18. S waits for L to complete, and not for M, which may itself be waiting for S to reach the L1.

A flush in cycle ``f`` clears, at the end of cycle ``f+1``, every store entry at or after ``rob_flush_sq_pos`` that is not senior, and every load entry at or after ``rob_flush_lq_pos``. A transfer for a flushed entry on any store or load port in cycle ``f`` or earlier that has not yet reached its entry is dropped at the same edge. The core never flushes a senior store or a retired load, and sends nothing for a flushed entry after cycle ``f``. It may reuse a flushed entry from cycle ``f+1`` on.

Load updates (west edge)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ldu_ex0_valid``, ``ldu_ex1_valid``
     - in
     - A load has executed. Always taken.
   * - ``ldu_ex0_idx[6:0]``, ``ldu_ex1_idx[6:0]``
     - in
     - Load entry, below ``FILTER_DEPTH``.
   * - ``ldu_ex0_age[8:0]``, ``ldu_ex1_age[8:0]``
     - in
     - ROB age of the load.
   * - ``ldu_ex0_addr[45:0]``, ``ldu_ex1_addr[45:0]``
     - in
     - Load address. Only its line hash is kept.
   * - ``ldu_ex0_mask[7:0]``, ``ldu_ex1_mask[7:0]``
     - in
     - Byte mask of the load.
   * - ``ldu_cp0_valid``, ``ldu_cp1_valid``
     - in
     - A load has completed. Always taken.
   * - ``ldu_cp0_idx[6:0]``, ``ldu_cp1_idx[6:0]``
     - in
     - Load entry.

The core allocates load entries in program order, sends one execute update for each load, and sends its completion in the same cycle as the execute update or later. The two execute updates of one cycle name different entries, as do the two completions. A load may retire before it completes. It may retire in the same cycle as its execute update, never before.

Snoop (south edge)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``snp_valid``
     - in
     - A coherence snoop (invalidation) of one line. Always taken.
   * - ``snp_addr[45:6]``
     - in
     - Line address.

Load-ordering search
--------------------

Every cycle the filter runs up to three searches: one for each store address transfer that is not a fence, and one for a snoop. A search that starts with a transfer in cycle ``t`` covers every load whose execute update was in cycle ``t`` or earlier, whose retire bundle was in cycle ``t`` or later (or has not come), and that was not removed by a flush in cycle ``t+1`` or earlier.

A store search hits a covered load when the load's line hash equals the store's, their masks share a byte, and the load is younger than the store. A snoop search hits a covered load when the load's line hash equals the snoop's. The hash makes false hits possible. They cost a replay and are not errors. A missed hit is an error.

A store search starts in the cycle of its address transfer, also when the transfer met another on its address bank, because a bank conflict delays only the bank write.

The hits of the three searches that start in one cycle are merged, and the oldest hit in load position order is reported in cycle ``t+3`` with one cycle of ``rob_viol_valid``. Other hits of that cycle are not reported, because the core's flush from the oldest one removes them. A search that starts in cycle ``f`` or ``f-1``, where ``f`` is a flush cycle, reports nothing for a load that the flush removes, so a report in cycle ``f+2`` or later never names a load flushed in cycle ``f``. The report in cycle ``f+1`` may name one, and the core ignores it by its age or, where a new load already holds that entry and age, replays as for a false hit. A snoop covers loads that retire in the three cycles before its report, so a report can also name a load that has retired by then. Such a report may stand in for a store hit on a younger load of the same cycle, so the core must not drop it (see Obligations of the core and the L1).

Loads leave the filter in order, up to four per cycle, once they have retired and completed. A completion in cycle ``c`` lets its load leave at the end of cycle ``c+2`` at the earliest. The count of loads that left at one edge appears on ``rob_lq_freed`` in the next cycle, and the core may reuse those entries from that cycle on.

Release to the L1 (east edge)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``l1s0_valid``
     - out
     - A store is offered on port 0. Driven from a flop.
   * - ``l1s1_valid``
     - out
     - A store is offered on port 1. From release 1.1 it is not driven straight from a flop: it is the AND of flops and a compare of the two ports' address flops, and it can glitch before it settles within the cycle. In release 1.0 it is driven from a flop.
   * - ``l1s0_addr[45:0]``, ``l1s1_addr[45:0]``
     - out
     - Store address, as taken on ``sta*_addr``.
   * - ``l1s0_data[63:0]``, ``l1s1_data[63:0]``
     - out
     - Store data, as taken on ``std*_data``.
   * - ``l1s0_mask[7:0]``, ``l1s1_mask[7:0]``
     - out
     - Byte mask, as taken on ``sta*_mask``.
   * - ``l1s0_ready``, ``l1s1_ready``
     - in
     - The L1 takes the offered store in this cycle.
   * - ``l1_ack_count[1:0]``
     - in
     - Stores acknowledged by the L1 in this cycle, 0 to 3, in acceptance order. The L1 may acknowledge a store from the cycle in which it takes it.

Port 0 offers the oldest store that has been granted and not yet taken, and port 1 the next one, unless the next one is held back as described below. The L1 therefore sees every store in program order when it reads port 0 before port 1 in each cycle. Outside reset, a store offered on a port stays on that port, with its valid and payload unchanged, until the L1 takes it there. An offered store never moves from one port to the other.

While a port's valid is low, its address, data and mask carry no meaning, and the L1 must ignore them. What they show differs between releases: in releases 1.0 to 1.4 an idle port shows whatever the output queue last moved into that slot, and from release 1.5 an empty slot keeps the store that it held last, so an idle port 0 goes on showing the last store that left it. The one case with a defined payload on a port whose valid is low is the store that port 1 holds back, below.

From release 1.1 the block never offers two stores to the same 8-byte word in one cycle, because the L1 writes its data array through one write port per bank and cannot order them. While port 0 offers a store and ``CTRL.SPLIT_WORD`` is 1, port 1 holds back the next store if its ``addr[45:3]`` equals port 0's: ``l1s1_valid`` stays low, although ``l1s1_addr``, ``l1s1_data`` and ``l1s1_mask`` already show the held store. When the L1 takes port 0, the held store moves to port 0 in the next cycle and the store behind it appears on port 1. Stores to different words still go out two a cycle. A held store was never offered, so the L1 must not take it: ``l1s1_ready`` is ignored while ``l1s1_valid`` is low. For example, with A and B in word W0 and C in word W1, the L1 takes A in cycle 10 while port 1 holds B back. In cycle 11 port 0 offers B and port 1 offers C, and the L1 takes both.

A stream of 4-byte stores in program order, two to each word, loses only the first cycle and then runs at two stores a cycle, since the pairs on the ports then fall across words. A pattern that puts a same-word pair on the two ports every time costs a cycle each time (a 4-byte pair followed by one 8-byte store, repeated, runs at 1.5 stores a cycle).

When the L1 takes port 0 and refuses a store offered on port 1 in cycle ``a``, the refused store stays on port 1 and port 0 is idle (``l1s0_valid`` low) from cycle ``a+1`` until the L1 takes port 1. No younger store is offered meanwhile, because it would go on port 0 ahead of an older store. In the cycle after port 1 is taken, port 0 offers the next store and port 1 the one after it. This is the only case in which ``l1s1_valid`` is high while ``l1s0_valid`` is low. For example, with stores A, B and C granted, the L1 takes A and refuses B in cycle 10. In cycle 11 port 0 is idle and port 1 still offers B. The L1 takes B in cycle 12, and in cycle 13 port 0 offers C.

A store entry is granted when all of the following hold in one cycle:

- it is at the head of the queue, or it is the entry after the head and the head is granted in the same cycle;
- it is senior;
- its address has arrived, and its data too unless it is a fence;
- the filter's oldest remaining load is at or after the load position that the entry recorded when it became senior, so every load that was older has completed;
- release enable 0 is set, and release enable 1 too if it is the second grant of the cycle;
- the output queue has room for it (a fence needs none);
- it is not held by a fence rule.

The fence rule: a fence, an ordered store, and in strict fence mode every store, is granted only at the head of the queue and only when no store is outstanding. A store is outstanding from its grant until its acknowledgement. A store after such an entry is not granted in the same cycle. An acknowledgement in cycle ``a`` counts from cycle ``a+1``. A fence makes no L1 request and is never acknowledged.

A store granted in cycle ``g`` is offered to the L1 from cycle ``g+2``. A store taken by the L1 in cycle ``a`` is returned on ``rob_sq_freed`` in cycle ``a+1``, and a fence granted in cycle ``g`` is returned in cycle ``g+1``. Entries are returned in program order. Until its entry is returned, a store may still be on its way to the L1, so the core must keep forwarding from it to younger loads, or hold them. The core may reuse a returned entry from the cycle in which it is returned. Without contention a retire bundle of stores alone in cycle ``r`` gives ``l1s0_valid`` in cycle ``r+4``. A bundle with a completed load ahead of its first store gives it in cycle ``r+5``, because that store waits for the load to leave the filter.

The output queue holds six stores, which covers the loop from a grant to the cycle in which the gate sees the slot free again, so two stores per cycle are sustained with the L1 always ready.

``l1s1_valid`` is timed like any output against the 530 ps budget. Its path runs from the address flops of the two front slots of the output queue through a 43-bit compare and from ``CTRL.SPLIT_WORD``, and the timing models of the hand-off carry it as a clock-to-output arc.

Register port (south edge, ``cfg_clk``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``csr_req``
     - in
     - Request, four-phase.
   * - ``csr_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``csr_addr[5:0]``
     - in
     - Register number.
   * - ``csr_wdata[31:0]``
     - in
     - Write data.
   * - ``csr_ack``
     - out
     - Acknowledge. Driven from a ``cfg_clk`` flop.
   * - ``csr_rdata[31:0]``
     - out
     - Read data, valid and stable while ``csr_ack`` is high after a read. It changes only in the ``cfg_clk`` cycle in which ``csr_ack`` rises, and holds between accesses. Driven from ``cfg_clk`` flops.

The requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, holds them until ``csr_ack`` rises, then lowers ``csr_req``. The block lowers ``csr_ack`` after it sees ``csr_req`` low, and the requester waits for that before its next request. The access itself is made in the ``core_clk`` domain, in a ``core_clk`` cycle after ``csr_req`` rises and before ``csr_ack`` rises.

.. list-table:: Registers
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``CTRL``
     - read/write
     - ``0x00000003`` in releases 1.0 and 1.4, ``0x00000023`` in releases 1.1 to 1.3
     - bit 0 ``REL_EN0``, bit 1 ``REL_EN1``, bit 4 ``FENCE_STRICT``, bit 5 ``SPLIT_WORD`` (releases 1.1 to 1.3) or ``PAIR_SAME_WORD`` (releases 1.4 and 1.5), bit 8 ``SPLIT_SEEN`` (releases 1.4 and 1.5); other bits read 0
   * - 8 to 15
     - ``EVENT0`` to ``EVENT7``
     - read/write
     - 0
     - 32-bit event counters, wrapping; a write loads the written value
   * - others
     - none
     - read 0
     - none
     - writes are ignored

.. list-table:: Event counters
   :header-rows: 1

   * - Register
     - Counts
   * - ``EVENT0``
     - stores granted to the L1 (0 to 2 a cycle)
   * - ``EVENT1``
     - fences granted
   * - ``EVENT2``
     - cycles with ``rob_viol_valid``
   * - ``EVENT3``
     - snoops whose search found at least one hit, also a hit on a load that a flush in the cycle after the snoop removes
   * - ``EVENT4``
     - cycles with ``rob_flush_valid``
   * - ``EVENT5``
     - cycles in which the head entry is senior with its address (and data) present and nothing is granted because an older load has not completed
   * - ``EVENT6``
     - cycles in which the head entry is held by the fence rule, its loads being complete
   * - ``EVENT7``
     - cycles in which the head entry is held only because the output queue is full

A write to ``REL_EN0``, ``REL_EN1`` or ``FENCE_STRICT`` takes effect at the first release decision after the write, and never splits two stores granted in one cycle. A counter written in the same cycle as an event takes the written value. ``EVENT5`` and ``EVENT6`` count whatever the release enables, and ``EVENT7`` only while ``REL_EN0`` is set. The cycle in which an event reaches its counter is free, so a counter write can lose an event of the few cycles around it.

``SPLIT_WORD`` acts on the L1 ports, not on the grant. A write made in ``core_clk`` cycle ``w`` sets the rule for port 1 from cycle ``w+1`` on. A store that port 1 offers in cycle ``w`` stays offered until it is taken, whatever the new value, so after a write of 1 a same-word pair that was already offered in cycle ``w`` may still be taken in one cycle. To avoid that, set ``SPLIT_WORD`` with ``REL_EN0`` cleared and every granted store returned on ``rob_sq_freed``. A write of 0 lets a held store be offered on port 1 from cycle ``w+1``. With ``SPLIT_WORD`` at 0 the ports behave as in release 1.0 from cycle ``w+1`` on. Software that writes whole values to ``CTRL`` clears ``SPLIT_WORD`` unless it writes bit 5 as 1, so an L1 that needs the split calls for read-modify-write of ``CTRL``. A ``core_clk`` reset sets the field to 1 again.

In release 1.4 bit 5 has the opposite sense and is named ``PAIR_SAME_WORD``. At 0, its reset value, port 1 holds back a store to port 0's word exactly as ``SPLIT_WORD`` = 1 does in releases 1.1 to 1.3, and at 1 port 1 offers it as in release 1.0. The timing of a write and the rule that an offered store stays offered are the ones above, with the values turned round. A whole-value write of 0x3 therefore keeps the split, as software written for release 1.0 expects. Software written for releases 1.1 to 1.3 must write bit 5 as 0 where it wrote 1, and as 1 where it wrote 0.

Bit 8, ``SPLIT_SEEN``, is set at the end of every ``core_clk`` cycle in which port 1 holds a store back under the same-word rule, that is, slot 1 of the output queue holds a store and ``l1s1_valid`` is low. It is read and write-one-to-clear: a write of ``CTRL`` with bit 8 at 1 clears it, and a write with bit 8 at 0 leaves it. A hold in the cycle of a clearing write wins, so the bit ends set, and a ``core_clk`` reset clears it. Note that a read-modify-write of ``CTRL`` that writes back a 1 read from bit 8 clears it. For example, with A and B in one word, the L1 takes A in cycle 10 while port 1 holds B back, so ``SPLIT_SEEN`` reads 1 from cycle 11 until software writes ``CTRL`` with bit 8 at 1. Releases 1.0 to 1.3 read bit 8 as 0.

Resets of one domain
--------------------

A ``core_clk`` reset alone empties the store queue and the filter, drops the output queue and the outstanding count, clears the counters and restores ``CTRL``. A register access that arrives during the reset is held unacknowledged until the reset ends and is then made. An access already acknowledged keeps ``csr_ack`` and ``csr_rdata`` for as long as ``csr_req`` stays high, through the reset. The L1 and the ROB share ``core_rst_n``, so the L1 sends no acknowledgement after the reset for a store taken before it, and the core forgets all its entries.

A ``cfg_clk`` reset alone lowers ``csr_ack`` at once, without waiting for an edge, and abandons an access in flight. A write in flight may or may not have been made. The ``core_clk`` side returns to idle when it sees the request fall, and the registers and counters keep their values.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two address transfers on one address bank, or two data transfers on one data bank
     - Both taken. Port 0's is written first, port 1's a cycle later, and that kind's ``ready`` is low in the next cycle. Address transfers meet on equal ``idx[1:0]`` up to release 1.5 and on equal ``idx[0]`` from release 1.6.
   * - An address or data transfer and a flush that removes its entry, in the same cycle or before the transfer is written
     - The transfer is dropped and the entry stays empty.
   * - A load execute update and a search in the same cycle
     - The load is covered by the search.
   * - A load execute update and a flush that removes it, in the same cycle
     - The update is dropped.
   * - A snoop and a store search hitting loads in the same cycle
     - Only the oldest hit of the cycle is reported.
   * - A retire bundle and a flush in the same cycle
     - Both act. The flushed positions lie after the bundle's stores and loads.
   * - A register write and a release decision
     - The decision in the write's cycle uses the old value.
   * - A write of ``SPLIT_WORD`` and a store waiting on port 1
     - A store offered in the write's cycle stays offered. A held store follows the new value from the next cycle.
   * - A counter write and an event in the same cycle
     - The written value is kept and the event is lost.
   * - An acknowledgement and a fence at the head in the same cycle
     - The fence is granted at the earliest in the next cycle.
   * - A completion and a retire of the same load in the same cycle
     - The load leaves the filter two cycles later at the earliest.
   * - A load and a store in one retire bundle
     - The store waits for the load only when the load's slot comes first.
   * - The L1 takes port 0 and refuses a store offered on port 1
     - The refused store stays on port 1 with port 0 idle until it is taken.
   * - The L1 takes port 0 while port 1 holds back a store to the same word
     - The held store moves to port 0 in the next cycle, and the store behind it appears on port 1.
   * - The L1 raises ``l1s1_ready`` while ``l1s1_valid`` is low
     - Nothing is taken on port 1.
   * - An L1 acceptance and a fence grant
     - They never meet, because a fence is granted only with nothing outstanding. Each returns its entry in the next cycle.

Obligations of the core and the L1
----------------------------------

- The core sends the address and the data of each store once, and reuses a store entry only after ``rob_sq_freed`` has returned it, and a load entry only after ``rob_lq_freed`` has returned it or a flush has removed it.
- The core forwards from a store entry to younger loads, or holds those loads, until ``rob_sq_freed`` has returned the entry.
- The core marks each slot of a retire bundle in program order, with at most one of its store and load bits set.
- The core never has more than 128 stores or ``FILTER_DEPTH`` loads allocated.
- The core retires a store no earlier than four cycles after its address transfer: an address transfer in cycle ``t`` allows a retire bundle in cycle ``t+4`` at the earliest. Every load younger than the store then retires in cycle ``t+4`` or later, after the search's report in cycle ``t+3``, so a violation always names a load that has not retired and can still be replayed. A fence, which makes no search, may retire before its address transfer.
- The core treats a report that names a load it has already retired as a violation of its oldest op that has not retired, and replays from there.
- The L1 never takes port 1 in a cycle in which port 0 offers a store that it refuses.
- From release 1.1, with ``SPLIT_WORD`` at 1, the L1 may rely on never being offered two stores to one 8-byte word in a cycle, apart from a pair already offered when the field was set (see Register port).
- Once the L1 has taken a store, every load that it receives in a later cycle sees that store's bytes.
- The L1 acknowledges every store it takes, in the order taken, and holds at most 255 stores unacknowledged.
- The L1 sends no acknowledgement after ``core_rst_n`` for a store taken before it.
