RTL freeze
==========

The RTL is frozen at commit e15d3ba, whose last change set the filter depth to 88. The first routed block and both sign-off runs (full1 and full2, in First sign-off) called for no RTL change: setup and hold were met at every corner in both modes, the scan chains and the reset check passed on the netlists, and every failure lay in the flow or its settings. Later RTL changes need a reason from a report, a review or a failing test, and a record here.

The second plan review found three faults in the frozen RTL (DR-12 to DR-14, run record Second plan review). Commit 7c3cd05 changed the retire port to per-slot flags, returns a store's entry once the L1 has taken it and holds a refused port 1 store in place, and commit 278477f cut the cost of the per-slot positions. The freeze moved to 278477f, and no later commit has changed the RTL.

What the frozen RTL leaves out, by choice and not by a failing check:

- Register groups are not clock-gated. Only the bank clocks pass through clock gates (``ICGx8DC``), and the wrapper's ``ICGx4`` variant for groups of flops is not instantiated. The entries of the status array and the filter keep their enables as multiplexers in front of the flops, which costs about 5,000 cells and some clock power. We kept it so for the first pass because the tree builder balances gated branches only coarsely, and over 200 gated groups would have put the skew limit at risk.
