# Unit-by-unit proof of release 1.6 against release 1.5: make unit-equiv

# Units and sources
# The units whose registers keep release 1.5's values. For each, release 1.5's RTL as the reference
# command writes it is the golden, and a synthesis of release 1.6's RTL the candidate.
UNIT_EQUIV_UNITS := sq_filter sq_regs sq_outq sq_data_bank sq_find_first sq_line_hash sq_clock_gate \
	sq_sync sq_reset_sync
UNIT_EQUIV_GOLDEN_RTL ?= $(LP_RTL_FILES)
UNIT_EQUIV_CANDIDATE_RTL ?= $(RF64_RTL_FILES)
UNIT_EQUIV_DIR ?= $(RF64_DIR)/unit_equiv
UNIT_EQUIV_WALL_S ?= 300
UNIT_EQUIV_SYNTH_S ?= 600

# Parameters as the block sets them
# sq_clock_gate keeps its default DRIVE of 4, as at the top's flush gates. Its DRIVE 8 form is
# proved inside sq_data_bank, sq_outq and sq_regs.
unit_parameters_sq_filter := FILTER_DEPTH=104
unit_parameters_sq_find_first := WIDTH=104

# Clocks
# sq_find_first and sq_line_hash hold no register, so their proof compares every output as a
# function of the inputs alone, and the pairing claims nothing.
UNIT_EQUIV_COMBINATIONAL := sq_find_first sq_line_hash
unit_clocks_sq_regs := core_clk cfg_clk
unit_clocks = $(if $(filter $(UNIT_EQUIV_COMBINATIONAL),$(1)),,$(or $(unit_clocks_$(1)),clk))
unit_clock_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(call unit_clocks,$(1))))

# Register polarity
# The kit's only flop with an asynchronous clear, DFFASRHQNx1, holds the complement of D, so the
# two stages of sq_reset_sync can pair only with their complements.
unit_polarity_sq_reset_sync := either
unit_polarity = $(or $(unit_polarity_$(1)),same)

# Reference, netlist and proof
# Every run starts in an empty folder. The checker runs in the real folder behind build, as for
# make equiv, with its inputs one folder below.
UNIT_EQUIV_TARGETS := $(UNIT_EQUIV_UNITS:%=unit-equiv-%)

.PHONY: unit-equiv $(UNIT_EQUIV_TARGETS)
unit-equiv: $(UNIT_EQUIV_TARGETS)
	@echo "unit-equiv: all $(words $(UNIT_EQUIV_UNITS)) units are equivalent to the golden RTL's"

$(UNIT_EQUIV_TARGETS): unit-equiv-%: $(UNIT_EQUIV_GOLDEN_RTL) $(UNIT_EQUIV_CANDIDATE_RTL) tools/synth_unit.tcl \
		tools/unit_equiv_job.yaml
	@rm -rf $(UNIT_EQUIV_DIR)/$*
	@mkdir -p $(UNIT_EQUIV_DIR)/$*/golden $(UNIT_EQUIV_DIR)/$*/candidate
	timeout $(UNIT_EQUIV_SYNTH_S) $(SYNTH_EXE) ref --top $* $(foreach parameter,$(unit_parameters_$*),-G $(parameter)) \
		$(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --findings $(UNIT_EQUIV_DIR)/$*/golden/reference.findings \
		--threads $(THREADS) -o $(UNIT_EQUIV_DIR)/$*/golden/reference.v $(UNIT_EQUIV_GOLDEN_RTL) 2>&1 \
		| tee $(UNIT_EQUIV_DIR)/$*/golden/reference.log
	UNIT_TOP=$* UNIT_OUT=$(UNIT_EQUIV_DIR)/$*/candidate UNIT_PARAMETERS="$(unit_parameters_$*)" \
		RTL_FILES="$(UNIT_EQUIV_CANDIDATE_RTL)" timeout $(UNIT_EQUIV_SYNTH_S) $(SYNTH_EXE) tools/synth_unit.tcl 2>&1 \
		| tee $(UNIT_EQUIV_DIR)/$*/candidate/synth.log
	sed -e "s|@TOP@|$*|g" -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" -e "s|@POLARITY@|$(call unit_polarity,$*)|" \
		-e "s|@CLOCKS@|$(call unit_clock_list,$*)|" -e "s|@WALL_S@|$(UNIT_EQUIV_WALL_S)|" \
		tools/unit_equiv_job.yaml > $(UNIT_EQUIV_DIR)/$*/job.yaml
	echo '$(EQUIV_JOB_THREADS)' >> $(UNIT_EQUIV_DIR)/$*/job.yaml
	cd "$$(realpath $(UNIT_EQUIV_DIR)/$*)" && timeout $$(( $(UNIT_EQUIV_WALL_S) + 120 )) $(EQUIV) job.yaml 2>&1 \
		| tee equiv.log
	@echo "unit-equiv: $* is equivalent to the golden RTL's, register by register"
