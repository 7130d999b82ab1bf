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
# The monitor reads the bench's block through its hierarchy as a second top.
READY_DROP_DIR := $(RF64_DIR)/checks/ready_drops
READY_DROP_SEEDS := 1 2
ready_drop_files_1.5 = $(LP_RTL_FILES) $(MACRO_MODELS) $(LP_SRC)/tb/clock_gate_cells.v $(LP_SRC)/model/sq_ref_model.sv \
	$(LP_SRC)/tb/jibe_sq_tb.sv
ready_drop_files_1.6 = $(RF64_RTL_FILES) macros/fakeregfile_64x64.v $(RF64_SRC)/tb/clock_gate_cells.v \
	$(RF64_SRC)/model/sq_ref_model.sv $(RF64_SRC)/tb/jibe_sq_tb.sv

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

# Register reads after power-up, with the core_clk domain out of reset before cfg_clk's first edge
# make powerup-check-rtl runs every release's RTL (powerup-check-rtl-RELEASE one release's),
# make powerup-check-netlist POWERUP_NETLIST=FILE POWERUP_RELEASE=RELEASE CHECK_BASE=FOLDER a netlist,
# and make powerup-check-premend the register port before its mend, on which the bench must fail.
# The RTL takes the kit's cell models for its clock gates, as reset-check-rtl does: the pulse check
# in tb/clock_gate_cells.v reports errors on the gates' unknown enables at the first core_clk edges
# after a four-state power-up.
POWERUP_DIR := build/powerup
POWERUP_RELEASES := 1.0 1.1 1.2 1.3 1.4 1.5 1.6
POWERUP_CASES := A B

# Each release's RTL, the design file that gives its core_clk period, and CTRL's reset value from the
# interface document's register table. Release 1.5 has release 1.4's registers, and release 1.6
# release 1.5's.
powerup_rtl_1.0 = $(RTL_FILES)
powerup_rtl_1.1 = $(ECO_RTL_FILES)
powerup_rtl_1.2 = $(GRADE_RTL_FILES)
powerup_rtl_1.3 = $(ECO_RTL_FILES)
powerup_rtl_1.4 = $(ECO2_RTL_FILES)
powerup_rtl_1.5 = $(LP_RTL_FILES)
powerup_rtl_1.6 = $(RF64_RTL_FILES)
powerup_design_1.0 = design.json
powerup_design_1.1 = eco/design.json
powerup_design_1.2 = grade950/design.json
powerup_design_1.3 = eco/design.json
powerup_design_1.4 = eco2/design.json
powerup_design_1.5 = lp/design.json
powerup_design_1.6 = rf64/design.json
powerup_ctrl_1.0 = 00000003
powerup_ctrl_1.1 = 00000023
powerup_ctrl_1.2 = 00000023
powerup_ctrl_1.3 = 00000023
powerup_ctrl_1.4 = 00000003
powerup_ctrl_1.5 = 00000003
powerup_ctrl_1.6 = 00000003

# Start states
# x: the simulator's four states. ones: the same, with the request flop and its fields deposited to
# ones. randomS: the block in two states, drawn from seed S. writeN: the block in two states from
# zeros, with the request flop and its fields deposited to a write of register N. The deposits name
# RTL registers, so a netlist runs from x alone.
POWERUP_SEEDS := 1 2 3
POWERUP_REGISTERS := 0 8 9 10 11 12 13 14 15
POWERUP_RTL_STARTS := x ones $(POWERUP_SEEDS:%=random%) $(POWERUP_REGISTERS:%=write%)
powerup_options = $(strip $(if $(filter ones write%,$(1)),-DREGS_POWERUP_DEPOSIT) \
	$(if $(filter random%,$(1)),--two-state=random:$(patsubst random%,%,$(1)) --two-state-module jibe_sq) \
	$(if $(filter write%,$(1)),--two-state=0 --two-state-module jibe_sq))
powerup_plusargs = $(if $(filter write%,$(1)),+deposit_register=$(patsubst write%,%,$(1)))

# $(call powerup_run,OUT_DIR,START,CASE,RELEASE,SOURCES): one simulation in OUT_DIR/CASE_START, as
# part of a recipe's shell line that holds the core_clk period in period and failures in status
powerup_period = python3 -c 'import json, sys; \
	print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "core_clk"))' \
	$(powerup_design_$(1))
