Jibe-SQ integration notes
=========================

Jibe-SQ (``jibe_sq``) is the senior store queue and memory-ordering release gate of one core. It is a flat hard block in ASAP7 on M1 to M7 that sits between the core's execution ports and ROB on its west edge and the L1's store ports on its east edge. The chip carries one per core. The figures below are from the signed-off layout of release 1.0 (run rec17) unless a section says otherwise (run table in ``runs/``). Release 1.1 adds the same-word split at the L1 ports in a layout on release 1.0's outline and pins, release 1.2 is a second layout of release 1.1 for a ``core_clk`` of 950 MHz, and release 1.3 is release 1.1's function on a smaller outline with spare cells. Releases 1.4 to 1.6 follow from release 1.3. The sections below list what changes for the chip.

Release 1.1
-----------

Release 1.1 is release 1.0's function with the same-word split at the L1 ports, laid out again on release 1.0's outline and pins (specification, section Changes after the RTL freeze). The outline, pins, supply pins, clock entry and power grid are unchanged. These are the changes that the chip sees:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Same-word stores on the L1 ports
     - may be offered in one cycle
     - port 1 holds back a store to port 0's 8-byte word while ``CTRL.SPLIT_WORD`` is 1
   * - ``l1s1_valid``
     - driven from a flop
     - the AND of flops and a 43-bit compare of two slots' address flops. At SS with OCV it has 180.2 ps of slack against the 530 ps budget, and sign-off's output checks pass at every corner. The slow model's clock-to-output arc is 696.2 ps (block 693.4 ps), against 602.8 ps for ``l1s0_valid``
   * - ``l1s1_ready``
     - takes the store on port 1
     - ignored while ``l1s1_valid`` is low
   * - ``CTRL``
     - reset ``0x00000003``
     - reset ``0x00000023``, bit 5 ``SPLIT_WORD``. Software writes ``CTRL`` by read-modify-write, or it clears the split
   * - Scan chains
     - eight of 988 flops, one of 75
     - chains 1 and 5 have 989 flops and return their input inverted, the others are unchanged
   * - Power on the workload, static drop
     - 45.5 mW, VDD 2.20%, VSS 2.13%
     - 45.6 mW, VDD 2.06% (14.4 mV), VSS 2.10% (14.7 mV)
   * - ``core_clk`` insertion and skew, slow, typical and fast
     - 312.5 and 32.1 ps, 234.8 and 26.7 ps, 191.7 and 24.7 ps
     - 307.1 and 29.3 ps, 229.2 and 22.5 ps, 185.7 and 19.0 ps

The interface document carries both releases, marked where they differ. Release 1.1's figures are from run rec17 (``signoff run --record`` on its configuration) and the project checks on the same layout.

Release 1.2: the 950 MHz grade
------------------------------

Release 1.2 is release 1.1's function laid out again for the core's faster product, closed at a ``core_clk`` period of 1.052 ns (specification, Release 1.2). It has its own synthesis, placement, clock tree, routing and grid, inside the same outline and with the same pins in the same places as releases 1.0 and 1.1, so it drops into the same place in the core's floorplan. Its views come from ``make handoff VIEW_DIR=build/jibe_sq_950mhz``. These are the differences that the chip sees:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - ``core_clk`` in mode ``func``
     - 850 MHz (1.176 ns)
     - 950 MHz (1.052 ns)
   * - Port budgets
     - as in section Clocks and resets
     - the same in picoseconds, so the chip's side of every port has the same time as at 850 MHz. Scan and reset ports keep 40% of the period (421 ps)
   * - Pins, port names, registers and behaviour
     - release 1.1's
     - unchanged
   * - Timing models
     - at 850 MHz
     - written from the grade's constraints at 950 MHz. The slow model's clock-to-output arc of ``l1s1_valid`` is 649.7 ps (block 649.4 ps), against 696.2 ps in release 1.1
   * - Power on the workload, static drop
     - 45.6 mW, VDD 2.06%, VSS 2.10%
     - 49.2 mW, of which 34.0 mW are the banks with the specification's allowances. Sign-off's drop is 1.87% (13.1 mV), and the flow's own grid analysis reads 2.29% on each rail (16.0 mV) on the same powers. With the bank allowances scaled to 950 MHz (3.35 and 2.24 mW) the block takes 50.8 mW, and the flow's analysis reads VDD 2.33% and VSS 2.34% (16.4 mV), an estimate. Figures from run rec17
   * - Supply pins
     - 64 on each net, 32 on each of the north and south edges
     - 70 on each net, 35 on each edge, since the grid has a third set of M7 straps over the east sixth of the core. M7 takes 28.9% of its tracks and M6 16.6%
   * - ``core_clk`` insertion and skew, slow, typical and fast
     - 307.1 and 29.3 ps, 229.2 and 22.5 ps, 185.7 and 19.0 ps
     - 314.4 and 24.8 ps, 231.9 and 18.1 ps, 186.1 and 16.5 ps
   * - Scan chains
     - chains 1 and 5 of 989 flops
     - chains 1 and 5 of 989 flops, the others of 988 and 75, in the grade's own order

