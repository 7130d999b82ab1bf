Power of release 1.4
====================

Release 1.4 draws 45.50 mW on the workload at 850 MHz, and release 1.5 must come to 44.1 mW on a new layout of the same function. We measured where the power goes before planning any change. Run p14 is sign-off's power alone on release 1.4's final layout (``signoff run signoff/jibe_sq_compact_eco2.toml --only power --out build/signoff_only/p14``, commit a7138e5, 480 s). It gave 45.496 mW, the figure of the release run rel14. ``checks/power_breakdown.py`` then split sign-off's per-instance table by unit, cell class, register group and clock gate, with the workload's pin activity from the same run and the final netlist (``python3 checks/power_breakdown.py build/signoff_only/p14 build/jibe_sq_compact_eco2/6_final.v``).

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - p14
   * - ``power_mw``
     - 45.496
   * - ``macro_power_mw`` (banks, with the specification's 14 mW allowance)
     - 31.957
   * - outside the banks (``power_mw - macro_power_mw``)
     - 13.538
   * - ``clock_power_mw``
     - 3.866
   * - ``sequential_power_mw``
     - 3.325
   * - ``combinational_power_mw``
     - 6.347
   * - ``leakage_power_mw`` (0.773 of it in the banks)
     - 0.884

The six banks take 17.96 mW by their Liberty and 14 mW by the allowance. Every store is written once and read once, and the banks' clocks run only in those cycles: each address bank's ``rclk`` and ``wclk`` toggle 0.93 times a cycle (open 46% of cycles), each data bank's 1.85 times (open 93%), which is two stores a cycle over the 92.7% of the window in which the workload streams. Their read and write enables are held and the gates do the work, and the address pins toggle about 1 to 2 times a cycle in all, at 0.013 pJ a transition. Nothing in the banks can be saved without changing the workload.

By cell class
-------------

Buffers that timing repair or hold repair inserted are classed by name (``hold*``, ``input*``, ``output*`` and the rest), clock buffers by the tree builder's names.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total (mW)
   * - Banks (Liberty only)
     - 6
     - 17.049
     - 0.134
     - 0.773
     - 17.957
   * - Flops
     - 7,985
     - 3.034
     - 0.267
     - 0.023
     - 3.324
   * - Logic
     - 27,889
     - 1.593
     - 1.201
     - 0.027
     - 2.821
   * - Clock buffers
     - 208
     - 0.970
     - 1.751
     - 0.001
     - 2.722
   * - Repair buffers
     - 8,484
     - 0.348
     - 1.890
     - 0.009
     - 2.246
   * - Clock gates
     - 452
     - 0.749
     - 0.360
     - 0.040
     - 1.150
   * - Hold buffers
     - 2,259
     - 0.440
     - 0.217
     - 0.003
     - 0.660
   * - Port buffers
     - 860
     - 0.156
     - 0.450
     - 0.008
     - 0.614
   * - Spare cells
     - 600
     - 0.001
     - 0.000
     - 0.001
     - 0.002

Leakage outside the banks is 0.11 mW in all, so no choice of threshold can pay for much.

By unit
-------

Buffers and inverters are counted with the unit whose cell drives the chain they sit on, and the clock tree on its own.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - mW
   * - Address banks with their gates
     - 568
     - 9.492
   * - Data banks with their gates
     - 696
     - 9.299
   * - ``sq_outq``
     - 4,731
     - 2.847
   * - Clock tree
     - 208
     - 2.722
   * - ``sq_filter``
     - 24,388
     - 2.479
   * - ``sq_intake``
     - 1,818
     - 1.932
   * - ``sq_status``
     - 7,548
     - 1.243
   * - top level (``jibe_sq``)
     - 4,502
     - 0.905
   * - ``sq_release`` without ``sq_status`` and ``sq_outq``
     - 2,209
     - 0.496
   * - ``sq_regs``
     - 1,475
     - 0.079
   * - Spare cells
     - 600
     - 0.002

Clock tree, gates and flops
---------------------------

The tree has 208 buffers, all ``BUFx12``, two inverters at the root and the trunk, and six levels below them: 2, 4, 7, 8, 129 and 56 buffers. Every one of the 452 clock gates in the final layout is an ``ICGx8DC`` in SLVT, though the RTL asks for ``ICGx4`` in 258 of them. The tree builder sized them by load (a probe of the tree stage on release 1.3's placement counted 452 ``ICGx8DC`` right after ``clock_tree_synthesis`` and none before). An ``ICGx8DC`` has a 6.17 fF clock pin, an ``ICGx4`` 2.27 fF and a scan flop 0.49 fF, so the gates' clock pins are 2.8 pF of the roughly 4.2 pF that the leaf buffers switch every cycle.

Flops: 7,985, of which 1,189 take every clock edge (``sq_status`` 512, ``sq_filter`` 452, ``sq_intake`` 98, ``sq_release`` 93, ``sq_outq`` 9, ``sq_regs`` 8, top 17). A flop costs about 1.06 uW when clocked and has no data change, so the free flops cost about 1.3 mW. The largest groups:

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - Clocked
     - mW
   * - Output queue slots (``lane_value``)
     - 708
     - 92.8%
     - 1.130
   * - Store loads done (``loads_done``)
     - 128
     - 100%
     - 0.142
   * - Senior pointer, one-hot (``senior_onehot``)
     - 128
     - 100%
     - 0.139
   * - Store address and data valid
     - 256
     - 100%
     - 0.274
   * - Release head, one-hot (``head_quarter``)
     - 128
     - 94.2%
     - 0.134
   * - Intake data and address slices
     - 220
     - 92.7%
     - 0.397
   * - Filter entry executed, completed and hit
     - 312
     - 100%
     - 0.337
   * - Store entry load position and byte mask
     - 2,048
     - 1.4%
     - 0.137
   * - Filter entry hash, age and mask
     - 3,016
     - 0.8%
     - 0.064

Clock gates by the share of cycles that they are open:

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Open
     - mW
   * - Output queue slot lanes
     - 48
     - 92.8%
     - 0.374
   * - Store entry address fields and load position
     - 256
     - 1.4%
     - 0.330
   * - Filter entries
     - 104
     - 0.8%
     - 0.132
   * - Release head quarters
     - 4
     - 94.2%
     - 0.052
   * - Intake slices
     - 14
     - 92.7%
     - 0.108
   * - Event counters
     - 8
     - 13.1%
     - 0.021
   * - Bank read and write gates
     - 12
     - 46.4% and 92.7%
     - 0.128

The output queue stands out. In the workload slots 0 and 1 hold stores in 92.7% of cycles and slots 2 to 5 never do, yet all six slots take a clock edge whenever the queue pops, and the empty ones load whatever the push would bring.

Search, compares and buffers
----------------------------

The filter's search keys change only with real traffic. The store ports are valid in 92.7% of cycles, loads execute at 0.86 a cycle, and a snoop comes in 6% of cycles, with ``snp_addr`` at 0 in between (its bits toggle about 0.06 times a cycle). The key registers ``addr0_hash`` and ``addr1_hash`` of the intake and ``l0_ex0_hash`` of the filter drive the buffer trees with the most power, 0.31, 0.29 and 0.15 mW, and the store ages 0.13 mW each, but they toggle because a new store searches in nearly every cycle.

Hold buffers by chain, classed by the pin where the chain ends and by what drives its first buffer, as in run record Hold buffers:

.. list-table::
   :header-rows: 1

   * - Chain ends on
     - Driven from
     - Buffers
     - mW
   * - A data pin
     - an input port or its buffer
     - 943
     - 0.254
   * - A data pin
     - a register or logic
     - 756
     - 0.195
   * - A bank pin
     - a register or logic
     - 331
     - 0.201
   * - A scan input
     - anything
     - 229
     - 0.009

The 600 spare cells draw 0.002 mW.

What was not split
------------------

The banks' power is one figure per bank in sign-off's table, so the split by pin above is by toggle counts, not by energy. Glitch power is left out by sign-off (its activity comes from a run without cell delays), so it is left out here too.
