# Workload activity of a layout stage's netlist in the simulator, for make power-estimate

# Testbench
# Release 1.4's testbench, reference model and clock gate models, from make eco2-src. They
# carry sign-off's workload, and the run covers sign-off's window, from time 0 to the
# testbench's $finish.
POWER_BENCH_TOP := jibe_sq_tb
POWER_SCOPE := $(POWER_BENCH_TOP)/dut
POWER_BENCH_FILES := $(ECO2_SRC)/model/sq_ref_model.sv $(ECO2_SRC)/tb/jibe_sq_tb.sv
POWER_GATE_MODELS := $(ECO2_SRC)/tb/clock_gate_cells.v
POWER_PLUSARGS := +verilator+seed+1 +test=workload +period_ns=1.176

# Simulator
# The netlist runs with zero cell delays in two states. Tracing stops three levels below the
# testbench, at the pins of the block's cells, so the models' own nets stay out of the file.
POWER_SIM_DIR := $(POWER_WORK)/$(POWER_STAGE)_sim
POWER_VERILATE = $(SIM_EXE) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal \
	--x-initial unique --x-assign unique --trace-saif --trace-underscore --trace-depth 3 \
	--threads $(THREADS) -j $(THREADS) --top-module $(POWER_BENCH_TOP) --Mdir $(POWER_SIM_DIR)/obj -o bench

POWER_SIM_INPUTS := tools/power.mk tools/saif_ranges.py checks/cell_aliases.py $(POWER_NETLIST) \
	$(POWER_BENCH_FILES) $(POWER_GATE_MODELS) $(MACRO_MODELS) $(CELL_MODELS)
$(eval $(call stamp,activity_$(POWER_STAGE),$(POWER_SIM_INPUTS),$(POWER_SCOPE) $(POWER_PLUSARGS) $(POWER_VERILATE),$(POWER_WORK)/stamps))

# The kit's RVT models get LVT and SLVT names, except the clock gates that the testbench's
# models define. The simulator numbers a vector's bits from 0 in its SAIF, so the block's ports
# get their declared bit numbers back before the file is read.
$(POWER_ACTIVITY): $(POWER_WORK)/stamps/activity_$(POWER_STAGE).sha
	rm -rf $(POWER_SIM_DIR)
	mkdir -p $(POWER_SIM_DIR)
	python3 checks/cell_aliases.py $(POWER_SIM_DIR)/kit_aliases.v $(CELL_MODELS)
	awk 'FNR == NR { if ($$1 == "module") { name = $$2; sub(/[(;].*/, "", name); own[name] = 1 } next } \
		$$1 == "module" { name = $$2; sub(/[(;].*/, "", name); skip = (name in own) } \
		!skip { print } $$1 == "endmodule" { skip = 0 }' \
		$(POWER_GATE_MODELS) $(POWER_SIM_DIR)/kit_aliases.v > $(POWER_SIM_DIR)/cell_aliases.v
	printf '%s\n' '`timescale 1ns/1ps' 'module power_dump;' '  initial begin' \
		'    $$dumpfile("$(abspath $(POWER_SIM_DIR))/activity.saif");' \
		'    $$dumpvars(0, $(subst /,.,$(POWER_SCOPE)));' '  end' 'endmodule' \
		'bind $(POWER_BENCH_TOP) power_dump dump();' > $(POWER_SIM_DIR)/dump.sv
	$(POWER_VERILATE) $(POWER_BENCH_FILES) $(POWER_SIM_DIR)/dump.sv $(POWER_NETLIST) $(MACRO_MODELS) \
		$(POWER_GATE_MODELS) $(POWER_SIM_DIR)/cell_aliases.v $(CELL_MODELS) > $(POWER_SIM_DIR)/build.log 2>&1 \
		|| { tail -n 20 $(POWER_SIM_DIR)/build.log; exit 1; }
	$(POWER_SIM_DIR)/obj/bench $(POWER_PLUSARGS) > $(POWER_SIM_DIR)/run.log 2>&1 \
		|| { tail -n 20 $(POWER_SIM_DIR)/run.log; exit 1; }
	grep '^RESULT test workload passed' $(POWER_SIM_DIR)/run.log
	grep -q '^BENCH PASS' $(POWER_SIM_DIR)/run.log || { tail -n 20 $(POWER_SIM_DIR)/run.log; exit 1; }
	python3 tools/saif_ranges.py $(POWER_NETLIST) $(POWER_SCOPE) $(POWER_SIM_DIR)/activity.saif $@