Release 1.3: the compact derivative
-----------------------------------

Release 1.3 is release 1.1's function at 850 MHz laid out again on an outline 15% smaller, with spare cells for metal-only fixes (specification, Release 1.3). It has its own synthesis, placement, clock tree, routing and grid. The ports, their edges and their order along each edge are release 1.0's, so the neighbours' wiring order does not change, but every pin moves with the smaller edges. Its views come from ``make handoff VIEW_DIR=build/jibe_sq_compact``, and its figures below are from run rec17. These are the differences that the chip sees:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.3
   * - Die
     - 155.142 x 96.93 um (15,038 um2)
     - 142.614 x 89.37 um (12,745 um2), with a core of 138.294 x 85.05 um inside the same 2.16 um margin. 2,293 um2 less per core, 0.147 mm2 over 64 cores
   * - Ports, registers, behaviour and timing budgets
     - release 1.1's
     - unchanged
   * - West pins (M4, 96 nm apart in an interface), y from the die's south edge
     - ``ldu_*`` 16.3 to 31.4 um, ``rob_*`` 35.7 to 40.2 um, ``std1_*`` 46.9 to 53.8 um, ``std0_*`` 53.9 to 60.8 um, ``sta1_*`` 74.0 to 81.0 um, ``sta0_*`` 81.1 to 88.1 um
     - ``ldu_*`` 11.1 to 26.2 um, ``rob_*`` 32.7 to 37.2 um, ``std1_*`` 42.6 to 49.6 um, ``std0_*`` 49.6 to 56.6 um, ``sta1_*`` 67.6 to 74.6 um, ``sta0_*`` 74.7 to 81.7 um
   * - East pins (M4), y
     - ``l1s1_*`` 36.6 to 48.0 um, ``l1_ack_count`` 48.1 to 48.2 um, ``l1s0_*`` 48.9 to 60.3 um
     - ``l1s1_*`` 32.8 to 44.3 um, ``l1_ack_count`` 44.4 to 44.5 um, ``l1s0_*`` 45.0 to 56.5 um
   * - South pins (M5), x from the die's west edge
     - ``core_clk`` 3.66 um, ``scan_*`` 12.8 to 14.5 um, resets and ``cfg_clk`` to 17.6 um, ``snp_*`` 37.3 to 41.1 um, ``csr_*`` 76.0 to 83.0 um
     - ``core_clk`` 3.66 um, ``scan_*`` 11.3 to 13.1 um, resets and ``cfg_clk`` to 16.5 um, ``snp_*`` 33.8 to 37.6 um, ``csr_*`` 66.1 to 73.0 um
   * - Supply pins
     - 64 on each net, 32 on each of the north and south edges
     - 64 on each net, 32 on each edge, at the M7 strap ends of the smaller die. M7 takes 28.7% of its tracks and M6 16.3%
   * - Power on the workload, static drop
     - 45.6 mW, VDD 2.06%, VSS 2.10%
     - 45.40 mW, of which 31.97 mW are the banks with the specification's allowances. Sign-off's drop is 1.57% on VDD and 1.66% on VSS (11.6 mV), and the flow's own grid analysis reads 1.99% and 2.03% on the same powers
   * - ``core_clk`` insertion and skew, slow, typical and fast
     - 307.1 and 29.3 ps, 229.2 and 22.5 ps, 185.7 and 19.0 ps
     - 317.4 and 24.4 ps, 236.8 and 19.9 ps, 191.9 and 17.9 ps
   * - Scan chains
     - chains 1 and 5 of 989 flops
     - chains 1 and 5 of 989 flops, the others of 988 and 75, in the derivative's own order. The 40 spare flops are on no chain
   * - Spare cells
     - none
     - 40 groups of 13 spare cells (two each of ``INVx1``, ``BUFx2``, ``NAND2x1`` and ``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``AO22x1`` and ``DFFHQNx1``) with two ``TIELOx1`` each, 8 columns by 5 rows about 17 um apart, named ``spare_C_R_*``. Every input is tied low and every output is open. A later fix that uses them changes only M1 to M7 and their vias

