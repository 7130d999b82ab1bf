# Jibe-SQ build, from RTL to GDS and sign-off

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := flow

DESIGN_NAME := jibe_sq
BUILD_DIR := build/$(DESIGN_NAME)
ECO_NAME := $(DESIGN_NAME)_eco1
ECO_DIR := build/$(ECO_NAME)
GRADE_NAME := $(DESIGN_NAME)_950mhz
GRADE_DIR := build/$(GRADE_NAME)
COMPACT_NAME := $(DESIGN_NAME)_compact
COMPACT_DIR := build/$(COMPACT_NAME)
KIT_DIR := build/kit
LOG_DIR := $(BUILD_DIR)/logs
STAMP_DIR := $(BUILD_DIR)/stamps

include tools/tools.mk

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
PLATFORM_TECH_LEF := $(KIT_DIR)/asap7_tech_m7.lef
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# LVT first: the first library gives the flops and the time unit
THRESHOLDS := LVT SLVT
lib_files = $(foreach vt,$(THRESHOLDS),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))
SLOW_LIB_FILES := $(call lib_files,SS)
FAST_LIB_FILES := $(call lib_files,FF)
TYPICAL_LIB_FILES := $(call lib_files,TT)
SC_LEF_FILES := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The banks have a typical view only
MACROS := fakeregfile_32x46 fakeregfile_64x64
MACRO_LIB_FILES := $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEF_FILES := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

