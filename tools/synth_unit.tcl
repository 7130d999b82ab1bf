# Synthesis of one unit for the unit-by-unit proof, run by gatesyn from the project's root

set unit $env(UNIT_TOP)
set out $env(UNIT_OUT)
set_thread_count $env(THREADS)

# Libraries
read_liberty {*}$env(SLOW_LIB_FILES)
read_liberty {*}$env(MACRO_LIB_FILES)

# Flip-flops
# The kit's QN flops (DFFHQN*, DFFLQN*) hold the complement of D in their Liberty state, so the
# checker reads every one of them as the complement of its RTL register and pairs none. We bar them
# and let DFFHQx4 in, whose state is D. The block bars DFFHQx4 only for its missing scan twin, which
# this netlist never needs. DFFASRHQNx1, the only flop with an asynchronous clear, has no Q form and
# stays.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFLQN* SDF*}

# Sources
set parameters {}
foreach parameter $env(UNIT_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $unit {*}$parameters {*}$env(RTL_FILES)

# Registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -stages $out/stages

write_netlist -flat $out/netlist.v
write_register_record -flat -stored $out/registers.tsv