A later metal-only fix keeps the outline, the pins and the supply pins, so the chip needs only the fix's new views.

Release 1.6: four banks of one kind
-----------------------------------

Release 1.6 is release 1.5's function at the pins with the store entries in four banks of the kit's 64x64 register file (specification, Release 1.6). Its outline, pins, pin order and supply pins are release 1.3's, and its ports, registers, reset values and budgets are release 1.5's, so it drops into the same place in the core's floorplan and the same software runs on it. Only the list of memory instances changes. Its views come from ``make handoff VIEW_DIR=build/jibe_sq_compact_rf64``, and its figures below are from run rec17.

The chip's memory test must take the new list of register files below. The block has no test port of its own into the banks, so a test reaches them only through the functional ports, with the store intake writing them and the release gate reading them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Holds
     - Place (lower left, um), orientation
   * - ``u_addr_bank0.u_ram``
     - ``fakeregfile_64x64``
     - address (columns 45:0) and byte mask (53:46) of the even entries, row ``e[6:1]``; columns 63:54 written as zeros and never read
     - (89.534, 59.184), MY
   * - ``u_addr_bank1.u_ram``
     - ``fakeregfile_64x64``
     - the same for the odd entries
     - (115.894, 59.184), R0
   * - ``u_data_bank0.u_ram``
     - ``fakeregfile_64x64``
     - data of the even entries
     - (89.534, 2.160), MY
   * - ``u_data_bank1.u_ram``
     - ``fakeregfile_64x64``
     - data of the odd entries
     - (115.894, 2.160), R0

Releases 1.0 to 1.5 have ``u_addr_bank0.u_ram`` to ``u_addr_bank3.u_ram`` (``fakeregfile_32x46``, entry ``e`` in bank ``e[1:0]``) beside the same two data banks. The requirements keep byte masks in flops; release 1.6 keeps them in the address banks instead, because its power limit needs it (specification, Release 1.6).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - Outline, pins, pin order, supply pins
     - release 1.3's
     - release 1.3's (sign-off's frozen check on ports, pins, pin order and outline)
   * - Address transfers that meet on a bank
     - equal ``idx[1:0]``
     - equal ``idx[0]`` (interface document, Store address and data ports). Both ``sta*_ready`` are low for the next cycle, as before, and stores in program order never meet
   * - Power on the workload
     - 43.26 mW, 11.28 mW of it outside the banks
     - 40.04 mW, 10.45 mW of it outside the banks, 29.59 mW in the four banks with 3 mW of allowance each
   * - Static drop by sign-off, and by the flow's own grid analysis
     - 1.53% (10.7 mV); 1.90% VDD and 1.93% VSS
     - 1.73% (12.1 mV); 2.18% VDD and 2.12% VSS, worst at the west banks
   * - Setup and hold slack by sign-off, SS and FF
     - +103.9 ps and +6.7 ps
     - +100.3 ps and +8.8 ps
   * - ``l1s1_valid`` at SS, by sign-off
     - 161.6 ps left of its 530 ps budget
     - 176.4 ps left
   * - ``core_clk`` insertion and skew, slow
     - 302.4 and 29.8 ps
     - 291.2 and 26.2 ps
   * - Clock gates
     - 291 ``ICGx4`` and 149 ``ICGx8DC`` in LVT on register groups, 12 ``ICGx8DC`` in SLVT at the banks
     - 306 ``ICGx4`` and 134 ``ICGx8DC`` in LVT on register groups, 8 ``ICGx8DC`` in SLVT at the banks
   * - Scan
     - nine chains of 988 and 989 ``core_clk`` flops and 75 ``cfg_clk`` flops
     - nine chains of 855 and 856 ``core_clk`` flops and 75 ``cfg_clk`` flops. At a capture edge after a shifted pattern the banks are sources of unknown values, now on the output queue's mask lanes too
   * - Spare cells
     - 520 in release 1.3's 40 groups, none used
     - the same pattern at release 1.6's places, none used

