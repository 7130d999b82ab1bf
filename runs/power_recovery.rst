Power recovery
==============

Release 1.5 is release 1.4's function laid out again on release 1.3's outline, pins and bank places, and it must draw at most 44.1 mW on the workload. Release 1.4 drew 45.50 mW (run record Power of release 1.4). Run rec15 (``signoff run signoff/jibe_sq_compact_lp.toml --record`` at commit d544d21, layout as run lp_bufs) gave SIGNOFF PASS with 29 checks passed and 43.34 mW, of which 11.38 mW lie outside the banks, 2.16 mW less than release 1.4. Three measures went in, one of the planned ones was taken out, and two settings of the tree were tried, of which one stayed.

.. image:: compact_lp.png
   :alt: Release 1.5's routed layout, the banks against the north and south edges of the east half

How each measure was judged
---------------------------

Every measure was judged at the tree stage with the flow's own power estimate (``make power-estimate``), which simulates the stage's netlist on the workload and reports power at TT with the banks' allowance. The estimate was checked against sign-off on three routed layouts, and it comes out 0.32 to 0.35 mW high every time, because the router's extraction gives about 17% more wire capacitance than sign-off's:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow's estimate, tree stage (mW)
     - Flow's estimate, routed (mW)
     - Sign-off (mW)
   * - Release 1.3 (and 1.4, routed)
     - 45.23
     - 45.84
     - 45.50 (p14)
   * - lp1, first layout
     - 42.81
     - 43.28
     - 42.96
   * - lp_bufs, the release layout
     - 43.15
     - 43.69
     - 43.34 (rec15)

Each measure's saving was then taken by leaving it out of the layout that had all the others, from synthesis to the tree stage, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Measure
     - Plan's estimate (mW)
     - Review's estimate (mW)
     - Measured at the tree stage (mW)
     - Runs
   * - M1, output queue slots clocked only when they will hold a store
     - 1.0
     - 0.89
     - 0.77
     - lp_nooutq 44.12 against lp3 43.35
   * - M2, register gates held at ``ICGx4`` through the tree stage
     - 0.6
     - 1.2
     - 1.15
     - lp_nogates 44.50 against lp3 43.35
   * - Tree leaf buffers sized by load (BUFx4, BUFx6f, BUFx8 beside BUFx12)
     - not planned
     - not reviewed
     - 0.20 (0.26 routed)
     - lp3 43.35 against lp_bufs 43.15; routed 43.95 against 43.69
   * - Tree given a 60 ps slew limit at the registers
     - not planned
     - not reviewed
     - 0.00, taken out
     - lp_slew 43.35, the same tree as lp3
   * - M3, pointer one-hots in gated groups
     - 0.25
     - 0.28
     - not isolated, taken out
     - proof runs eq1 to eq8

The three savings add up to 2.12 mW at the tree stage, against the 2.16 mW that sign-off measured between release 1.4 and rec15.

M1 cut the output queue's clock edges to the slots that hold a store. Its gates are now open 30.9% of cycles instead of 92.8%, and the 708 slot flops draw 0.48 mW instead of 1.13 mW. M2 took 258 register gates of 452 from ``ICGx8DC`` in SLVT back to ``ICGx4`` in LVT and 62 more from the RTL's ``ICGx8DC`` to ``ICGx4``. 11 of those 320 were over the 48 ps slew aim at SS once the tree stood and took ``ICGx8DC`` again (tree stage log). The leaf buffer setting let the tree builder put 150 of its 203 buffers in cells smaller than ``BUFx12``, every one of the 89 at the lowest level among them.

M3's flops keep their values in every cycle (the review checked it over every state of the flops that feed a group), but its clock gates don't, and the checker pairs registers and clock gates one to one by name and cell. Eight runs of the checker on release 1.4's RTL against the synthesis of the changed RTL, with registers paired, all ended without an answer (exit 2):

