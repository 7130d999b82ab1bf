# Jibe-SQ constraints common to both modes, in ps and fF

# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file banks have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Register port crossings
# The request and the acknowledge pass two-flop synchronizers, and the fields beside them are held
# until the synchronized handshake samples them. We bound every path between the two clocks to one
# period of the faster clock, so a held field settles well before it is sampled.
set crossing_bound [expr {min($core_period, $cfg_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The same bound for the acknowledge and the read data on their way back to cfg_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Hold has no meaning between asynchronous clocks, and the bounds above stay in force for setup.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks (core_clk to cfg_clk).
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Scan output of the cfg_clk chain
# Every scan output is gated with scan_en, a core_clk port, so scan_en reaches the cfg_clk chain's
# output across the clocks. scan_en is static within each mode, so we bound that one path by the
# cfg_clk period.
set_max_delay $cfg_period -from [get_ports scan_en] -to [get_ports {scan_out[8]}]

# Asynchronous resets
# core_rst_n is asserted asynchronously and reaches only the clear pins of its reset synchronizer.
# We bound it to one core_clk period from the port, its input delay included.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# cfg_rst_n likewise, to one cfg_clk period.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# The synchronizers release the resets, so the raw resets have no hold or removal check.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# Input and output delays for the ports that match the patterns, minimum 0
proc port_budget {timing max patterns} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$timing -min 0 $inputs
        set_input_delay {*}$timing -max $max $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$timing -min 0 $outputs
        set_output_delay {*}$timing -max $max $outputs
    }
}

# Scan and reset ports by clock: chains 0 to 7 run on core_clk, chain 8 on cfg_clk.
set core_scan_ports {core_rst_n scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set cfg_scan_ports {cfg_rst_n scan_in[8] scan_out[8]}