The timing models are those of the new layout, so a chip that read release 1.5's models must take release 1.6's, though the budgets at the ports are the same. ``make handoff-check`` compares each corner's model with the flat block within 10 ps on every checked arc (for example clock to ``l1s1_valid`` at SS, 683.6 ps in the block and 684.1 ps in the model), and every arc passed. The power and drop figures rest on the banks' typical-only Liberty with the specification's allowances, as before. Its function checks run the locked testbench with the model patch that gives the model release 1.6's address bank rule (specification, Release 1.6, Testbench), and pass.

Release 1.5: power recovery
---------------------------

Release 1.5 is release 1.4's function in a new layout of the compact block, with less power (specification, Release 1.5). Its outline, pins, pin order, bank places and supply pins are release 1.3's, and its ports, registers, reset values and budgets are release 1.4's, so it drops into the same place in the core's floorplan and the same software runs on it. Its views come from ``make handoff VIEW_DIR=build/jibe_sq_compact_lp``, and its figures below are from run rec17, release 1.4's from its layout of run l17c (runs rec18 and rel18).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - Outline, pins, pin order, supply pins
     - release 1.3's
     - release 1.3's (sign-off's frozen check on ports, pins, pin order and outline)
   * - ``CTRL`` and the event counters
     - ``PAIR_SAME_WORD`` in bit 5, ``SPLIT_SEEN`` in bit 8, reset value ``0x00000003``
     - the same
   * - Address, data and mask of an idle L1 port
     - whatever the output queue last loaded into the slot
     - the last store that the slot held; both carry no meaning while the port's valid is low (interface document, Release to the L1)
   * - Power on the workload
     - 45.63 mW, 13.65 mW of it outside the banks (run rel17)
     - 43.26 mW, 11.28 mW of it outside the banks
   * - Static drop by sign-off, and by the flow's own grid analysis
     - 1.65% (11.5 mV); 2.06% VDD and 2.09% VSS (run rel17)
     - 1.53% (10.7 mV); 1.90% VDD and 1.93% VSS
   * - Setup and hold slack by sign-off, SS and FF
     - +67.1 ps and +2.8 ps
     - +103.9 ps and +6.7 ps
   * - ``l1s1_valid`` at SS, left of its 530 ps budget
     - 179.5 ps by sign-off
     - 161.6 ps by sign-off
   * - ``core_clk`` insertion and skew, slow
     - 323.1 and 20.9 ps
     - 302.4 and 29.8 ps
   * - Clock gates
     - 452 ``ICGx8DC`` in SLVT
     - 291 ``ICGx4`` and 149 ``ICGx8DC`` in LVT on register groups, 12 ``ICGx8DC`` in SLVT at the banks
   * - Scan
     - nine chains, the ``SPLIT_SEEN`` flop on a ``core_clk`` chain
     - nine chains of 988 and 989 ``core_clk`` flops and 75 ``cfg_clk`` flops
   * - Spare cells
     - 520 in release 1.3's 40 groups, none used
     - the same

The timing models are those of the new layout: a chip that read release 1.4's models must take release 1.5's, though the budgets at the ports are the same. ``make handoff-check`` compares each corner's model with the flat block within 10 ps on every checked arc (for example clock to ``l1s1_valid`` at SS, 701.8 ps in the block and 702.4 ps in the model), and every arc passed. The power and drop figures rest on the banks' typical-only Liberty with the specification's allowances, as before.

Release 1.4: ``PAIR_SAME_WORD`` and ``SPLIT_SEEN``
--------------------------------------------------

