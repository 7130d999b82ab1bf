RTL freeze
==========

The RTL is frozen at commit e15d3ba, whose last change set the filter depth to 88. The first routed block and both sign-off runs (full1 and full2, in First sign-off) called for no RTL change: setup and hold were met at every corner in both modes, the scan chains and the reset check passed on the netlists, and every failure lay in the flow or its settings. Later RTL changes need a reason from a report, a review or a failing test, and a record here.

The second plan review found three faults in the frozen RTL (DR-12 to DR-14, run record Second plan review). Commit 7c3cd05 changed the retire port to per-slot flags, returns a store's entry once the L1 has taken it and holds a refused port 1 store in place, and commit 278477f cut the cost of the per-slot positions. The freeze moved to 278477f.

A later review of the block as handed off found the register groups free-running: the requirements ask for clock gating, and 7,467 flops were clocked every cycle while only the bank clocks passed through gates. The gating scheme was reviewed before its RTL was written (DR-16 to DR-19). Commit 079b452 put every register group of eight or more flops with a common write enable behind ``sq_clock_gate``, and commit 82fef21 took the intake's tag and key fields back to multiplexers, after a trial tree showed their gates 30 to 40 ps apart across their own flops, and set ``FILTER_DEPTH`` to 104, which came nearest the planned 48,000 placed instances once the multiplexers were gone (run records Register clock gating and Filter depth). The freeze moved to 82fef21.

What the frozen RTL leaves out, by choice and not by a failing check:

- Groups of fewer than eight flops, the release head's position and bank rows, the intake's tag and key fields and the data ports' indices keep their enables as multiplexers, for the reasons given in the specification (Register clock gating).
