# Layout settings of the compact derivative that differ from release 1.0's

# floorplan: outline
# 60% starting utilization of release 1.1's synthesized netlist and banks
# (specification, Release 1.3): 2,561 sites by 315 rows, 138.294 x 85.05 um
# of core, in a die of 142.614 x 89.37 um.
set core_sites 2561
set core_rows 315

# placement: spare cells
# Eight columns by five rows of groups, about 17 um apart both ways.
set spare_columns 8
set spare_rows 5

# placement
# After the scan flops go in, the movable cells fill 71.6% of the core left
# free by the banks, their halos and the taps, and timing-driven sizing adds
# 4.5% more. At 0.72 the placer found 0.748 the least it could reach and
# raised its target to 0.754 by itself.
set place_density 0.76

# limits held by the floorplan rules
set max_utilization 75
set starting_utilization {59.5 60.0}

# floorplan: power grid
# Release 1.1's grid read 2.70% of drop by the flow's own analysis with the
# banks' allowances, over the 2.5% limit, and the compact outline carries the
# same current on 16% less area. The grade's two changes brought that
# analysis to 2.19% at 950 MHz: stripes over the banks twice as dense, and a
# third set of M7 straps over the east sixth of the core.
set m5_bank_pitch 0.8
# On this core one sixth starts the third set just east of a 6.4 um strap
# step, so it lost its strap over the data banks. A share of 0.17 keeps it.
set m7_third_share 0.17
