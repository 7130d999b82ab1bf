# Equivalence of the last netlist of the CI flow with the RTL: make equiv

# Netlist
# The CI flow ends after placement, where the scan flops are swapped and the chains stitched.
# EQUIV_STAGE=synth compares the synthesized netlist instead.
EQUIV_STAGE ?= place
ifeq ($(EQUIV_STAGE),place)
EQUIV_NETLIST ?= $(BUILD_DIR)/3_place.v
else ifeq ($(EQUIV_STAGE),synth)
EQUIV_NETLIST ?= $(BUILD_DIR)/1_synth.v
else
$(error EQUIV_STAGE is place or synth, not $(EQUIV_STAGE))
endif
# EQUIV_BASE is the build folder of the layout under check, and EQUIV_RTL_FILES the RTL it is
# compared with (the patched RTL for an ECO's layout).
EQUIV_BASE ?= $(BUILD_DIR)
EQUIV_RTL_FILES ?= $(RTL_FILES)
EQUIV_DIR := $(EQUIV_BASE)/equiv
EQUIV_WALL_S ?= 300

$(BUILD_DIR)/3_place.v: $(BUILD_DIR)/3_place.odb checks/place_netlist.tcl
	@mkdir -p $(LOG_DIR)
	$(PNR) checks/place_netlist.tcl 2>&1 | tee $(LOG_DIR)/3_place_netlist.log

# Reference and netlist
# Both are written again on every run, which takes seconds, so that a change of EQUIV_NETLIST or
# of the RTL list never meets an older copy. The RTL drives scan_out with zeros and the placed
# netlist from the chains, so the port is left out on both sides. scan_en is held at 0 in the job,
# which keeps the chains out of the compare.
EQUIV_LIBS := $(realpath $(SLOW_LIB_FILES) $(MACRO_LIB_FILES))
comma := ,
EQUIV_LIB_LIST := $(subst ' ','$(comma) ',$(patsubst %,'%',$(EQUIV_LIBS)))

# Proof
# The checker refuses inputs reached through a symbolic link or lying in its working folder, so it
# runs in the real build folder and reads its inputs from equiv/ and synth_stages/ below it. Its
# own wall budget ends an open proof with exit 2, and timeout guards against a hang.
.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(EQUIV_RTL_FILES) tools/equiv_job.yaml tools/remove_port.py
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR) $(LOG_DIR)
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/reference.findings --threads $(THREADS) \
		-o $(EQUIV_DIR)/reference.v $(EQUIV_RTL_FILES) 2>&1 | tee $(EQUIV_DIR)/reference.log
	python3 tools/remove_port.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/netlist.v
	sed -e "s|@TOP@|$(DESIGN_NAME)|g" -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
		tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	echo '$(EQUIV_JOB_THREADS)' >> $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_BASE))" && timeout $$(( $(EQUIV_WALL_S) + 120 )) $(EQUIV) equiv/job.yaml 2>&1 \
		| tee equiv/equiv.log
	@echo "equiv: $(EQUIV_NETLIST) is equivalent to the RTL"

# Unit-by-unit proof between two releases
include tools/unit_equiv.mk