powerup_run = SIMULATOR="$(patsubst -f,$(call powerup_options,$(2)) -f,$(call check_simulator,regs_powerup_tb))" \
	REGS_POWERUP_PLUSARGS="+case=$(3) +ctrl_reset=$(powerup_ctrl_$(4)) +core_period_ns=$$period \
	$(call powerup_plusargs,$(2))" checks/regs_powerup.sh $(1)/$(3)_$(2) $(5) || status=1;
# $(call powerup_runs,OUT_DIR,STARTS,RELEASE,SOURCES): every case from every start in a new OUT_DIR,
# with a summary; a shell command that fails if any run fails
powerup_runs = rm -rf $(1) && mkdir -p $(1) && \
	{ status=0; period=$$($(call powerup_period,$(3))); \
	$(foreach case,$(POWERUP_CASES),$(foreach start,$(2),$(call powerup_run,$(1),$(start),$(case),$(3),$(4)))) \
	exit $$status; } 2>&1 | tee $(1)/summary.txt

.PHONY: powerup-check-rtl powerup-check-netlist powerup-check-premend $(POWERUP_RELEASES:%=powerup-check-rtl-%)
powerup-check-rtl: $(POWERUP_RELEASES:%=powerup-check-rtl-%)
	@echo "powerup-check-rtl: all passed on the RTL of releases $(POWERUP_RELEASES)"

$(POWERUP_RELEASES:%=powerup-check-rtl-%): powerup-check-rtl-%: eco-src eco2-src lp-src rf64-src $(SIM_MODELS)
	@$(call powerup_runs,$(POWERUP_DIR)/rtl_$*,$(POWERUP_RTL_STARTS),$*,$(powerup_rtl_$*) $(SIM_MODELS))

POWERUP_NETLIST ?= $(BUILD_DIR)/1_synth.v
POWERUP_RELEASE ?= 1.0

powerup-check-netlist: $(POWERUP_NETLIST) $(SIM_MODELS)
	$(if $(powerup_ctrl_$(POWERUP_RELEASE)),,$(error POWERUP_RELEASE is not one of $(POWERUP_RELEASES)))
	@$(call powerup_runs,$(CHECK_DIR)/powerup/$(basename $(notdir $(POWERUP_NETLIST))),x,$(POWERUP_RELEASE),\
		$(POWERUP_NETLIST) $(SIM_MODELS))

# Release 1.0's RTL with the register port of commit 3b3b0e6, before its request flop was held low
# through a cfg_clk reset, as RTL from every start and as a synthesized netlist: the check passes if
# the bench fails on both.
POWERUP_PREMEND_DIR := $(POWERUP_DIR)/premend
powerup_premend_rtl = $(patsubst rtl/sq_regs.v,$(POWERUP_PREMEND_DIR)/sq_regs.v,$(RTL_FILES))

powerup-check-premend: $(SIM_MODELS)
	@mkdir -p $(POWERUP_PREMEND_DIR)
	git show 3b3b0e6:rtl/sq_regs.v > $(POWERUP_PREMEND_DIR)/sq_regs.v
	$(MAKE) --no-print-directory BUILD_DIR=$(POWERUP_PREMEND_DIR)/synth RTL_FILES="$(powerup_premend_rtl)" synth \
		> $(POWERUP_PREMEND_DIR)/synth.log 2>&1
	@rtl=0; netlist=0; \
	$(call powerup_runs,$(POWERUP_PREMEND_DIR)/rtl,$(POWERUP_RTL_STARTS),1.0,$(powerup_premend_rtl) $(SIM_MODELS)) \
		|| rtl=1; \
	$(call powerup_runs,$(POWERUP_PREMEND_DIR)/netlist,x,1.0,$(POWERUP_PREMEND_DIR)/synth/1_synth.v $(SIM_MODELS)) \
		|| netlist=1; \
	echo "powerup-check-premend: failed runs: $$(sed -n 's#^regs_powerup: FAIL in $(POWERUP_PREMEND_DIR)/\([^,]*\),.*#\1#p' \
		$(POWERUP_PREMEND_DIR)/rtl/summary.txt $(POWERUP_PREMEND_DIR)/netlist/summary.txt | tr '\n' ' ')"; \
	if [ $$rtl = 0 ] || [ $$netlist = 0 ]; then \
		echo "powerup-check-premend: the bench passes on the register port before the mend (RTL $$rtl, netlist $$netlist)" >&2; \
		exit 1; \
	fi