Release 1.4 is release 1.3's function with two fields of ``CTRL`` changed (specification, Release 1.4, and the interface document, Register port), laid out again on release 1.3's outline and pins with its settings and spare cells. The supply pins are release 1.3's. Its views come from ``make handoff VIEW_DIR=build/jibe_sq_compact_eco2``, and its figures below are from its layout of run l17c (timing by sign-off in run rec18, insertion and skew by the project checks), release 1.3's from run rec17. Its power and drop are from run rel17.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - ``CTRL`` reset value
     - ``0x00000023``
     - ``0x00000003``, as in release 1.0
   * - ``CTRL`` bit 5
     - ``SPLIT_WORD``: 1 holds back a store to port 0's word on port 1
     - ``PAIR_SAME_WORD``: 0 holds it back, 1 lets port 1 offer it
   * - ``CTRL`` bit 8
     - reads 0
     - ``SPLIT_SEEN``: set in each cycle in which port 1 holds a store back, cleared by a write of ``CTRL`` with bit 8 at 1
   * - Masks
     - release 1.3's
     - every mask new, from a layout of its own
   * - Spare cells
     - 520 unused
     - 520 in release 1.3's 40 groups, none used
   * - ``l1s1_valid`` at SS, left of its 530 ps budget
     - 192.5 ps by sign-off
     - 179.5 ps by sign-off
   * - Setup and hold slack by sign-off, SS and FF
     - +102.8 ps and +8.5 ps
     - +67.1 ps and +2.8 ps
   * - ``core_clk`` insertion and skew, slow
     - 317.4 and 24.4 ps
     - 323.1 and 20.9 ps
   * - Power on the workload, static drop
     - 45.40 mW, VDD 1.57%, VSS 1.66%
     - 45.63 mW, 1.65% by sign-off, VDD 2.06% and VSS 2.09% by the flow's own grid analysis (run rel17)
   * - Scan
     - 40 spare flops on no chain
     - the ``SPLIT_SEEN`` flop on a ``core_clk`` chain, the 40 spare flops on none

Software written for releases 1.1 to 1.3 must write bit 5 as the inverse of what it wrote, and software written for release 1.0, which writes whole values such as 0x3, keeps the split it needs. A read-modify-write of ``CTRL`` that writes back a 1 read from bit 8 clears ``SPLIT_SEEN``.

Outline and pins
----------------

The die is 155.142 by 96.93 um (15,038 um2), with a core of 150.822 by 92.61 um inside a 2.16 um margin. The outline was fixed at the RTL freeze and does not move with the netlist. The block has 879 signal ports, and the abstract has one pin for each.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West
     - M4
     - 500
     - ``sta0_*``, ``sta1_*``, ``std0_*``, ``std1_*``, ``ldu_*``, ``rob_*``
   * - East
     - M4
     - 242
     - ``l1s0_*``, ``l1s1_*``, ``l1_ack_count``
   * - South
     - M5
     - 137
     - ``snp_*``, ``csr_*``, ``scan_*``, ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
   * - North
     - none
     - 0
     -

``core_clk`` is the westmost pin of the south edge, at the southwest corner.

Supply
------

VDD and VSS each have 64 pins on M7, one at each end of the block's 32 vertical M7 straps of each net, 32 on the north edge and 32 on the south edge, each 0.544 by 1 um. The chip's grid feeds the block only there. On the workload (two stores per cycle), the block draws 45.5 mW at 0.7 V, about 65 mA, of which 32.0 mW are the six banks with the specification's allowance of 3 mW per 64x64 bank and 2 mW per 32x46 bank. The static drop from the strap ends is 2.20% (15.4 mV) on VDD and 2.13% (14.9 mV) on VSS, against the block's share of 2.5% on each rail. The chip's own drop to the strap ends comes on top, so the chip must budget its share of the total with that in mind.

Core and L1
-----------

Every port, register and cycle rule is in the interface document (Jibe-SQ interface). The block does not check what it expects of its neighbours, and these are listed in its section Obligations of the core and the L1. The ones that matter most when the core and the L1 are built are the following:

- The core reuses a store entry only after ``rob_sq_freed`` has returned it, and a load entry only after ``rob_lq_freed`` or a flush has. It forwards from a store entry to younger loads, or holds them, until the entry is returned, which happens only after the L1 has taken the store.
- The ROB marks each slot of a retire bundle as a store or a load in program order (``rob_ret_store[3:0]``, ``rob_ret_load[3:0]``), so that a store never waits for a younger load of its own bundle.
- The core's load queue has ``FILTER_DEPTH`` entries (104), the same value as the block's, because the block indexes its filter by the core's load index.
- The core sends nothing for a flushed entry after the flush cycle, and never flushes a senior store or a retired load.
- The L1 never takes port 1 in a cycle in which it refuses a store on port 0, acknowledges every store in the order taken, and holds at most 255 stores unacknowledged. From release 1.1 it may rely on never being offered two stores to one 8-byte word in a cycle while ``CTRL.SPLIT_WORD`` is 1, apart from a pair already offered when the field was set. A store stays on its port until taken there, so port 1 can offer a store while port 0 is idle, and the L1 must be able to take it then.
- Once the L1 has taken a store, every load that it receives in a later cycle sees that store's bytes.
- The L1 and the ROB are reset by the same ``core_rst_n`` as the block, and the L1 sends no acknowledgement after that reset for a store taken before it.

Breaking any of these corrupts stores or stalls the queue, as the specification describes in its section Errors.

Clocks and resets
-----------------

``core_clk`` runs at 850 MHz (1.176 ns) and enters at the southwest corner, where the block expects it from the core's spine. The block's own tree, with its 452 clock gates, takes the clock from that pin to every register and bank clock pin. The chip balances its tree to the block's insertion delay:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay, latest sink
     - Skew over all sinks
   * - Slow (SS, 0.63 V, 100 C)
     - 312.5 ps
     - 32.1 ps
   * - Typical (TT)
     - 234.8 ps
     - 26.7 ps
   * - Fast (FF)
     - 191.7 ps
     - 24.7 ps

The timing models carry the same latency as clock-tree arcs. ``cfg_clk`` runs at 100 MHz, is asynchronous to ``core_clk``, and enters on the south edge. It clocks only the register port's handshake, and the registers themselves are on ``core_clk``. ``cfg_clk`` may stop between register accesses or during one, and the access completes once it runs again.

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous. Each passes a two-flop synchronizer in its own domain, built from flops with an asynchronous clear, so it is asserted inside the block at once and released on the second rising edge of its clock after the pin rises. The chip can drive them from any source, and the release needs no timing at the top beyond the bound in the constraints. ``cfg_clk`` may start after ``core_clk``, and either reset may end first. Either may be asserted alone, with the outcome given in the interface document, section Resets of one domain. While ``core_rst_n`` is low, every ``ready`` and ``valid`` output of the ``core_clk`` domain is low.

Port budgets count from the mean clock arrival at the block's registers, with minimum delays of 0. Port drivers are taken as ``BUFx2_ASAP7_75t_L`` and port loads as at least 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget, in and out
   * - ``sta0_*``, ``sta1_*``, ``std0_*``, ``std1_*``
     - west
     - ``core_clk``
     - 470 ps
   * - ``ldu_*``
     - west
     - ``core_clk``
     - 530 ps (inputs only)
   * - ``rob_*``
     - west
     - ``core_clk``
     - 640 ps
   * - ``snp_*``
     - south
     - ``core_clk``
     - 530 ps (inputs only)
   * - ``l1s0_*``, ``l1s1_*``, ``l1_ack_count``
     - east
     - ``core_clk``
     - 530 ps
   * - ``csr_*``
     - south
     - ``cfg_clk``
     - 4.0 ns
   * - ``scan_*``
     - south
     - both
     - 40% of the shift period

Every ``ready`` output of the block comes from a flop, and every ``ready`` input goes only to a register or to the output queue.

Scan
----

Scan is full. There are eight ``core_clk`` chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, of 988 flops each (chains 1 and 5 have 989 in release 1.1, which added a flop to each), and one ``cfg_clk`` chain of 75 flops on ``scan_in[8]`` and ``scan_out[8]``. The chains are ordered by the clock net of their flops after the tree is built. The kit's scan flop has only an inverting output, so a chain of odd length returns its input inverted. In mode ``shift`` both clocks run at 100 MHz and ``scan_en`` is held at 1. There is no separate capture mode. The chains are stitched by placement, so their order is only in the hand-off netlist, and in the RTL ``scan_out`` is tied low. The reset synchronizers are not on any chain, and no chain ends on a synchronizer's first stage. ``scan_en`` also drives the test enable of every clock gate, and each scan output passes through an AND gate with ``scan_en``, so the scan outputs read 0 in functional mode.

