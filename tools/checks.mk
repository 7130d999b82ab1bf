# Scan shift and reset simulations: make scan-check, make reset-check

# CHECK_BASE is the build folder of the layout under check.
CHECK_BASE ?= $(BUILD_DIR)
CHECK_DIR := $(CHECK_BASE)/checks
CHECK_SEED ?= 1

# Cell models
# The kit's cell models are read where they lie. They exist for RVT only, so LVT and SLVT names are
# generated around them. dff.v repeats three flops of the SEQ file and is left out.
CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
MACRO_MODELS := $(MACROS:%=macros/%.v)
SIM_MODELS := $(MACRO_MODELS) $(CELL_MODELS) $(CHECK_DIR)/cell_aliases.v

$(CHECK_DIR)/cell_aliases.v: checks/cell_aliases.py $(CELL_MODELS)
	@mkdir -p $(@D)
	python3 checks/cell_aliases.py $@ $(CELL_MODELS)

# The simulator's command for a check: $(call check_simulator,TOP), followed by a file list.
# Cell timing is off, so a netlist runs with zero delays from an unknown start.
check_simulator = $(SIM) --timescale 1ns/1ps -nospecify --seed $(CHECK_SEED) --top $(1) -f

# Scan shift through every chain of the placed netlist
SCAN_NETLIST ?= $(BUILD_DIR)/3_place.v

.PHONY: scan-check
scan-check: $(SCAN_NETLIST) $(SIM_MODELS)
	SIMULATOR="$(call check_simulator,scan_shift_tb)" \
		checks/scan_shift.sh $(SCAN_NETLIST) $(CHECK_DIR)/scan_shift $(SIM_MODELS)

# No unknown control output after reset, on the RTL and on the synthesized netlist
RESET_RTL_FILES ?= $(RTL_FILES)
RESET_NETLIST ?= $(BUILD_DIR)/1_synth.v

RESET_PLACED_NETLIST ?= $(BUILD_DIR)/3_place.v

.PHONY: reset-check reset-check-rtl reset-check-synth reset-check-place
reset-check: reset-check-rtl reset-check-synth reset-check-place

reset-check-rtl: $(RESET_RTL_FILES) $(SIM_MODELS)
	SIMULATOR="$(call check_simulator,reset_x_tb)" \
		checks/reset_x.sh $(CHECK_DIR)/reset_x_rtl $(RESET_RTL_FILES) $(SIM_MODELS)

reset-check-synth: $(RESET_NETLIST) $(SIM_MODELS)
	SIMULATOR="$(call check_simulator,reset_x_tb)" \
		checks/reset_x.sh $(CHECK_DIR)/reset_x_synth $(RESET_NETLIST) $(SIM_MODELS)

reset-check-place: $(RESET_PLACED_NETLIST) $(SIM_MODELS)
	SIMULATOR="$(call check_simulator,reset_x_tb)" \
		checks/reset_x.sh $(CHECK_DIR)/reset_x_place $(RESET_PLACED_NETLIST) $(SIM_MODELS)