.. list-table::
   :header-rows: 1

   * - Run
     - Change under proof and job
     - Checker's reason
   * - eq1
     - M3 in groups of 16 and M2's drives in the RTL
     - the new groups' registers have no partner by name
   * - eq2
     - as eq1, the candidate's group registers given release 1.4's names
     - 20 clock gates have no partner (4 head quarters of release 1.4, 8 head and 8 senior groups)
   * - eq3, eq4, eq5
     - as eq2 with ``mode: strict``, with ``controls: plain``, with ``cloned_gates: allow``
     - the same 20 gates
   * - eq6
     - the head's quarters kept, with a narrower enable, and M2's drives in the RTL
     - 880 registers without partner, starting at the gates whose cell changed
   * - eq7
     - the head's narrower enable alone
     - the four head gates, whose enable differs
   * - eq8
     - as eq7 with ``clock_gates: as_enables``
     - 880 registers without partner

So M2's smaller gates went into the tree stage instead of the RTL, where every register gate keeps its name and cell, and M3 was taken out. The lp2 layout (M3 in, pins copied) came to 43.21 mW by the flow's routed estimate against lp3's 43.95 mW, but its tree also differed (115 buffers against 191), so M3's own share was not isolated.

Release 1.4 beside release 1.5
------------------------------

Both from sign-off's per-instance table on the workload (run p14 for release 1.4, rec15 for release 1.5), split by ``checks/power_breakdown.py``.

.. list-table::
   :header-rows: 1

   * - Row (mW)
     - Release 1.4 (p14)
     - Release 1.5 (rec15)
     - Change
   * - ``power_mw``
     - 45.496
     - 43.339
     - -2.157
   * - outside the banks
     - 13.538
     - 11.376
     - -2.162
   * - ``clock_power_mw``
     - 3.866
     - 2.395
     - -1.471
   * - ``sequential_power_mw``
     - 3.325
     - 2.656
     - -0.669
   * - ``combinational_power_mw``
     - 6.347
     - 6.325
     - -0.022
   * - ``leakage_power_mw``
     - 0.884
     - 0.859
     - -0.025
   * - ``macro_power_mw``
     - 31.957
     - 31.963
     - +0.006
   * - Flops (7,985 and 7,986)
     - 3.324
     - 2.656
     - -0.668
   * - Clock buffers (208 and 215)
     - 2.722
     - 1.881
     - -0.841
   * - Clock gates (452)
     - 1.150
     - 0.541
     - -0.609
   * - Logic
     - 2.821
     - 2.859
     - +0.038
   * - Repair buffers (8,484 and 8,916)
     - 2.246
     - 2.293
     - +0.047
   * - Hold buffers (2,259 and 1,865)
     - 0.660
     - 0.489
     - -0.171
   * - Port buffers
     - 0.614
     - 0.656
     - +0.042
   * - ``sq_outq`` with its buffers
     - 2.847
     - 1.879
     - -0.968
   * - ``sq_status``
     - 1.243
     - 1.026
     - -0.217
   * - ``sq_filter``
     - 2.479
     - 2.429
     - -0.050
   * - ``sq_intake``
     - 1.932
     - 1.948
     - +0.016
   * - Banks with their gates
     - 18.791
     - 18.727
     - -0.064

Hold buffers, classed as in run record Hold buffers:

.. list-table::
   :header-rows: 1

   * - Chain ends on, driven from
     - Release 1.4
     - Release 1.5
   * - a data pin, from an input port
     - 943
     - 891
   * - a data pin, from a register or logic
     - 756
     - 553
   * - a bank pin
     - 331
     - 191
   * - a scan input
     - 229
     - 230
   * - All
     - 2,259
     - 1,865

Timing, skew and insertion beside release 1.3
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (rec13)
     - Release 1.5 (rec15)
   * - Setup slack by sign-off, SS / TT / FF
     - +87.5 / +136.4 / +151.0 ps
     - +105.2 / +135.6 / +150.5 ps
   * - Hold slack by sign-off, SS / TT / FF, both modes
     - +23.6 / +14.4 / +8.8 ps
     - +18.7 / +11.3 / +7.7 ps
   * - ``core_clk`` insertion, slow / typical / fast (project check)
     - 282.0 / 207.3 / 165.1 ps
     - 292.1 / 213.5 / 168.6 ps
   * - ``core_clk`` skew, slow / typical / fast (project check)
     - 29.8 / 22.6 / 19.9 ps
     - 29.8 / 21.1 / 16.7 ps
   * - Largest clock pin slew at TT (sign-off)
     - not read
     - 47.2 ps
   * - Static drop, sign-off / flow's analysis
     - 1.61% / 2.05%
     - 1.53% / 1.94%
   * - SLVT share
     - 2.5% (1,199 of 48,737)
     - 3.7% (1,816 of 48,813)

