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

# Byte-mask sweep of the load-ordering filter on release 1.1's RTL, from which the 950 MHz grade
# is built, and once more with one mask bit held at 0, which the sweep must report as a lost hit
FILTER_MASK_FILES = $(GRADE_RTL_FILES) $(MACRO_MODELS) $(ECO_SRC)/tb/clock_gate_cells.v
FILTER_MASK_DIR = $(GRADE_DIR)/checks/filter_mask
FILTER_MASK_MUTANT ?= 87:0

# Only the mutant run compiles the bench's forces. The define goes in before the closing -f, which
# takes the file list.
FILTER_MASK_SIMULATOR = $(call check_simulator,filter_mask_tb)
FILTER_MASK_MUTANT_SIMULATOR = $(patsubst -f,-DFILTER_MASK_MUTANT -f,$(FILTER_MASK_SIMULATOR))

.PHONY: filter-mask-check filter-mask-mutant
filter-mask-check: eco-src
	SIMULATOR="$(FILTER_MASK_SIMULATOR)" \
		checks/filter_mask.sh $(FILTER_MASK_DIR) $(FILTER_MASK_FILES)

filter-mask-mutant: eco-src
	@if SIMULATOR="$(FILTER_MASK_MUTANT_SIMULATOR)" \
		FILTER_MASK_PLUSARGS=+mutant=$(FILTER_MASK_MUTANT) \
		checks/filter_mask.sh $(FILTER_MASK_DIR)_mutant $(FILTER_MASK_FILES); then \
		echo "filter-mask-mutant: mutant $(FILTER_MASK_MUTANT) was not caught" >&2; \
		exit 1; \
	fi
	grep '^filter_mask: failure: .* no report for load entry $(word 1,$(subst :, ,$(FILTER_MASK_MUTANT))) ' \
		$(FILTER_MASK_DIR)_mutant/simulation.log
