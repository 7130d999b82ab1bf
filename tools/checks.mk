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

# Address-port ready drops in the testbench's random runs, release 1.5 beside release 1.6
# The monitor reads the bench's block through its hierarchy as a second top. Release 1.6 runs with
# the bench's model given its own address bank rule, so that its runs pass as release 1.5's do.
READY_DROP_DIR := $(RF64_DIR)/checks/ready_drops
READY_DROP_SEEDS := 1 2
ready_drop_files_1.5 = $(LP_RTL_FILES) $(MACRO_MODELS) $(LP_SRC)/tb/clock_gate_cells.v $(LP_SRC)/model/sq_ref_model.sv \
	$(LP_SRC)/tb/jibe_sq_tb.sv
ready_drop_files_1.6 = $(RF64_RTL_FILES) macros/fakeregfile_64x64.v $(RF64_SRC)/tb/clock_gate_cells.v \
	$(RF64_BANK_RULE_DIR)/model/sq_ref_model.sv $(RF64_SRC)/tb/jibe_sq_tb.sv

.PHONY: ready-drops
ready-drops: lp-src rf64-src tests/cases/ready_drop_monitor.sv
	@mkdir -p $(READY_DROP_DIR)
	@for release in 1.5 1.6; do \
		files=$$( [ $$release = 1.5 ] && echo "$(ready_drop_files_1.5)" || echo "$(ready_drop_files_1.6)" ); \
		printf '%s\n' $$files tests/cases/ready_drop_monitor.sv > $(READY_DROP_DIR)/files_$$release.f; \
		for seed in $(READY_DROP_SEEDS); do \
			log=$(READY_DROP_DIR)/random_$${release}_seed$$seed.log; \
			$(SIM) --timescale 1ns/1ps -nospecify --seed 1 --top jibe_sq_tb --top ready_drop_monitor \
				-f $(READY_DROP_DIR)/files_$$release.f +test=random +seed=$$seed +period_ns=1.176 > $$log 2>&1 || true; \
			{ grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; } || \
				{ echo "ready-drops: release $$release seed $$seed did not pass, see $$log" >&2; exit 1; }; \
			grep -c '^READY_DROPS' $$log | grep -qx 3 || { echo "ready-drops: no counts in $$log" >&2; exit 1; }; \
			sed -n "s/^READY_DROPS /ready-drops: release $$release seed $$seed /p" $$log; \
		done; \
	done | tee $(READY_DROP_DIR)/summary.txt

# Scan capture after a shifted pattern, with the banks unknown from power-up (release 1.6)
CAPTURE_NETLIST ?= $(BUILD_DIR)/3_place.v

.PHONY: capture-check
capture-check: $(CAPTURE_NETLIST) $(SIM_MODELS)
	SIMULATOR="$(call check_simulator,scan_capture_tb)" \
		checks/scan_capture.sh $(CAPTURE_NETLIST) $(CHECK_DIR)/scan_capture $(SIM_MODELS)
