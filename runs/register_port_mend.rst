Register port mend
==================

A register could hold a value that nobody wrote after power-up, in every release, when the ``core_clk`` domain left reset before ``cfg_clk`` had run. We mended the register port in the shared RTL, added a directed bench that fails before the mend, and laid out all seven releases again from the mended sources (runs l17 and rec17, commit cc65546). Releases 1.1 and 1.4, which had been ECOs on release 1.0's and release 1.3's routed databases, are now layouts of their own patched RTL, because the ECO stages name cells and nets of the old netlists. Release 1.6's configuration runs the locked testbench with the model's bank-rule patch, which the locked files now hold, so its function checks are no longer open.

Cause
-----

The ``cfg_clk`` side's request flop ``cfg_req_q`` takes its reset synchronously and keeps its power-up value until the first ``cfg_clk`` edge, and the request fields ``cfg_write_q``, ``cfg_addr_q`` and ``cfg_wdata_q`` have no reset. The ``core_clk`` side synchronizes the request and makes the access as soon as its own synchronized reset is high. Nothing on that side saw the ``cfg_clk`` domain's reset, so a power-up 1 in the request flop was taken as a request, and the write landed after the core reset had restored ``CTRL`` and cleared the counters. Values seen in simulation of random power-ups were ``CTRL`` = ``0x22`` (``REL_EN0`` clear, so no store is granted, and bit 5 set) and counters holding arbitrary values. No later reset repairs it, because both resets have ended. The crossing entries of every configuration rested on the opposite: the qualified request fields on a request that is low while its domain is in reset.

Fix
---

The request enters its synchronizer through an AND with the ``cfg_clk`` domain's synchronized reset (``u_cfg_reset.stage2``), which is asserted at once from the pin. That reset rises only at the second ``cfg_clk`` edge after the pin's release, and the request flop has been cleared at the first, so the gate changes with one input at a time and never glitches. A ``cfg_clk`` reset during an access now drops the request at once instead of at the next edge, which the ``core_clk`` side already treats as an abandoned access. Sign-off's crossings check then reported the new path from ``u_cfg_reset.stage2`` to the request synchronizer's first stage as unlisted, so every configuration lists the synchronizer as gated by that reset and the reset as a crossing of its own (scheme reset), and the check passed on release 1.0's new layout.

Bench
-----

``tests/cases/regs_powerup_tb.sv`` powers the block up with ``csr_req`` low and every other input idle, lets the ``core_clk`` domain leave reset before ``cfg_clk``'s first edge, and reads ``CTRL``, ``EVENT0`` to ``EVENT7`` and ``CTRL`` again once ``cfg_clk`` runs and its reset has ended. Case A has ``cfg_clk``'s first edge 9 ns after power-up and the core reset released after one ``core_clk`` edge. Case B starts ``cfg_clk`` 500 core cycles after the core reset's release and releases ``cfg_rst_n`` three ``cfg_clk`` cycles later.

.. list-table::
   :header-rows: 1

   * - Run
     - Register port before the mend (commit 3b3b0e6)
     - Mended
   * - RTL, four-state start
     - passes: an unknown access takes the RTL's else branch, so nothing is written
     - passes
   * - RTL, request flop and fields at ones
     - passes: all ones is a write to register 63, which is not mapped
     - passes
   * - RTL, two-state random starts, seeds 1 to 3
     - passes (4 of 60 seeds failed in case A, seeds 21, 23, 41 and 48)
     - passes (none of 60 seeds failed in either case)
   * - RTL, request flop and fields at a write of ``CTRL`` or of each counter (9 starts)
     - fails every one: ``CTRL reads 00000010, expected 00000003``, ``EVENTk reads ffffffff, expected 00000000``
     - passes
   * - Synthesized netlist, four-state start
     - fails: ``CTRL reads 000000XX``, every counter ``reads xxxxxxxx, unknown bits``
     - passes, and on all seven final netlists

``make powerup-check-premend`` keeps the failing runs as a check: it passes only if the bench fails on the register port before the mend, as RTL and as a netlist. ``make powerup-check-rtl`` runs all 14 starts of both cases on every release's RTL (196 runs, about 1.5 minutes at four threads). The bench runs with zero delays, so it sees no metastability or glitch, and the netlist runs start from unknowns only, since the deposits name RTL registers.

Layouts
-------

Every layout was made again from the mended sources (run l17). Releases 1.1 and 1.4 had been ECOs on release 1.0's and release 1.3's routed databases, and their ECO stages name cells and nets of those netlists (``u_regs._1682_``, ``u_release._2487_``, ``net3102`` and others), which a new synthesis renames. They are now laid out from their patched RTL on the base release's outline and pins with the base release's settings (``eco/settings.tcl``, ``eco2/settings.tcl``), and their configurations hold ports, pins, pin order and outline to the base. The ECO scripts stay in the tree, outside the build and CI, and last ran at commit 9e4f981. Every stage of the seven layouts ran clean, global routing ended without overflow and the router left no violation.

