# Netlist of the placed block, with its scan flops and chains, for the checks that simulate or compare it
read_db $env(BUILD_DIR)/3_place.odb
write_verilog $env(BUILD_DIR)/3_place.v
