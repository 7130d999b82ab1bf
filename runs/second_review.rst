Second plan review
==================

A second review of the plan, from the requirements and the plan alone, worked six cases through it. We added a directed test, an assertion or a layout check for each and ran it on the design as it stood at commit e325a6c, the signed-off block of run full4. Four of the cases held for that design and were fixed. Two were already handled, and their tests now match the cases exactly. The design review table gives each finding as DR-9, DR-10 and DR-12 to DR-15.

.. list-table::
   :header-rows: 1

   * - Case
     - Finding
     - On the design of e325a6c
     - Outcome
   * - Recorded load position wraps while a store waits
     - DR-9
     - ``test=loads`` holds a store at the L1 while 100 and then 170 younger loads leave the filter, after which the core waits. It passes, because the sticky loads-done bit was already there.
     - already handled
   * - Younger load of the same bundle counted as older
     - DR-12
     - ``test=bundle_order``: "bundle SL deadlocked, no progress for 400 cycles: store op 1 retired and not granted, load op 2 retired, waiting for an older store to reach the L1"
     - fixed
   * - Store entry returned before the L1 has the store
     - DR-13
     - Every run fails the new return assertion ("store entry 0 (op 1) returned in cycle 53, before the L1 took its store"), and ``test=freed_late`` then reads a stale value ("read 0000d13394f60000, expected 00000fd832c80000")
     - fixed
   * - Load retiring before the search reports
     - DR-10
     - ``test=search_retire`` (address on either port, and beside a bank conflict on either port, retire in ``t+4``) passes, with the return assertion switched off in a scratch copy
     - already handled
   * - Refused port 1 request moved to port 0
     - DR-14
     - ``test=port_hold`` and ``test=backpressure``: "l1s1 payload changed before the L1 took the store", "l1s0 offers a store while the store refused on port 1 waits there"
     - fixed
   * - Banks turned R90
     - DR-15
     - The banks stood upright, but nothing stopped a turned bank. A copy of the floorplan script with two banks turned R90 ran to the end.
     - fixed

The old RTL was driven through a wrapper that reduced the new per-slot retire flags to the old counts. The wrapper stayed in a scratch folder, so it is not part of the project.

Fixes
-----

The retire bundle now marks each slot as a store or a load (``rob_ret_store[3:0]``, ``rob_ret_load[3:0]``), and each store records the load position just before its own slot (commit 7c3cd05). The first version chose each entry's position from the four ranks of the bundle inside every status entry, which took synthesis from 44,731 to 47,278 cells. The stores of one bundle take consecutive entries, so commit 278477f rotates the four positions once by the senior pointer's low bits and each entry reads its own lane, which brought synthesis back to 44,750 cells.

``rob_sq_freed`` now counts the stores that the L1 took, and fence grants, one cycle later. The output queue keeps a hole in slot 0 when the L1 takes port 0 and refuses port 1, so the refused store stays on port 1 behind an idle port 0. The floorplan script stops on any macro outside R0, R180, MX and MY, and the R90 bank style is gone from the settings (commit edcb1f2). The message model and the pipeline model were revised with the rules, and each earlier rule fails in them (Jibe-SQ protocol models, section Seeded faults).

Layout after the change
-----------------------

The first layout of the new netlist failed the sign-off check ``electrical`` on nine inputs::

    FAIL  electrical   12 of 13 items passed, 447 s
            fail port_buffers: 9 ports meet logic with no buffer or pad between: sta0_attr[1], sta0_idx[2], sta0_idx[3], sta0_idx[5], sta1_addr[5] and 4 more

Timing repair after the clock tree had rebuilt the logic behind these input buffers into the buffers themselves, so each port drove an ``AO22`` directly. The placement script now keeps the 559 input buffers as ``repair_design`` sized them (commit b2a1958), and the check passes. The project's scan check then stopped on chain 1, because repair had put ``CKINVDCx20`` cells on 34 data nets and the chain tracer followed only cells named ``INV`` or ``BUF``. It now follows ``CKINV`` cells as inverters (commit 73ed390), and all 7,467 scan flops lie on the nine chains.

Before and after
----------------

Run full5 is ``make signoff SIGNOFF_FLAGS=--record`` at commit d14fc50, on the layout built from commit b2a1958 (later commits before it changed only checks, documents and the testbench). It gave SIGNOFF PASS with 28 checks passed (``record`` is not applicable while recording), and every project check passed. Run full4 is the signed-off block before the review.

.. list-table::
   :header-rows: 1

   * - Figure
     - full4 (e325a6c)
     - full5 (d14fc50)
   * - Synthesized cells (sign-off count)
     - 44,725
     - 44,744
   * - Placed cells, taps, fillers and banks left out
     - 51,652 (2,288 hold buffers)
     - 50,871 (1,937 hold buffers)
   * - Cell area
     - 7,282 um2
     - 7,230 um2
   * - Setup slack, mode ``func``, SS / TT / FF
     - +109.3 / +137.4 / +151.4 ps
     - +80.0 / +227.5 / +287.2 ps
   * - Hold slack, both modes, SS / TT / FF
     - +27.9 / +16.0 / +8.0 ps
     - +21.1 / +12.5 / +8.8 ps
   * - ``core_clk`` insertion, slow / fast
     - 283.5 / 168.3 ps
     - 274.2 / 163.1 ps
   * - ``core_clk`` skew, slow / fast
     - 31.8 / 26.8 ps
     - 18.9 / 16.7 ps
   * - Static IR drop, worst rail
     - 2.14% (15.0 mV)
     - 2.04% (14.3 mV)
   * - Power on the workload (TT)
     - 50.0 mW
     - 50.1 mW
   * - SLVT share
     - 0.8%
     - 1.5% (764 of 50,871 cells)
   * - Grid share of M7 / M6
     - 26.4% / 16.6%
     - 26.4% / 16.6%
   * - Stores per cycle, retire to first request
     - 2.000, 5 cycles
     - 2.000, 5 cycles
   * - Surviving mutants
     - 1 of 30 (default draw)
     - 1 (a bank clock gate's scan enable stuck at 1)

A clean checkout of commit 1dc2af6 repeated every figure with ``make signoff`` (run clean5, ``record`` passed, SIGNOFF PASS). CI (``bash .ci/run``) passed from a fresh clone with an empty ``HOME`` in 6 minutes 22 seconds.

The worst setup path at SS now runs from the release gate's event flop to the top bit of an event counter (+80.0 ps). At TT and FF it is the new bundle count at the retire port, ``rob_ret_valid`` to ``ret_rank_loads_q[5]``. In a mutant run of the testbench before its last revision, a mutant that never sets one entry's loads-done bit survived, because the DR-9 case held only a few entries across the wrap. The case in ``test=loads`` was reworked so that every store entry waits behind a full output queue in both of its rounds, and that mutant is now caught.

.. image:: routed.png
   :alt: The routed block of run full5, banks upright in the east half

The routed block of run full5 is shown above, drawn by ``flow/picture.tcl`` from its final DEF. The floorplan is unchanged from full4.

Not checked
-----------

The core's replay, forwarding and L1 load ordering that the new interface rules rely on lie outside the block, and are modelled only by the testbench and the message model. The message model's bundles hold at most two ops. In ``test=search_retire`` the core flushes the load on the report in ``t+3``, so only the store retires in ``t+4``, as the core's obligations require.
