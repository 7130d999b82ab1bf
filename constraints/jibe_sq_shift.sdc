# Jibe-SQ scan shift mode, in ps and fF

# Clocks
set core_period 10000
set cfg_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift holds scan_en high, so only the scan paths into the flops are timed.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] jibe_sq_common.sdc]

set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# core_clk: every port at 40% of the period
port_budget $core 4000 {rob_* sta0_* sta1_* std0_* std1_* ldu_* snp_* l1s0_* l1s1_* l1_ack_*}
port_budget $core 4000 $core_scan_ports

# cfg_clk: every port at 40% of the period
port_budget $cfg 4000 {csr_*}
port_budget $cfg 4000 $cfg_scan_ports