ifneq ($(words $(SLOW_LIB_FILES) $(FAST_LIB_FILES)),20)
$(error the kit's Liberty was not found under $(LIB_DIR); is FLOW_HOME set?)
endif

# Design
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif
SDC_FILE := constraints/$(DESIGN_NAME)_func.sdc
GRADE_SDC_FILE := constraints/$(GRADE_NAME)_func.sdc
# The grade's hand-off views are written from its own constraints.
ifeq ($(VIEW_DIR),$(GRADE_DIR))
SDC_FILE := $(GRADE_SDC_FILE)
endif
SHIFT_SDC_FILE := constraints/$(DESIGN_NAME)_shift.sdc
SDC_FILES := $(SDC_FILE) $(SHIFT_SDC_FILE) constraints/$(DESIGN_NAME)_common.sdc

# Layout settings, platform views and hooks that every layout stage reads
STAGE_SCRIPTS := $(addprefix flow/,floorplan.tcl place.tcl cts.tcl route.tcl final.tcl)
SETTINGS_FILES := $(filter-out $(STAGE_SCRIPTS) flow/layers.tcl flow/picture.tcl flow/spare_picture.tcl flow/bank_picture.tcl flow/handoff.tcl flow/eco_%.tcl \
	flow/power_estimate.tcl,$(wildcard flow/*.tcl flow/*.mk)) \
	$(wildcard tools/layout_hooks.tcl) $(LAYOUT_SETTINGS) $(LAYOUT_SETTINGS_BASE)

export DESIGN_NAME BUILD_DIR KIT_DIR LOG_DIR THREADS
export PLATFORM_DIR PLATFORM_TECH_LEF SC_LEF_FILES MACRO_LEF_FILES GDS_FILES
export SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES MACRO_LIB_FILES
export RTL_FILES SDC_FILE SHIFT_SDC_FILE LAYOUT_SETTINGS

# Settings that every stage's stamp holds beside its files
SETTINGS := $(DESIGN_NAME) $(THREADS) $(PLATFORM_DIR) $(THRESHOLDS) $(MACROS)

# Content stamps
# A stage depends on its stamp, the checksum of its input files and settings, which is rewritten
# only when the checksum changes. A file that is touched or rebuilt without a change of content
# then rebuilds nothing after it.
# $(call stamp,NAME,FILES,SETTINGS[,FOLDER]), in STAMP_DIR unless a folder is given. Each make
# writes its own temporary file, so that builds side by side can check a shared stamp.
define stamp
$(or $(4),$(STAMP_DIR))/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { md5sum $(2); echo '$(strip $(3))'; } | md5sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Layer set
# Every build folder shares it, so its stamp stands beside it.
$(eval $(call stamp,layers,flow/layers.tcl $(KIT_TECH_LEF),$(SETTINGS),$(KIT_DIR)))
$(PLATFORM_TECH_LEF): $(KIT_DIR)/layers.sha
	tclsh flow/layers.tcl $(KIT_TECH_LEF) $@

# Synthesis
SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(PLATFORM_TECH_LEF) \
	$(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(SC_LEF_FILES) $(MACRO_LEF_FILES)
$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(SETTINGS) $(SYNTH)))
$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha
	@mkdir -p $(LOG_DIR)
	$(SYNTH) 2>&1 | tee $(LOG_DIR)/1_synth.log

# Layout stages
# Each stage runs flow/STAGE.tcl on the database of the stage before it.
LAYOUT_INPUTS := $(SDC_FILES) $(SETTINGS_FILES) $(PLATFORM_TECH_LEF)

$(eval $(call stamp,floorplan,flow/floorplan.tcl $(BUILD_DIR)/1_synth.v $(LAYOUT_INPUTS) $(LAYOUT_REFERENCE),$(SETTINGS) $(PNR)))
$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	@mkdir -p $(LOG_DIR)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

$(eval $(call stamp,place,flow/place.tcl $(BUILD_DIR)/2_floorplan.odb $(LAYOUT_INPUTS),$(SETTINGS) $(PNR)))
$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/place.sha
	@mkdir -p $(LOG_DIR)
	$(PNR) flow/place.tcl 2>&1 | tee $(LOG_DIR)/3_place.log

$(eval $(call stamp,cts,flow/cts.tcl $(BUILD_DIR)/3_place.odb $(LAYOUT_INPUTS),$(SETTINGS) $(PNR)))
$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sha
	@mkdir -p $(LOG_DIR)
	$(PNR) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/4_cts.log

$(eval $(call stamp,route,flow/route.tcl $(BUILD_DIR)/4_cts.odb $(LAYOUT_INPUTS),$(SETTINGS) $(PNR)))
$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/route.sha
	@mkdir -p $(LOG_DIR)
	$(PNR) flow/route.tcl 2>&1 | tee $(LOG_DIR)/5_route.log

$(eval $(call stamp,final,flow/final.tcl $(BUILD_DIR)/5_route.odb $(LAYOUT_INPUTS),$(SETTINGS) $(PNR)))
$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def &: $(STAMP_DIR)/final.sha
	@mkdir -p $(LOG_DIR)
	$(PNR) flow/final.tcl 2>&1 | tee $(LOG_DIR)/6_final.log

# GDS merge of the kit's cells into the final layout
KLAYOUT ?= klayout
$(eval $(call stamp,gds,flow/gds.py $(BUILD_DIR)/6_final.def $(PLATFORM_TECH_LEF) $(GDS_FILES),$(SETTINGS)))
$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/gds.sha
	$(KLAYOUT) -zz -r flow/gds.py 2>&1 | tee $(LOG_DIR)/6_final_gds.log

# Hand-off views
# Every view is written from the final database. The layout views come from one session, the
# constraints of each mode from one more, and each corner's Liberty model from a session of its own
# with that corner alone loaded. The kit's typical Liberty is not read by the flow, so the typical
# model is timed only here.
# VIEW_DIR is the build folder whose final database gives the views: release 1.1's layout by
# default, and release 1.0's with VIEW_DIR=$(BUILD_DIR).
VIEW_DIR ?= $(ECO_DIR)
VIEW_NAME := $(notdir $(VIEW_DIR))
HANDOFF_DIR := $(VIEW_DIR)/handoff
MODEL_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_BASE := $(HANDOFF_DIR)/$(DESIGN_NAME)
HANDOFF_SPEF_FILES := $(MODEL_CORNERS:%=$(HANDOFF_BASE)_%.spef)
HANDOFF_LAYOUT_VIEWS := $(HANDOFF_BASE).lef $(HANDOFF_BASE).v $(HANDOFF_BASE)_tracks.rpt $(HANDOFF_SPEF_FILES)
HANDOFF_FILES := $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_MODES:%=$(HANDOFF_BASE)_%.sdc) \
	$(MODEL_CORNERS:%=$(HANDOFF_BASE)_%.lib) $(HANDOFF_BASE).gds $(HANDOFF_BASE)_layers.tcl
export MODEL_CORNERS

$(eval $(call stamp,$(VIEW_NAME)_handoff,flow/handoff.tcl $(VIEW_DIR)/6_final.odb $(SETTINGS_FILES) $(PLATFORM_TECH_LEF),\
	$(SETTINGS) $(MODEL_CORNERS) $(PNR)))
$(HANDOFF_LAYOUT_VIEWS) &: $(STAMP_DIR)/$(VIEW_NAME)_handoff.sha
	@mkdir -p $(HANDOFF_DIR)
	BUILD_DIR=$(VIEW_DIR) $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/7_handoff.log

$(foreach mode,$(HANDOFF_MODES),$(eval $(call stamp,$(VIEW_NAME)_handoff_$(mode),flow/handoff.tcl $(VIEW_DIR)/6_final.odb \
	$(SDC_FILES) $(SETTINGS_FILES) $(HANDOFF_BASE)_slow.spef $(HANDOFF_BASE)_fast.spef,$(SETTINGS) $(PNR))))
$(HANDOFF_BASE)_%.sdc: $(STAMP_DIR)/$(VIEW_NAME)_handoff_%.sha
	BUILD_DIR=$(VIEW_DIR) HANDOFF_MODE=$* $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/7_handoff_$*.log

$(foreach corner,$(MODEL_CORNERS),$(eval $(call stamp,$(VIEW_NAME)_model_$(corner),flow/handoff.tcl $(VIEW_DIR)/6_final.odb \
	$(SETTINGS_FILES) $(HANDOFF_BASE)_func.sdc $(HANDOFF_BASE)_$(corner).spef $(MACRO_LIB_FILES),$(SETTINGS) $(PNR))))
$(HANDOFF_BASE)_%.lib: $(STAMP_DIR)/$(VIEW_NAME)_model_%.sha
	BUILD_DIR=$(VIEW_DIR) MODEL_CORNER=$* $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/7_model_$*.log

$(HANDOFF_BASE).gds: $(VIEW_DIR)/6_final.gds
	cp $< $@

$(HANDOFF_BASE)_layers.tcl: flow/layers.tcl
	@mkdir -p $(@D)
	cp $< $@

.PHONY: handoff
handoff: $(HANDOFF_FILES)

# Checks of the hand-off views: the abstract against the layout and the netlist, each corner's model
# against the flat block, the constraints against the netlist, and the GDS above M7.
HANDOFF_CHECK_DIR := $(VIEW_DIR)/checks/handoff
# $(call HANDOFF_CHECK,SCRIPT,LOG,ENVIRONMENT)
HANDOFF_CHECK = @mkdir -p $(HANDOFF_CHECK_DIR); BUILD_DIR=$(VIEW_DIR) $(3) $(PNR) $(1) 2>&1 | tee $(HANDOFF_CHECK_DIR)/$(2).log

.PHONY: handoff-check handoff-lef-check handoff-model-check handoff-sdc-check handoff-gds-check
handoff-check: handoff-lef-check handoff-model-check handoff-sdc-check handoff-gds-check
	@echo "handoff-check: all passed"

handoff-lef-check: $(HANDOFF_BASE).lef $(HANDOFF_BASE).v $(VIEW_DIR)/6_final.def
	$(call HANDOFF_CHECK,checks/handoff_lef.tcl,lef)

# Each corner takes two sessions: the flat block, then the model in a wrapper.
handoff-model-check: $(MODEL_CORNERS:%=handoff-model-check-%)
handoff-model-check-%: $(HANDOFF_BASE)_%.lib $(HANDOFF_BASE).lef $(HANDOFF_BASE)_%.spef
	$(call HANDOFF_CHECK,checks/model_arcs.tcl,model_$*_block,CHECK_CORNER=$* CHECK_SIDE=block)
	$(call HANDOFF_CHECK,checks/model_arcs.tcl,model_$*_wrapper,CHECK_CORNER=$* CHECK_SIDE=wrapper)

handoff-sdc-check: $(HANDOFF_MODES:%=handoff-sdc-check-%)
handoff-sdc-check-%: $(HANDOFF_BASE)_%.sdc $(HANDOFF_BASE).v
	$(call HANDOFF_CHECK,checks/handoff_sdc.tcl,sdc_$*,CHECK_SDC=$<)

handoff-gds-check: $(HANDOFF_BASE).gds
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(PYTHON) checks/gds_layers.py $< 2>&1 | tee $(HANDOFF_CHECK_DIR)/gds.log

# Targets
.PHONY: synth floorplan place cts route final gds flow ci-flow signoff model clean
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
final: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def
gds: $(BUILD_DIR)/6_final.gds
flow: gds
# A constraint that matches nothing only warns in the timer, so the logs of the stages that read the
# constraints are searched for such warnings.
ci-flow: place
	@if grep -hE '\[WARNING STA-[0-9]+\].*(not found|keeps nothing|does nothing)' \
		$(LOG_DIR)/2_floorplan.log $(LOG_DIR)/3_place.log; then \
		echo "ci-flow: a constraint matches nothing" >&2; exit 1; fi
	@echo "ci-flow: every constraint matches"

# Release 1.1: port 1 holds back a store to port 0's word
# The change is a patch of the RTL, model and testbench, applied to a copy, and a layout of the
# patched RTL on release 1.0's outline and pins with release 1.0's settings. make eco-STAGE runs its
# flow up to STAGE. Release 1.1 was first made as an ECO on release 1.0's routed layout, by
# flow/eco_split_word.tcl and flow/eco_picture.tcl, which are no longer part of the build.
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(RTL_FILES:%=$(ECO_SRC)/%)
ECO_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/*.v model/*.sv)

$(eval $(call stamp,eco_src,$(ECO_SOURCES) $(ECO_PATCHES),))
$(ECO_SRC)/applied: $(STAMP_DIR)/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch_file; done
	touch $@
$(ECO_RTL_FILES): $(ECO_SRC)/applied

ECO_MAKE = $(MAKE) BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" LAYOUT_SETTINGS=eco/settings.tcl \
	LAYOUT_REFERENCE=$(BUILD_DIR)/2_floorplan.def

.PHONY: eco eco-src
eco-src: $(ECO_SRC)/applied

eco: eco-src floorplan
	$(ECO_MAKE) gds

eco-%: eco-src floorplan
	$(ECO_MAKE) $*

# Release 1.0's routed layout, scaled down for runs/layout.png (cells and banks), runs/routed.png and
# runs/grid.png
.PHONY: picture
picture: gds
	BUILD_DIR=$(BUILD_DIR) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=6_final \
		openroad -gui -no_init -no_splash -exit flow/picture.tcl
	convert $(BUILD_DIR)/6_final_cells.png -resize 640x -colors 256 runs/layout.png
	convert $(BUILD_DIR)/6_final.png -resize 800x -colors 256 runs/routed.png
	convert $(BUILD_DIR)/6_final_grid.png -resize 800x -colors 256 runs/grid.png

# Release 1.2: the 950 MHz grade
# A second layout of release 1.1's RTL, from the patched copy, at a core_clk period of 1.052 ns. It
# runs the same stages in a build folder of its own, with its own constraints and the few settings
# in grade950/settings.tcl. make grade-STAGE runs the grade's flow up to STAGE.
GRADE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("grade950/design.json"))["files"]))')
# The grade copies its pins from release 1.0's floorplan.
GRADE_MAKE = $(MAKE) BUILD_DIR=$(GRADE_DIR) RTL_FILES="$(GRADE_RTL_FILES)" SDC_FILE=$(GRADE_SDC_FILE) \
	LAYOUT_SETTINGS=grade950/settings.tcl LAYOUT_REFERENCE=$(BUILD_DIR)/2_floorplan.def

.PHONY: grade
grade: eco-src floorplan
	$(GRADE_MAKE) gds

grade-%: eco-src floorplan
	$(GRADE_MAKE) $*

# Release 1.3: the compact derivative
# A layout of release 1.1's RTL, from the patched copy, at 850 MHz on a smaller outline with spare
# cells. It runs the same stages in a build folder of its own with release 1.0's constraints and the
# settings in compact/settings.tcl. make compact-STAGE runs its flow up to STAGE.
COMPACT_MAKE = $(MAKE) BUILD_DIR=$(COMPACT_DIR) RTL_FILES="$(ECO_RTL_FILES)" LAYOUT_SETTINGS=compact/settings.tcl

.PHONY: compact
compact: eco-src
	$(COMPACT_MAKE) gds

compact-%: eco-src
	$(COMPACT_MAKE) $*

# The derivative's layout, and its spare cells highlighted
.PHONY: compact-picture
compact-picture: compact
	BUILD_DIR=$(COMPACT_DIR) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=6_final \
		openroad -gui -no_init -no_splash -exit flow/picture.tcl
	BUILD_DIR=$(COMPACT_DIR) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/spare_picture.tcl

# Release 1.4: CTRL.PAIR_SAME_WORD and CTRL.SPLIT_SEEN on the compact derivative
# The change is a second set of patches in eco2/, applied on top of release 1.1's in a copy of its
# own, and a layout of the twice-patched RTL on release 1.3's outline and pins with release 1.3's
# settings and spare cells. make eco2-STAGE runs its flow up to STAGE. Release 1.4 was first made
# in metal alone from release 1.3's spare cells, by flow/eco_split_seen.tcl, flow/eco_route_held.tcl,
# flow/def_splice.py, flow/eco_merge.tcl and flow/eco_split_seen_picture.tcl with the list
# eco2/used_spares.txt, which are no longer part of the build.
ECO2_NAME := $(DESIGN_NAME)_compact_eco2
ECO2_DIR := build/$(ECO2_NAME)
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))
# The scan and spare checks read a list of spares in use from the environment, empty for every
# layout that the build makes.
USED_SPARES ?=
export USED_SPARES
ECO2_RTL_FILES := $(RTL_FILES:%=$(ECO2_SRC)/%)

$(eval $(call stamp,eco2_src,$(ECO_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES),))
$(ECO2_SRC)/applied: $(STAMP_DIR)/eco2_src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for patch_file in $(ECO_PATCHES) $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch_file; done
	touch $@
$(ECO2_RTL_FILES): $(ECO2_SRC)/applied

ECO2_MAKE = $(MAKE) BUILD_DIR=$(ECO2_DIR) RTL_FILES="$(ECO2_RTL_FILES)" LAYOUT_SETTINGS=eco2/settings.tcl \
	LAYOUT_SETTINGS_BASE=compact/settings.tcl LAYOUT_REFERENCE=$(COMPACT_DIR)/2_floorplan.def

.PHONY: eco2 eco2-src
eco2-src: $(ECO2_SRC)/applied

# Release 1.3's floorplan gives the pins. The whole derivative comes first, so that no two builds
# write its folder at once.
eco2: eco2-src compact
	$(ECO2_MAKE) gds

eco2-%: eco2-src compact-floorplan
	$(ECO2_MAKE) $*

# Release 1.5: power recovery on the compact outline
# Release 1.4's function in the RTL and a new layout of the compact block. The sources are a third
# patch in lp/, applied on top of release 1.1's and release 1.4's in a copy of their own, after
# which an empty output queue slot keeps its stale store. The layout takes release 1.3's settings
# and pins and those of lp/settings.tcl. make lp-STAGE runs its flow up to STAGE.
LP_NAME := $(DESIGN_NAME)_compact_lp
LP_DIR := build/$(LP_NAME)
LP_SRC := $(LP_DIR)/src
LP_PATCHES := lp/outq_slot_rtl.patch
LP_RTL_FILES := $(RTL_FILES:%=$(LP_SRC)/%)

$(eval $(call stamp,lp_src,$(ECO_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES),))
$(LP_SRC)/applied: $(STAMP_DIR)/lp_src.sha
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb model $(LP_SRC)/
	for patch_file in $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES); do \
		patch -d $(LP_SRC) -p1 --no-backup-if-mismatch < $$patch_file; done
	touch $@
$(LP_RTL_FILES): $(LP_SRC)/applied

LP_SETTINGS ?= lp/settings.tcl
LP_MAKE = $(MAKE) BUILD_DIR=$(LP_DIR) RTL_FILES="$(LP_RTL_FILES)" LAYOUT_SETTINGS=$(LP_SETTINGS) \
	LAYOUT_SETTINGS_BASE=compact/settings.tcl LAYOUT_REFERENCE=$(COMPACT_DIR)/2_floorplan.def

.PHONY: lp lp-src
lp-src: $(LP_SRC)/applied

# Release 1.3's floorplan gives the pins, and its final layout the frozen start. The whole derivative
# comes first, so that no two builds write its folder at once.
lp: lp-src compact
	$(LP_MAKE) gds

lp-%: lp-src compact-floorplan
	$(LP_MAKE) $*

# Release 1.5's routed layout, scaled down for runs/compact_lp.png
.PHONY: eco2-picture
eco2-picture: eco2
	BUILD_DIR=$(ECO2_DIR) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=6_final \
		openroad -gui -no_init -no_splash -exit flow/picture.tcl
	convert $(ECO2_DIR)/6_final.png -resize 800x -colors 256 runs/compact_eco2.png

.PHONY: lp-picture
lp-picture: lp
	BUILD_DIR=$(LP_DIR) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=6_final \
		openroad -gui -no_init -no_splash -exit flow/picture.tcl
	convert $(LP_DIR)/6_final.png -resize 800x -colors 256 runs/compact_lp.png

# Release 1.6: four banks of the 64x64 register file
# Release 1.5's function at the pins, with the store entries in four banks of one master: two
# address banks and two data banks, all fakeregfile_64x64. The sources are a fourth patch in rf64/,
# applied on top of release 1.5's in a copy of their own, and the model's patch for release 1.6's
# address bank rule (specification, Release 1.6, Testbench). The layout takes release 1.5's settings,
# and those of rf64/settings.tcl for the bank rows. make rf64-STAGE runs its flow up to STAGE.
RF64_NAME := $(DESIGN_NAME)_compact_rf64
RF64_DIR := build/$(RF64_NAME)
RF64_SRC := $(RF64_DIR)/src
RF64_PATCHES := rf64/bank_map_rtl.patch rf64/bank_rule_model.patch
RF64_RTL_FILES := $(RTL_FILES:%=$(RF64_SRC)/%)

$(eval $(call stamp,rf64_src,$(ECO_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES) $(RF64_PATCHES),))
$(RF64_SRC)/applied: $(STAMP_DIR)/rf64_src.sha
	rm -rf $(RF64_SRC)
	mkdir -p $(RF64_SRC)
	cp -r rtl tb model $(RF64_SRC)/
	for patch_file in $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES) $(RF64_PATCHES); do \
		patch -d $(RF64_SRC) -p1 --no-backup-if-mismatch < $$patch_file; done
	touch $@
$(RF64_RTL_FILES): $(RF64_SRC)/applied

# rf64/settings.tcl sources release 1.5's settings, which source release 1.3's, so the stamps list
# all three.
RF64_SETTINGS ?= rf64/settings.tcl
RF64_MAKE = $(MAKE) BUILD_DIR=$(RF64_DIR) RTL_FILES="$(RF64_RTL_FILES)" LAYOUT_SETTINGS=$(RF64_SETTINGS) \
	LAYOUT_SETTINGS_BASE="lp/settings.tcl compact/settings.tcl" LAYOUT_REFERENCE=$(COMPACT_DIR)/2_floorplan.def

.PHONY: rf64 rf64-src
rf64-src: $(RF64_SRC)/applied

# Release 1.3's floorplan gives the pins, and its final layout the frozen start, as for release 1.5.
rf64: rf64-src compact
	$(RF64_MAKE) gds

rf64-%: rf64-src compact-floorplan
	$(RF64_MAKE) $*

# Release 1.6's routed layout, scaled down for runs/compact_rf64.png, and its banks labelled for
# runs/compact_rf64_banks.png
.PHONY: rf64-picture
rf64-picture: rf64
	BUILD_DIR=$(RF64_DIR) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=6_final \
		openroad -gui -no_init -no_splash -exit flow/picture.tcl
	convert $(RF64_DIR)/6_final.png -resize 800x -colors 256 runs/compact_rf64.png
	BUILD_DIR=$(RF64_DIR) LAYOUT_SETTINGS=$(RF64_SETTINGS) QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -no_splash -exit flow/bank_picture.tcl
	convert $(RF64_DIR)/6_final_banks.png -resize 800x -colors 256 runs/compact_rf64_banks.png

# Sign-off: the sign-off command on the layouts of releases 1.0 to 1.6, then the project's own checks of the
# targets that it does not measure, on all seven layouts. Every step runs; the target fails if any
# fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_OUT ?= build/signoff/$(DESIGN_NAME)
SIGNOFF_ECO_OUT ?= build/signoff/$(ECO_NAME)
SIGNOFF_FLAGS ?=
SIGNOFF_GRADE_OUT ?= build/signoff/$(GRADE_NAME)
SIGNOFF_COMPACT_OUT ?= build/signoff/$(COMPACT_NAME)
SIGNOFF_ECO2_OUT ?= build/signoff/$(ECO2_NAME)
SIGNOFF_LP_OUT ?= build/signoff/$(LP_NAME)
SIGNOFF_RF64_OUT ?= build/signoff/$(RF64_NAME)
signoff: gds eco grade compact eco2 lp rf64
	@status=0; \
	$(MAKE) -k -j $(SIGNOFF_SIDE_BY_SIDE) signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 \
		signoff-1.6 || status=1; \
	$(MAKE) -k project-checks || status=1; \
	exit $$status

# The seven configurations run side by side, SIGNOFF_SIDE_BY_SIDE at a time with SIGNOFF_JOBS each.
SIGNOFF_SIDE_BY_SIDE ?= 1
.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 signoff-1.6
signoff-1.0:
	signoff run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
signoff-1.1:
	signoff run signoff/$(ECO_NAME).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ECO_OUT) $(SIGNOFF_FLAGS)
signoff-1.2:
	signoff run signoff/$(GRADE_NAME).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_GRADE_OUT) $(SIGNOFF_FLAGS)
signoff-1.3:
	signoff run signoff/$(COMPACT_NAME).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_COMPACT_OUT) $(SIGNOFF_FLAGS)
signoff-1.4:
	signoff run signoff/$(ECO2_NAME).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ECO2_OUT) $(SIGNOFF_FLAGS)
signoff-1.5:
	signoff run signoff/$(LP_NAME).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_LP_OUT) $(SIGNOFF_FLAGS)
signoff-1.6:
	signoff run signoff/$(RF64_NAME).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RF64_OUT) $(SIGNOFF_FLAGS)

# Project checks on the final layouts
# layout-checks takes the layout's build folder as LAYOUT_DIR, the RTL it was built from as
# LAYOUT_RTL_FILES, and builds and checks the hand-off views of that layout.
.PHONY: project-checks project-checks-1.0 project-checks-1.1 project-checks-1.2 project-checks-1.3 project-checks-1.4 \
	project-checks-1.5 project-checks-1.6
project-checks: project-checks-1.0 project-checks-1.1 project-checks-1.2 project-checks-1.3 project-checks-1.4 \
	project-checks-1.5 project-checks-1.6
	@echo "project-checks: all passed on the seven layouts"

# The floorplan rules on a final layout of releases 1.0 to 1.2, whose chains the tree stage stitches
# again: $(call FINAL_RULES,BUILD_FOLDER,SETTINGS_FILE)
FINAL_RULES = @mkdir -p $(1)/checks/final; BUILD_DIR=$(1) LAYOUT_SETTINGS=$(2) PLACED_DEF=$(1)/6_final.def \
	openroad -no_init -no_splash -exit checks/floorplan_rules.tcl 2>&1 | tee $(1)/checks/final/floorplan_rules.log

# Release 1.0's checks also run the register port's power-up bench on every release's RTL, and
# once on the register port before its mend, where it must fail.
project-checks-1.0: gds
	$(MAKE) -k layout-checks LAYOUT_DIR=$(BUILD_DIR) VIEW_DIR=$(BUILD_DIR)
	$(MAKE) powerup-check-netlist POWERUP_NETLIST=$(BUILD_DIR)/6_final.v CHECK_BASE=$(BUILD_DIR) POWERUP_RELEASE=1.0
	$(call FINAL_RULES,$(BUILD_DIR),)
	$(MAKE) powerup-check-rtl powerup-check-premend

project-checks-1.1: eco
	$(ECO_MAKE) -k layout-checks LAYOUT_DIR=$(ECO_DIR) VIEW_DIR=$(ECO_DIR) LAYOUT_RTL_FILES="$(ECO_RTL_FILES)"
	$(MAKE) powerup-check-netlist POWERUP_NETLIST=$(ECO_DIR)/6_final.v CHECK_BASE=$(ECO_DIR) POWERUP_RELEASE=1.1
	$(call FINAL_RULES,$(ECO_DIR),eco/settings.tcl)

# The grade's checks and views take its constraints, so its timing models are at 950 MHz.
project-checks-1.2: grade
	$(GRADE_MAKE) -k layout-checks LAYOUT_DIR=$(GRADE_DIR) VIEW_DIR=$(GRADE_DIR) LAYOUT_RTL_FILES="$(GRADE_RTL_FILES)"
	$(MAKE) powerup-check-netlist POWERUP_NETLIST=$(GRADE_DIR)/6_final.v CHECK_BASE=$(GRADE_DIR) POWERUP_RELEASE=1.2
	$(call FINAL_RULES,$(GRADE_DIR),grade950/settings.tcl)
	$(MAKE) filter-mask-check filter-mask-mutant grade-drop

# The compact derivative's checks add the floorplan rules on its final layout, its spare cells and
# its drop by the flow's own grid analysis.
project-checks-1.3: compact
	$(COMPACT_MAKE) -k layout-checks LAYOUT_DIR=$(COMPACT_DIR) VIEW_DIR=$(COMPACT_DIR) LAYOUT_RTL_FILES="$(ECO_RTL_FILES)"
	$(MAKE) powerup-check-netlist POWERUP_NETLIST=$(COMPACT_DIR)/6_final.v CHECK_BASE=$(COMPACT_DIR) POWERUP_RELEASE=1.3
	$(MAKE) -k compact-rules compact-spares compact-drop

COMPACT_CHECK_DIR := $(COMPACT_DIR)/checks/final
COMPACT_CHECK = @mkdir -p $(COMPACT_CHECK_DIR); BUILD_DIR=$(COMPACT_DIR) LAYOUT_SETTINGS=compact/settings.tcl $(2) \
	openroad -no_init -no_splash -exit $(1) 2>&1 | tee $(COMPACT_CHECK_DIR)/$@.log

.PHONY: compact-rules compact-spares compact-drop
compact-rules: compact
	$(call COMPACT_CHECK,checks/floorplan_rules.tcl,PLACED_DEF=$(COMPACT_DIR)/6_final.def)

compact-spares: compact
	@mkdir -p $(COMPACT_CHECK_DIR)
	BUILD_DIR=$(COMPACT_DIR) LAYOUT_SETTINGS=compact/settings.tcl SPARE_ODB=$(COMPACT_DIR)/6_final.odb \
		$(PNR) checks/spare_cells.tcl 2>&1 | tee $(COMPACT_CHECK_DIR)/$@.log

# The drop with the banks' allowances as locked, from sign-off's instance powers on the workload
COMPACT_POWER_TABLE ?= $(SIGNOFF_COMPACT_OUT)/power/instances.tsv
compact-drop: compact
	@mkdir -p $(COMPACT_DIR)/reports
	BUILD_DIR=$(COMPACT_DIR) CHECK_POWER=$(COMPACT_POWER_TABLE) CHECK_REPORT=$(COMPACT_DIR)/reports/grid_drop_locked.rpt \
		$(PNR) checks/grid_drop.tcl > $(COMPACT_DIR)/reports/grid_drop_locked.log 2>&1 || \
		{ tail -n 3 $(COMPACT_DIR)/reports/grid_drop_locked.log; exit 1; }
	tail -n 3 $(COMPACT_DIR)/reports/grid_drop_locked.log

# Release 1.4's checks are the derivative's on its own layout, with the banks held to release 1.3's
# places.
project-checks-1.4: eco2
	$(ECO2_MAKE) -k layout-checks LAYOUT_DIR=$(ECO2_DIR) VIEW_DIR=$(ECO2_DIR) LAYOUT_RTL_FILES="$(ECO2_RTL_FILES)"
	$(MAKE) powerup-check-netlist POWERUP_NETLIST=$(ECO2_DIR)/6_final.v CHECK_BASE=$(ECO2_DIR) POWERUP_RELEASE=1.4
	$(MAKE) -k eco2-rules eco2-spares eco2-drop

ECO2_CHECK_DIR := $(ECO2_DIR)/checks/final

.PHONY: eco2-rules eco2-spares eco2-drop
eco2-rules: eco2
	@mkdir -p $(ECO2_CHECK_DIR)
	BUILD_DIR=$(ECO2_DIR) LAYOUT_SETTINGS=eco2/settings.tcl PLACED_DEF=$(ECO2_DIR)/6_final.def \
		BANK_REFERENCE_DEF=$(COMPACT_DIR)/6_final.def openroad -no_init -no_splash -exit checks/floorplan_rules.tcl 2>&1 \
		| tee $(ECO2_CHECK_DIR)/$@.log

eco2-spares: eco2
	@mkdir -p $(ECO2_CHECK_DIR)
	BUILD_DIR=$(ECO2_DIR) LAYOUT_SETTINGS=eco2/settings.tcl SPARE_ODB=$(ECO2_DIR)/6_final.odb \
		$(PNR) checks/spare_cells.tcl 2>&1 | tee $(ECO2_CHECK_DIR)/$@.log

ECO2_POWER_TABLE ?= $(SIGNOFF_ECO2_OUT)/power/instances.tsv
eco2-drop: eco2
	@mkdir -p $(ECO2_DIR)/reports
	BUILD_DIR=$(ECO2_DIR) CHECK_POWER=$(ECO2_POWER_TABLE) CHECK_REPORT=$(ECO2_DIR)/reports/grid_drop_locked.rpt \
		$(PNR) checks/grid_drop.tcl > $(ECO2_DIR)/reports/grid_drop_locked.log 2>&1 || \
		{ tail -n 3 $(ECO2_DIR)/reports/grid_drop_locked.log; exit 1; }
	tail -n 3 $(ECO2_DIR)/reports/grid_drop_locked.log

# Release 1.5's checks are the derivative's on its own layout, with the banks held to release 1.3's
# places.
project-checks-1.5: lp
	$(LP_MAKE) -k layout-checks LAYOUT_DIR=$(LP_DIR) VIEW_DIR=$(LP_DIR) LAYOUT_RTL_FILES="$(LP_RTL_FILES)"
	$(MAKE) powerup-check-netlist POWERUP_NETLIST=$(LP_DIR)/6_final.v CHECK_BASE=$(LP_DIR) POWERUP_RELEASE=1.5
	$(MAKE) -k lp-rules lp-spares lp-drop

LP_CHECK_DIR := $(LP_DIR)/checks/final

.PHONY: lp-rules lp-spares lp-drop
lp-rules: lp
	@mkdir -p $(LP_CHECK_DIR)
	BUILD_DIR=$(LP_DIR) LAYOUT_SETTINGS=lp/settings.tcl PLACED_DEF=$(LP_DIR)/6_final.def \
		BANK_REFERENCE_DEF=$(COMPACT_DIR)/6_final.def openroad -no_init -no_splash -exit checks/floorplan_rules.tcl 2>&1 \
		| tee $(LP_CHECK_DIR)/$@.log

lp-spares: lp
	@mkdir -p $(LP_CHECK_DIR)
	BUILD_DIR=$(LP_DIR) LAYOUT_SETTINGS=lp/settings.tcl SPARE_ODB=$(LP_DIR)/6_final.odb \
		$(PNR) checks/spare_cells.tcl 2>&1 | tee $(LP_CHECK_DIR)/$@.log

LP_POWER_TABLE ?= $(SIGNOFF_LP_OUT)/power/instances.tsv
lp-drop: lp
	@mkdir -p $(LP_DIR)/reports
	BUILD_DIR=$(LP_DIR) CHECK_POWER=$(LP_POWER_TABLE) CHECK_REPORT=$(LP_DIR)/reports/grid_drop_locked.rpt \
		$(PNR) checks/grid_drop.tcl > $(LP_DIR)/reports/grid_drop_locked.log 2>&1 || \
		{ tail -n 3 $(LP_DIR)/reports/grid_drop_locked.log; exit 1; }
	tail -n 3 $(LP_DIR)/reports/grid_drop_locked.log

# Release 1.6's checks are the derivative's on its own layout. Its banks are new, so the floorplan
# rules hold them to the places that its own floorplan gave them.
# The units whose registers keep their values are proved against release 1.5's one by one.
project-checks-1.6: rf64
	$(RF64_MAKE) -k layout-checks LAYOUT_DIR=$(RF64_DIR) VIEW_DIR=$(RF64_DIR) LAYOUT_RTL_FILES="$(RF64_RTL_FILES)"
	$(MAKE) powerup-check-netlist POWERUP_NETLIST=$(RF64_DIR)/6_final.v CHECK_BASE=$(RF64_DIR) POWERUP_RELEASE=1.6
	$(MAKE) -k rf64-rules rf64-spares rf64-drop unit-equiv
	$(RF64_MAKE) capture-check CAPTURE_NETLIST=$(RF64_DIR)/6_final.v CHECK_BASE=$(RF64_DIR)

RF64_CHECK_DIR := $(RF64_DIR)/checks/final

.PHONY: rf64-rules rf64-spares rf64-drop
rf64-rules: rf64
	@mkdir -p $(RF64_CHECK_DIR)
	BUILD_DIR=$(RF64_DIR) LAYOUT_SETTINGS=$(RF64_SETTINGS) PLACED_DEF=$(RF64_DIR)/6_final.def \
		BANK_REFERENCE_DEF=$(RF64_DIR)/2_floorplan.def openroad -no_init -no_splash -exit checks/floorplan_rules.tcl 2>&1 \
		| tee $(RF64_CHECK_DIR)/$@.log

rf64-spares: rf64
	@mkdir -p $(RF64_CHECK_DIR)
	BUILD_DIR=$(RF64_DIR) LAYOUT_SETTINGS=$(RF64_SETTINGS) SPARE_ODB=$(RF64_DIR)/6_final.odb \
		$(PNR) checks/spare_cells.tcl 2>&1 | tee $(RF64_CHECK_DIR)/$@.log

RF64_POWER_TABLE ?= $(SIGNOFF_RF64_OUT)/power/instances.tsv
rf64-drop: rf64
	@mkdir -p $(RF64_DIR)/reports
	BUILD_DIR=$(RF64_DIR) CHECK_POWER=$(RF64_POWER_TABLE) CHECK_REPORT=$(RF64_DIR)/reports/grid_drop_locked.rpt \
		$(PNR) checks/grid_drop.tcl > $(RF64_DIR)/reports/grid_drop_locked.log 2>&1 || \
		{ tail -n 3 $(RF64_DIR)/reports/grid_drop_locked.log; exit 1; }
	tail -n 3 $(RF64_DIR)/reports/grid_drop_locked.log

# The grade's static drop by the flow's own grid analysis, from sign-off's instance powers on the
# workload, with the banks' allowances as locked and as scaled to 950 MHz
GRADE_POWER_TABLE ?= $(SIGNOFF_GRADE_OUT)/power/instances.tsv
.PHONY: grade-drop
grade-drop: grade
	@status=0; \
	for allowance in locked scaled; do \
		case $$allowance in \
			locked) banks="fakeregfile_64x64 3.0 fakeregfile_32x46 2.0" ;; \
			scaled) banks="fakeregfile_64x64 3.35 fakeregfile_32x46 2.24" ;; \
		esac; \
		BUILD_DIR=$(GRADE_DIR) CHECK_POWER=$(GRADE_POWER_TABLE) CHECK_BANK_MW="$$banks" \
			CHECK_REPORT=$(GRADE_DIR)/reports/grid_drop_$$allowance.rpt \
			$(PNR) checks/grid_drop.tcl > $(GRADE_DIR)/reports/grid_drop_$$allowance.log 2>&1 || status=1; \
		tail -n 3 $(GRADE_DIR)/reports/grid_drop_$$allowance.log; \
	done; \
	exit $$status

PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_DIR ?= $(BUILD_DIR)
LAYOUT_RTL_FILES ?= $(RTL_FILES)
FINAL_CHECK_DIR := $(LAYOUT_DIR)/checks/final

# Setup and hold by path class on a routed layout, one session per corner and mode, for the run records
# of the grade: make timing-classes LAYOUT_DIR=build/jibe_sq_eco1 CLASS_SDC=$(GRADE_SDC_FILE)
CLASS_SDC ?= $(SDC_FILE)
CLASS_DIR = $(LAYOUT_DIR)/reports/classes
.PHONY: timing-classes
timing-classes: $(foreach corner,slow typical fast,$(foreach mode,func shift,timing-classes-$(mode)-$(corner)))
timing-classes-%: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(CLASS_DIR)
	mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	sdc=$$( [ $$mode = func ] && echo $(CLASS_SDC) || echo $(SHIFT_SDC_FILE) ); \
	BUILD_DIR=$(LAYOUT_DIR) CHECK_CORNER=$$corner CHECK_SDC=$$sdc CHECK_REPORT=$(CLASS_DIR)/$*.rpt \
		$(PNR) checks/timing_classes.tcl > $(CLASS_DIR)/$*.log 2>&1

.PHONY: layout-checks clock-check slvt-check grid-check gds-check final-scan-check final-reset-check final-equiv
layout-checks: clock-check slvt-check grid-check gds-check final-scan-check final-reset-check final-equiv \
	handoff handoff-check
	@echo "layout-checks: all passed on $(LAYOUT_DIR)"

LAYOUT_CHECK = @mkdir -p $(FINAL_CHECK_DIR); BUILD_DIR=$(LAYOUT_DIR) $(PNR) $(1) 2>&1 | tee $(FINAL_CHECK_DIR)/$@.log

clock-check: $(LAYOUT_DIR)/6_final.def
	$(call LAYOUT_CHECK,checks/clock_tree.tcl)

slvt-check: $(LAYOUT_DIR)/6_final.def
	$(call LAYOUT_CHECK,checks/slvt_share.tcl)

grid-check: $(LAYOUT_DIR)/6_final.def
	$(call LAYOUT_CHECK,checks/grid_tracks.tcl)

gds-check: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(FINAL_CHECK_DIR)
	$(PYTHON) checks/gds_layers.py $< 2>&1 | tee $(FINAL_CHECK_DIR)/$@.log

final-scan-check: $(LAYOUT_DIR)/6_final.v
	$(MAKE) scan-check SCAN_NETLIST=$< CHECK_BASE=$(LAYOUT_DIR)

final-reset-check: $(LAYOUT_DIR)/6_final.v
	$(MAKE) reset-check-place RESET_PLACED_NETLIST=$< CHECK_BASE=$(LAYOUT_DIR)

final-equiv: $(LAYOUT_DIR)/6_final.v
	$(MAKE) equiv EQUIV_NETLIST=$< EQUIV_BASE=$(LAYOUT_DIR) EQUIV_RTL_FILES="$(LAYOUT_RTL_FILES)"

# Equivalence, scan shift and reset simulations
include tools/equiv.mk tools/checks.mk

# Power estimate of a layout stage on the workload
# make power-estimate POWER_DIR=build/X POWER_STAGE=4_cts writes the netlist of build/X/4_cts.odb,
# simulates it on the workload, and reports its power at the typical corner with the banks'
# allowances in build/X/reports/power_4_cts.rpt, and by instance in power_4_cts.tsv. POWER_DB reads
# the stage from another database, and everything is still written below POWER_DIR. The layout's
# own settings go in LAYOUT_SETTINGS, as for its stages.
POWER_DIR ?= $(BUILD_DIR)
POWER_STAGE ?= 6_final
POWER_DB ?= $(POWER_DIR)/$(POWER_STAGE).odb
POWER_WORK := $(POWER_DIR)/power
POWER_NETLIST := $(POWER_WORK)/$(POWER_STAGE).v
POWER_ACTIVITY := $(POWER_WORK)/$(POWER_STAGE).saif
POWER_REPORTS := $(POWER_DIR)/reports/power_$(POWER_STAGE).rpt $(POWER_DIR)/reports/power_$(POWER_STAGE).tsv
# the routed stage's extraction that the script reads, if any
POWER_SPEF := $(firstword $(wildcard $(basename $(POWER_DB))_typical.spef $(basename $(POWER_DB))_slow.spef))
POWER_ENV = BUILD_DIR=$(POWER_DIR) POWER_STAGE=$(POWER_STAGE) POWER_DB=$(POWER_DB)

$(eval $(call stamp,netlist_$(POWER_STAGE),flow/power_estimate.tcl $(POWER_DB) $(SETTINGS_FILES) $(PLATFORM_TECH_LEF),\
	$(SETTINGS) $(PNR),$(POWER_WORK)/stamps))
$(POWER_NETLIST): $(POWER_WORK)/stamps/netlist_$(POWER_STAGE).sha
	$(POWER_ENV) POWER_NETLIST=$@ $(PNR) flow/power_estimate.tcl 2>&1 | tee $(POWER_WORK)/$(POWER_STAGE)_netlist.log

include tools/power.mk

$(eval $(call stamp,power_$(POWER_STAGE),flow/power_estimate.tcl $(POWER_DB) $(POWER_SPEF) $(POWER_ACTIVITY) \
	$(SDC_FILES) $(SETTINGS_FILES) $(PLATFORM_TECH_LEF) $(TYPICAL_LIB_FILES) $(MACRO_LIB_FILES),\
	$(SETTINGS) $(PNR) $(POWER_SCOPE),$(POWER_WORK)/stamps))
$(POWER_REPORTS) &: $(POWER_WORK)/stamps/power_$(POWER_STAGE).sha
	$(POWER_ENV) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SCOPE=$(POWER_SCOPE) $(PNR) flow/power_estimate.tcl 2>&1 \
		| tee $(POWER_WORK)/$(POWER_STAGE)_power.log

.PHONY: power-estimate
power-estimate: $(POWER_REPORTS)
	@head -n 1 $<

# The protocol models build on their own
ifneq ($(wildcard proto/model.mk),)
include proto/model.mk
else
model:
	@echo "model: proto/model.mk is missing" >&2
	@exit 1
endif

clean:
	rm -rf $(BUILD_DIR) $(ECO_DIR) $(KIT_DIR)

# Continuous integration
# The function checks run beside the flow; each sign-off run has its own folder.
CI_DIR := build/ci
SIGNOFF_JOBS ?= 6

.PHONY: ci ci-function ci-function-eco ci-function-grade ci-function-compact ci-function-eco2 ci-layout ci-checks
# The longest steps come first, so that make starts them first.
CI_STEPS := ci-function-rf64 ci-function ci-function-eco ci-function-grade ci-function-compact \
	ci-function-eco2 ci-function-lp ci-layout ci-checks ci-layout-eco ci-checks-eco ci-layout-grade ci-checks-grade \
	ci-layout-compact ci-checks-compact ci-layout-eco2 ci-checks-eco2 ci-layout-lp ci-checks-lp ci-layout-rf64 ci-checks-rf64
ci: $(CI_STEPS)
	@echo "ci: all steps passed"
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

ci-function:
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(CI_DIR)/function 2>&1 | tee $(CI_DIR)/function.log

# Release 1.1's function checks run on the patched RTL and testbench.
ci-function-eco: eco-src
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(ECO_NAME).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(CI_DIR)/function_eco 2>&1 | tee $(CI_DIR)/function_eco.log

# The grade's function checks, on the patched copy like release 1.1's
# The filter's mask sweep catches a mutant that the grade's draw leaves alive.
ci-function-grade: eco-src
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(GRADE_NAME).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(CI_DIR)/function_grade 2>&1 | tee $(CI_DIR)/function_grade.log
	$(MAKE) filter-mask-check filter-mask-mutant

# The compact derivative's function checks, on the patched copy with the filter's mask sweep as an
# extra bench
ci-function-compact: eco-src
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(COMPACT_NAME).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(CI_DIR)/function_compact 2>&1 | tee $(CI_DIR)/function_compact.log

# Release 1.4's function checks, on the twice-patched copy, with the same extra bench
ci-function-eco2: eco2-src
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(ECO2_NAME).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(CI_DIR)/function_eco2 2>&1 | tee $(CI_DIR)/function_eco2.log

ci-function-lp: lp-src
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(LP_NAME).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(CI_DIR)/function_lp 2>&1 | tee $(CI_DIR)/function_lp.log

.PHONY: ci-function-rf64
ci-function-rf64: rf64-src
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(RF64_NAME).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(CI_DIR)/function_rf64 2>&1 | tee $(CI_DIR)/function_rf64.log

ci-checks: ci-flow
	$(MAKE) equiv reset-check scan-check powerup-check-rtl

# Release 1.1's flow through placement, its floorplan rules, early sign-off run and equivalence
.PHONY: ci-layout-eco ci-checks-eco
ci-layout-eco: eco-src floorplan
	@mkdir -p $(CI_DIR)
	$(ECO_MAKE) ci-flow
	BUILD_DIR=$(ECO_DIR) LAYOUT_SETTINGS=eco/settings.tcl openroad -no_init -no_splash -exit \
		checks/floorplan_rules.tcl 2>&1 | tee $(CI_DIR)/floorplan_rules_eco.log
	signoff run signoff/$(ECO_NAME).toml -j $(SIGNOFF_JOBS) --early $(ECO_DIR)/3_place.def \
		--out $(CI_DIR)/early_eco 2>&1 | tee $(CI_DIR)/early_eco.log

ci-checks-eco: ci-layout-eco
	$(ECO_MAKE) equiv

# The grade's flow through placement, its floorplan rules, early sign-off run and equivalence
.PHONY: ci-layout-grade ci-checks-grade
ci-layout-grade: eco-src floorplan
	@mkdir -p $(CI_DIR)
	$(GRADE_MAKE) ci-flow
	BUILD_DIR=$(GRADE_DIR) LAYOUT_SETTINGS=grade950/settings.tcl openroad -no_init -no_splash -exit \
		checks/floorplan_rules.tcl 2>&1 | tee $(CI_DIR)/floorplan_rules_grade.log
	signoff run signoff/$(GRADE_NAME).toml -j $(SIGNOFF_JOBS) --early $(GRADE_DIR)/3_place.def \
		--out $(CI_DIR)/early_grade 2>&1 | tee $(CI_DIR)/early_grade.log

ci-checks-grade: ci-layout-grade
	$(GRADE_MAKE) equiv

ci-layout: ci-flow
	@mkdir -p $(CI_DIR)
	openroad -no_init -no_splash -exit checks/floorplan_rules.tcl 2>&1 | tee $(CI_DIR)/floorplan_rules.log
	signoff run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/3_place.def \
		--out $(CI_DIR)/early 2>&1 | tee $(CI_DIR)/early.log

# The compact derivative's flow through placement, its floorplan rules and spare cells, early
# sign-off run and equivalence
.PHONY: ci-layout-compact ci-checks-compact
ci-layout-compact: eco-src compact-floorplan
	@mkdir -p $(CI_DIR)
	$(COMPACT_MAKE) ci-flow
	BUILD_DIR=$(COMPACT_DIR) LAYOUT_SETTINGS=compact/settings.tcl openroad -no_init -no_splash -exit \
		checks/floorplan_rules.tcl 2>&1 | tee $(CI_DIR)/floorplan_rules_compact.log
	BUILD_DIR=$(COMPACT_DIR) LAYOUT_SETTINGS=compact/settings.tcl SPARE_DEF=$(COMPACT_DIR)/3_place.def \
		openroad -no_init -no_splash -exit checks/spare_cells.tcl 2>&1 | tee $(CI_DIR)/spare_cells_compact.log
	signoff run signoff/$(COMPACT_NAME).toml -j $(SIGNOFF_JOBS) --early $(COMPACT_DIR)/3_place.def \
		--out $(CI_DIR)/early_compact 2>&1 | tee $(CI_DIR)/early_compact.log

ci-checks-compact: ci-layout-compact
	$(COMPACT_MAKE) equiv

# Release 1.4 through placement: floorplan rules with release 1.3's bank places, spare cells, early
# sign-off, and equivalence of the placed netlist
.PHONY: ci-layout-eco2 ci-checks-eco2
ci-layout-eco2: eco2-src compact-floorplan
	@mkdir -p $(CI_DIR)
	$(ECO2_MAKE) ci-flow
	BUILD_DIR=$(ECO2_DIR) LAYOUT_SETTINGS=eco2/settings.tcl BANK_REFERENCE_DEF=$(COMPACT_DIR)/2_floorplan.def \
		openroad -no_init -no_splash -exit checks/floorplan_rules.tcl 2>&1 | tee $(CI_DIR)/floorplan_rules_eco2.log
	BUILD_DIR=$(ECO2_DIR) LAYOUT_SETTINGS=eco2/settings.tcl SPARE_DEF=$(ECO2_DIR)/3_place.def \
		openroad -no_init -no_splash -exit checks/spare_cells.tcl 2>&1 | tee $(CI_DIR)/spare_cells_eco2.log
	signoff run signoff/$(ECO2_NAME).toml -j $(SIGNOFF_JOBS) --early $(ECO2_DIR)/3_place.def \
		--out $(CI_DIR)/early_eco2 2>&1 | tee $(CI_DIR)/early_eco2.log

ci-checks-eco2: ci-layout-eco2
	$(ECO2_MAKE) equiv

# Release 1.5 through placement: floorplan rules with release 1.3's bank places, spare cells, early
# sign-off, and equivalence of the placed netlist
ci-layout-lp: lp-src compact-floorplan
	@mkdir -p $(CI_DIR)
	$(LP_MAKE) ci-flow
	BUILD_DIR=$(LP_DIR) LAYOUT_SETTINGS=lp/settings.tcl BANK_REFERENCE_DEF=$(COMPACT_DIR)/2_floorplan.def \
		openroad -no_init -no_splash -exit checks/floorplan_rules.tcl 2>&1 | tee $(CI_DIR)/floorplan_rules_lp.log
	BUILD_DIR=$(LP_DIR) LAYOUT_SETTINGS=lp/settings.tcl SPARE_DEF=$(LP_DIR)/3_place.def \
		openroad -no_init -no_splash -exit checks/spare_cells.tcl 2>&1 | tee $(CI_DIR)/spare_cells_lp.log
	signoff run signoff/$(LP_NAME).toml -j $(SIGNOFF_JOBS) --early $(LP_DIR)/3_place.def \
		--out $(CI_DIR)/early_lp 2>&1 | tee $(CI_DIR)/early_lp.log

ci-checks-lp: ci-layout-lp
	$(LP_MAKE) equiv

# Release 1.6 through placement: floorplan rules with the banks where its own floorplan put them,
# spare cells, early sign-off, and equivalence of the placed netlist
.PHONY: ci-layout-rf64 ci-checks-rf64
ci-layout-rf64: rf64-src compact-floorplan
	@mkdir -p $(CI_DIR)
	$(RF64_MAKE) ci-flow
	BUILD_DIR=$(RF64_DIR) LAYOUT_SETTINGS=$(RF64_SETTINGS) BANK_REFERENCE_DEF=$(RF64_DIR)/2_floorplan.def \
		openroad -no_init -no_splash -exit checks/floorplan_rules.tcl 2>&1 | tee $(CI_DIR)/floorplan_rules_rf64.log
	BUILD_DIR=$(RF64_DIR) LAYOUT_SETTINGS=$(RF64_SETTINGS) SPARE_DEF=$(RF64_DIR)/3_place.def \
		openroad -no_init -no_splash -exit checks/spare_cells.tcl 2>&1 | tee $(CI_DIR)/spare_cells_rf64.log
	signoff run signoff/$(RF64_NAME).toml -j $(SIGNOFF_JOBS) --early $(RF64_DIR)/3_place.def \
		--out $(CI_DIR)/early_rf64 2>&1 | tee $(CI_DIR)/early_rf64.log

ci-checks-rf64: ci-layout-rf64 lp-src
	$(RF64_MAKE) equiv capture-check
	$(MAKE) unit-equiv