Sign-off's crossings check found the new path from ``u_cfg_reset.stage2`` into the request synchronizer unlisted on release 1.0's layout (run cross10), and passed once the entries said how the reset gates the request. Run rec17 then gave SIGNOFF PASS for releases 1.0, 1.1, 1.2, 1.3 and 1.5. Two configurations failed:

- Release 1.6 failed only its bench, coverage, gate-level runs and mutants, with "nothing fails under the pending row ... remove the row". With the model's bank-rule patch all twelve runs passed on the RTL and on both netlists, the runs covered 415 of 415 lines and every branch, and the bench caught 30 of 30 mutants and 20 of 20 in control logic, so the four rows left ``signoff/pending``.
- Release 1.4 failed ``clocks``: "slew/func/TT: 88.673 ps (at most 60), u_filter.entry[49].mask[1]$_DFF_P_/CLK; 51 of 7986 pins over". The gate of filter entry 49 stood at (32.3, 15.1) um and its 29 flops at y = 62 to 87 um, the fault of the grade's first layout. ``eco2/settings.tcl`` now moves every register gate to the mean place of its registers (run l17c), and sign-off's slack and electrical checks pass on the new layout.

The project's floorplan rules, run on release 1.0's final DEF by hand, also failed: "chain 8 ends on synchronizer stage u_regs.cfg_rdata_q[24]". The tree stage stitches the chains again by clock net, and the ``cfg_clk`` chain then ended on a read-data capture register. Releases 1.0 to 1.2 had kept the setting that moves such a register off the chain's end switched off so that their layouts stayed as released. Every layout is new, so the setting is now on for all (run l17b). Release 1.0's layout changed and passes the rule, and the other six final DEFs came out byte-identical. The project checks of releases 1.0 to 1.2 now run the floorplan rules on the final DEF as well.

Before and after, sign-off figures of run rel16 (the released layouts with the fault) against run rec17:

.. list-table::
   :header-rows: 1

   * - Release
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Power (mW)
     - Drop, sign-off
     - Insertion, slow (ps)
     - Placed cells
   * - 1.0
     - +86.9, +90.8
     - +6.4, +7.9
     - 45.6, 45.47
     - 2.19%, 2.20%
     - 318.0, 312.5
     - 48,027, 48,575
   * - 1.1
     - +84.4, +94.5
     - +6.4, +8.5
     - 45.7, 45.56
     - 2.21%, 2.10%
     - 317.9, 307.1
     - 48,349, 48,103
   * - 1.2 (1.052 ns)
     - +49.8, +48.8
     - +9.4, +9.3
     - 49.1, 49.18
     - 1.78%, 1.87%
     - 302.4, 314.4
     - 47,860, 47,934
   * - 1.3
     - +87.5, +102.8
     - +8.8, +8.5
     - 45.49, 45.40
     - 1.61%, 1.66%
     - 282.0, 317.4
     - 48,737, 48,992
   * - 1.4
     - +87.4, +67.1
     - +8.8, +2.8
     - 45.50, 45.63
     - 1.61%, 1.65%
     - 282.0, 323.1
     - 48,737, 48,979
   * - 1.5
     - +105.2, +103.9
     - +7.7, +6.7
     - 43.34, 43.26
     - 1.53%, 1.53%
     - 292.1, 302.4
     - 48,813, 48,901
   * - 1.6
     - +110.0, +100.3
     - +8.8, +8.8
     - 40.19, 40.04
     - 1.73%, 1.73%
     - 279.0, 291.2
     - 44,419, 44,333

Release 1.4's are of its layout of run l17c, by sign-off in run rec18 and by its project checks. The mend adds one gate, so the differences are those of new placements and trees, not of the change. Release 1.3's insertion delay rose from 282.0 to 317.4 ps and release 1.4's comes out near it, within the 350 ps limit but with less margin than the released layouts had. We did not look for the cause.

Release runs
------------

Run rel17, a release run of all seven in a clean checkout of commit ef0c5db, gave SIGNOFF PASS for every release but 1.4, which failed ``record`` alone:

.. code-block:: text

   SIGNOFF FAIL jibe_sq_compact-eco2 (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

Its figures had been recorded in rec17 from its first new layout, whose wire length was 354,560 um. The register gates' move gave 372,320 um, 5% above and outside the record's 2% band. Run rec18 recorded release 1.4 again from its present layout (setup +67.1 ps at SS, hold +2.8 ps at FF, 45.63 mW). Run rel18, in a clean checkout of commit 1c94deb beside the locked files, then gave SIGNOFF PASS for all seven configurations with the lock check passed, and every project check passed on the seven layouts (``runs/signoff_rel18.txt``, ``runs/project_checks_rel18.txt``).

.. image:: compact_eco2.png
   :alt: Release 1.4's routed layout of run l17c, signed off in run rel18
