# Jibe-SQ functional mode of the 950 MHz grade, in ps and fF

# Clocks
# The grade's one core_clk period. The port budgets below stay in ps as at 850 MHz.
set core_period 1052
set cfg_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] jibe_sq_common.sdc]

set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# core_clk: ROB, retire and violation report
port_budget $core 640 {rob_*}

# core_clk: store address and data
port_budget $core 470 {sta0_* sta1_* std0_* std1_*}

# core_clk: load updates and snoop
port_budget $core 530 {ldu_* snp_*}

# core_clk: L1 release and acknowledge
port_budget $core 530 {l1s0_* l1s1_* l1_ack_*}

# core_clk: scan and reset at 40% of the period
port_budget $core [expr {0.4 * $core_period}] $core_scan_ports

# cfg_clk: register port
port_budget $cfg 4000 {csr_*}

# cfg_clk: scan and reset at 40% of the period
port_budget $cfg [expr {0.4 * $cfg_period}] $cfg_scan_ports
