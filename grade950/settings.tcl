# Layout settings of the 950 MHz grade that differ from release 1.0's

# timing repair: threshold step
# The classes that fail on release 1.1's layout at 1.052 ns, with the release
# head and the banks' read-gate enables, where R0 ends.
set slvt_classes {input_l1 output_l1s1_valid filter_search input_rob release_head clock_gate_enable}

# Release 1.0's hold repair left buffers on three of the failing paths that
# the routed layout does not need, so setup repair runs once more after it.
set setup_after_hold 1