The project checks on rec15's layout all passed: clock tree, SLVT, grid tracks (28.7% of M7, 16.3% of M6), GDS layers, scan shift through the nine chains (988 and 989 flops, the ``SPLIT_SEEN`` flop on a ``core_clk`` chain), reset, equivalence of the final netlist, floorplan rules with the six banks at release 1.3's places, the spare cell check (520 spares in 40 groups, none used) and the hand-off build and checks. The release run rel15, from a clean checkout of commit 559be32 with release 1.5's sources, rebuilt the layout to the same final DEF, gave SIGNOFF PASS with the same figures (30 checks passed), and passed the same project checks (``runs/signoff_rel15.txt``, ``runs/project_checks_rel15.txt``).

Function
--------

The locked testbench with release 1.1's and release 1.4's bench patches passes its twelve runs on release 1.5's RTL (2.000 stores per cycle, 5 cycles from retire to release, 2.000 stores per cycle in the word-pair stream), with the filter mask sweep and the new directed bench ``tests/cases/split_seen_tb.sv``. Mutants on this configuration: 100% caught (rec15, and run lp_mut before it), no survivor.

The stale-slot assertion in ``sq_outq`` was seen to fail on a bad input: a copy of the RTL in which slot 1 takes no clock without a pop (run stale_demo, the simulator with ``+test=random +seed=1``) stops at cycle 98 with ``sq_outq: a valid slot holds a stale store (stale 111110, valid 000011)``, while the same test passes on release 1.5's RTL.

The directed bench was written from the specification against release 1.4's RTL. It passes there and on release 1.5's RTL, and it fails on each of four bad copies of ``sq_regs`` (the clear winning over a hold, a counter write clearing the bit, the bit set a cycle late, a core reset keeping the bit). It can't see a read's own cycle at the ports, takes the cycle of an access held through a core reset as unknown, fixes one phase between the two clocks, and does not test a ``cfg_clk`` reset during an access.

What failed and what is open
----------------------------

- Run lp1 placed its pins by the pin placer instead of copying release 1.3's, and sign-off's frozen check failed on 485 pins. Its coverage check failed to compile an early version of the directed bench, which used ``fork`` inside long tasks. Both were mended before lp3.
- Run ci15a passed, but the derivative's floorplan was built twice at once by two steps, because both layouts of CI read it. CI now builds it once before both.
- M4 and M5 were not tried, since the release met its limit without them.
- The SLVT share rose from 2.5% to 3.7% (1,199 to 1,816 cells). It was read from the DEFs of each stage and the tree stage logs of run rel15: placement leaves 2,833 SLVT cells in release 1.3 and 1,812 in release 1.5. In release 1.3 the setup repair of the tree stage resizes 7,743 cells for slack and area, 2,276 of them to another threshold, and leaves 1,198. In release 1.5 the same repair finds no failing path (+78.7 ps at the start), ends worse than it began when timed in full, and is taken back, so the SLVT cells of placement stay: 542 input and 298 output port buffers, 371 repair buffers and 507 cells of the units, 237 of them ``OR2x2``, 213 of those in ``sq_regs``. What these cells cost in leakage was not measured, and no setting was tried to make the tree stage's repair run.
- The worst hold at FF is +7.7 ps (sign-off), from ``sta1_addr[28]`` into ``u_intake.addr1_slice[1].part[12]``, whose ``ICGx4`` gate puts its clock at 155.6 ps. Release 1.3's worst, +8.8 ps, is a scan link between two output queue slots. The flow repairs hold to a 10 ps margin with the router's extraction in both, so neither figure is a property of the measures.
