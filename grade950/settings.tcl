# Layout settings of the 950 MHz grade that differ from release 1.0's

# timing repair: threshold step
# The classes that fail on release 1.1's layout at 1.052 ns, apart from the
# release head, which misses by 5 ps and is left to repair.
set slvt_classes {input_l1 output_l1s1_valid filter_search input_rob}