Hand-off views
--------------

``make handoff`` writes every view of release 1.1 from its final database to ``build/jibe_sq_eco1/handoff/``, and ``make handoff-check`` checks them. ``make handoff VIEW_DIR=build/jibe_sq`` and ``make handoff-check VIEW_DIR=build/jibe_sq`` do the same for release 1.0's database, into ``build/jibe_sq/handoff/``. Both come from one checkout, since release 1.1's sources are a patched copy of release 1.0's.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``jibe_sq.gds``
   * - Abstract
     - ``jibe_sq.lef``
   * - Timing models, slow, fast and typical corners
     - ``jibe_sq_slow.lib``, ``jibe_sq_fast.lib``, ``jibe_sq_typical.lib``
   * - Parasitics, one file a corner
     - ``jibe_sq_slow.spef``, ``jibe_sq_fast.spef``, ``jibe_sq_typical.spef``
   * - Netlist, with scan stitched and without fillers
     - ``jibe_sq.v``
   * - Constraints, modes ``func`` and ``shift``
     - ``jibe_sq_func.sdc``, ``jibe_sq_shift.sdc``
   * - Layer set and routing tracks on M1 to M7
     - ``jibe_sq_layers.tcl``, ``jibe_sq_tracks.rpt``

The abstract carries the pins on M4 (west and east edges) and M5 (south edge), and the power grid's M7 straps, which the chip's grid feeds at their ends on the north and south edges. Every strap end has a pin of 0.544 by 1 um. The block's static drop of at most 2.5% per rail is measured from those strap ends, so the chip's own drop to them comes on top. The obstructions cover the whole block on M1 to M7 and on no other layer.

Each timing model is written with its corner alone loaded, from mode ``func`` without the port driver and without derates. The chip derates the model's arcs as it does its own cells, because the block was closed with 5% on cells and nets and 10% on the banks, and the models carry neither. The block's clock insertion comes as clock-tree arcs of ``core_clk`` and ``cfg_clk``, which count only when the chip propagates its clocks. The models leave out the path exceptions that name an end point (the bounds between the two clocks and from ``scan_en`` to ``scan_out[8]``), so those paths are tighter in a model than in the block.

The constraints of each mode stand alone. The common constraints are written into each file, and so is the reference register of each clock's port budgets (the register nearest the mean clock arrival of the routed block), so that neither file reads anything outside the folder. They keep the port driver, to time the netlist with the parasitics. The kit has one set of extraction rules, so the three parasitic files hold the same extraction under each corner's name.

``jibe_sq_layers.tcl`` derives the seven-layer technology LEF from the kit's own, as described under Layers, and ``jibe_sq_tracks.rpt`` lists the block's routing tracks on M1 to M7.

Layers
------

The block uses M1 to M7 and has no geometry on V7, M8, V8 or M9. Signals and clocks route on M2 to M7, and the grid takes up to 30% of the M7 tracks and 20% of the M6 tracks over the block. The technology LEF that the block was built with is the kit's, with V7, M8, V8, M9, V9 and Pad removed by a build-time script, so the kit's rule decks apply unchanged.

Estimates
---------

The macros (``fakeregfile_64x64`` and ``fakeregfile_32x46``) have a typical Liberty only. Their timing takes a 10% derate at every corner, and their power for IR analysis takes 3 mW per 64x64 bank and 2 mW per 32x46 bank on top of their Liberty power. Every timing, power and IR figure of the block that rests on them, including the block's own Liberty, is therefore an estimate. So are the supply current and the drop above.

What was not checked: the abstract and the netlist were read back into the layout tool and compared with the layout, and each timing model was timed in a wrapper against the flat block at its own corner, but no chip-level run has used them. The typical parasitics are the same extraction as the slow and fast ones. The DRC deck ran on a sample of the die's windows (run records in ``runs/``), and the banks are black boxes in DRC and LVS.
