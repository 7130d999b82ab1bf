Release 1.0
===========

Release 1.0 is commit 735b9ee: the block as signed off in run full6, with the tests that a first release run called for. The release was built and signed off from a clean checkout with ``make signoff SIGNOFF_FLAGS=--release``, under which nothing may stay open, twice (rel1 on commit 1ab15b7, rel2 on the release commit), and after each the DRC windows and the mutants were drawn a second time with ``--seed 2``.

First release run
-----------------

Run rel1, a clean checkout of commit 1ab15b7, rebuilt the block to GDS in about 37 minutes, with a final DEF identical to that of runs f104 and full6, and gave SIGNOFF PASS. Every project check passed on the same layout, the hand-off checks included.

::

   PASS  drc          3 of 3 items passed, 1352 s
           note: the deck ran on 36 of the die's 160 windows; --seed draws others
           note: 27075 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1479 s
           note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jibe_sq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   project-checks: all passed

Its mutants were 30 of 30 and 20 of 20 caught, with one set aside by the command's rule (a clock gate's test enable stuck at 0, which shows only in scan mode).

Second draw
-----------

``signoff run signoff/jibe_sq.toml --only drc,mutants --seed 2`` ran on the same commit and layout, in 21 minutes:

::

   PASS  drc          3 of 3 items passed, 1121 s
           note: the deck ran on 36 of the die's 160 windows; --seed draws others
           note: 28099 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1248 s
           note: survivor 9 (all): rtl/sq_addr_bank.v:30: u_addr_bank3.u_write_gate.enable stuck at 1 at pin wen_in of u_addr_bank3.u_ram
           note: survivor 17 (all): rtl/sq_status.v:146: 'lq_head_pos[6:0] < pos_index' stuck at 0 in '(pos_wrap == lq_head_pos[7]) ? (lq_head_pos[6:0] >= pos_index) : (lq_head_pos[6:0] < pos_index)', in the logic of u_release.u_status.reached
           note: survivor 18 (all): rtl/sq_filter.v:286: '~freed[e]' stuck at 1, in the logic of u_filter.entry[88].executed

The die is cut into 16 columns of 9.70 um and 10 rows of 9.69 um, counted from the southwest corner. We located each window by the extent of its cell layers. The first draw (full6 and rel1) covered columns and rows c0r0, c0r2, c0r3, c1r1, c1r3, c1r4, c1r6, c1r7, c2r2, c2r6, c2r8, c3r0, c3r4, c3r8, c4r3, c4r5 to c4r9, c5r3, c5r7, c5r9, c6r0, c7r3, c7r5, c7r9, c8r0, c9r4, c10r6, c14r1, c14r3, c14r5, c14r6, c15r1 and c15r4. The second covered c0r1, c1r0, c1r1, c1r4, c1r7, c1r9, c2r2, c2r4, c2r5, c2r8, c3r6, c3r9, c4r4, c4r8, c5r1, c5r3, c5r4, c5r6, c5r7, c6r2, c6r4, c6r5, c6r7, c6r8, c7r1, c8r9, c9r0, c10r6, c12r3 to c12r6, c14r1, c14r5, c14r6 and c15r5. Together they cover 60 of the 160 windows, 12 of them twice. Neither draw found a marker outside the rules that the command does not judge. Columns 11 to 13 hold the banks, whose outlines have no layout, and only the second draw took windows in the release band between them.

The second draw's mutants were 27 of 30 caught in the whole design (the bar is 26) and 20 of 20 in control logic, and one more was proved to change no output. Three survived:

- Survivor 9 ties an address bank's write enable pin high. The bank's write clock passes through a gate with the same enable, so in functional mode the bank is clocked only when it should write, and the pin changes nothing. It would write garbage during a scan shift, when the gate passes every clock, but the flops that drive the bank's address and data are being shifted then too, and no behaviour of the bank during a shift is specified. We found no functional test that can see it, so it stands as a survivor with this reason.
- Survivor 17 removes the half of the position compare that applies when the filter head and a store's recorded position have different wrap bits. It shows only when the head passes the recorded position and the wrap boundary in one cycle, so that it never stands at or past the position with the same wrap bit. No test made that happen.
- Survivor 18 keeps filter entry 88 marked executed after its load has left the filter, so the entry still answers searches until its index is reused. No test searched for the lines of freed loads before their indices came round again.

Survivors 17 and 18 got directed tests, described below with the runs that show them caught.

Tests for the survivors
-----------------------

Commit 78848fc added two directed cases to ``test=loads``. The first holds the filter head's load incomplete with the head at index 100, 101 or 102, puts stores whose recorded positions lie just ahead of the head in every store entry, then completes the held load so that the head jumps by two to four across the wrap in one step, and checks that every store is granted. The head can skip a position across the wrap only from those three indices, because it frees at most four loads a cycle. The second runs a full lap of 104 loads through the filter and, before any index is reused, sends a store and a snoop to each freed load's line and bytes, which must report nothing.

On copies of the RTL with each change made by hand, ``test=loads`` failed: ``wrap jump case, head 101 by 4: store op 9859 (entry 58, index 103) not granted`` for survivor 17, and ``freed entry sweep: store hit freed load entry 88`` for survivor 18. With the tests in, the default draw caught 30 of 30 and 20 of 20, and the second draw 29 of 30 (one proved equivalent) and 20 of 20, with survivor 9 alone left. The twelve runs take 9.2 s together.

Release run
-----------

Run rel2, a clean checkout of the release commit 735b9ee, rebuilt the block in about 33 minutes, again with a final DEF identical to that of full6, and gave SIGNOFF PASS with every figure as recorded in full6. Every project check passed on the same layout, the hand-off checks included, and ``make handoff`` built every view of the integration notes into ``build/jibe_sq/handoff``.

::

   PASS  bench        16 of 16 items passed, 1054 s
   PASS  gatesim      24 of 24 items passed, 1127 s
   PASS  drc          3 of 3 items passed, 1152 s
           note: the deck ran on 36 of the die's 160 windows; --seed draws others
           note: 27075 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1223 s
           note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=41407 die_area_um2=15038 cell_area_um2=7460 power_mw=45.581 setup_slack_ns=0.086892 hold_slack_ns=0.006396 store_rate_gsps=1.7007
   SIGNOFF PASS jibe_sq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   project-checks: all passed

Its mutants were 30 of 30 and 20 of 20 caught, with the same one set aside as in rel1. The DRC draw took the same 36 windows as full6 and rel1.

The second draw on the release commit, ``signoff run signoff/jibe_sq.toml --only drc,mutants --seed 2`` with its own output folder, on the same layout:

::

   PASS  drc          3 of 3 items passed, 893 s
           note: the deck ran on 36 of the die's 160 windows; --seed draws others
           note: 28099 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 968 s
           note: survivor 9 (all): rtl/sq_addr_bank.v:30: u_addr_bank3.u_write_gate.enable stuck at 1 at pin wen_in of u_addr_bank3.u_ram

It took the same 36 windows as the first second draw, and its mutants were 29 of 30 and 20 of 20 caught, with one proved equivalent and survivor 9 left, for the reason given above.

Misses
------

No check failed in either release run or either second draw, so there is no miss to list. What stays open is in the README: the banks' typical-only Liberty behind every figure that touches them, survivor 9, the DRC windows that neither draw took (100 of 160), and the hand-off models, which were checked against the flat block but not in a chip-level run.
