# ==============================================================================
# Makefile - Narbonne-FHD build targets
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 6
export FLOW_HOME NUM_CORES

FLOW_STAGES := synth floorplan pins macros taps pdn scan_swap global_place place scan_stitch cts \
               global_route route eco final extract gds abstract image
PART_FLOW   := build/flow/nfhd_part
TOP_FLOW    := build/flow/nfhd_top

.DEFAULT_GOAL := help

.PHONY: FORCE
FORCE:

ifeq ($(LEVEL),)

.PHONY: help
help:
	@echo "part-STAGE   run nfhd_part up to STAGE"
	@echo "top-STAGE    run nfhd_top up to STAGE, after the partition's views"
	@echo "STAGE        one of: $(FLOW_STAGES)"
	@echo "model        Murphi models of the scoreboard"
	@echo "ci           the test command"
	@echo "views        hand-off views of both levels in build/views"
	@echo "signoff      both levels to GDS, sign-off runs and the own checks (hours)"

# ------------------------------------------------------------------------------
# Murphi models of the scoreboard (outside CI)
# ------------------------------------------------------------------------------

.PHONY: model model-planted
model model-planted:
	$(MAKE) --no-print-directory -C model $@

# ------------------------------------------------------------------------------
# Physical flow
# ------------------------------------------------------------------------------

# Each level runs in a make of its own, which reads the level's config.mk and
# runs the stage rules below.
.PHONY: $(addprefix part-,$(FLOW_STAGES)) $(addprefix top-,$(FLOW_STAGES))
$(addprefix part-,$(FLOW_STAGES)): part-%:
	$(MAKE) --no-print-directory LEVEL=nfhd_part $*

top-synth:
	$(MAKE) --no-print-directory LEVEL=nfhd_top synth

# The top is laid out on the routed partition's abstract and timing views, so
# that its obstructions, pins and clock latency are those of the hand-off
TOP_LAYOUT_STAGES := floorplan pins macros taps pdn scan_swap global_place place scan_stitch cts \
                     global_route route eco final extract abstract image

$(addprefix top-,$(TOP_LAYOUT_STAGES)): top-%:
	$(MAKE) --no-print-directory LEVEL=nfhd_part abstract
	$(MAKE) --no-print-directory LEVEL=nfhd_top $*

top-gds:
	$(MAKE) --no-print-directory LEVEL=nfhd_part abstract gds
	$(MAKE) --no-print-directory LEVEL=nfhd_top gds

# Databases that other targets read, brought up to date by their level
$(PART_FLOW)/2_floorplan.odb: FORCE
	$(MAKE) --no-print-directory LEVEL=nfhd_part scan_swap

$(PART_FLOW)/3_1_global_place.odb: FORCE
	$(MAKE) --no-print-directory LEVEL=nfhd_part global_place

$(PART_FLOW)/3_place.odb: FORCE
	$(MAKE) --no-print-directory LEVEL=nfhd_part place

# After global placement, so that a parallel make builds that once
$(PART_FLOW)/3_3_scan_stitch.odb: $(PART_FLOW)/3_1_global_place.odb FORCE
	$(MAKE) --no-print-directory LEVEL=nfhd_part scan_stitch

$(TOP_FLOW)/1_synth.v: FORCE
	$(MAKE) --no-print-directory LEVEL=nfhd_top synth

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_OUT    = build/ci
CI_CHECKS = lock,design,bench,coverage,mutants
CI_STEPS  = ci-function-part ci-function-top ci-check-fsm ci-check-place ci-early-part ci-early-top ci-floorplan-part

# CI takes the partition through global placement. Each step leaves a marker
# when it passes. An own script whose key stands in signoff/pending counts as
# open, not failed. The two mutant runs take four threads each, so the
# partition's flow takes six.
open_row = { grep -Eq '^$(1)[[:space:]]' signoff/pending && echo "ci: $(1) fails, and is listed in signoff/pending"; }

ci: NUM_CORES = 6
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	-@$(MAKE) --no-print-directory -k -j3 $(CI_STEPS)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if [ -e $(CI_OUT)/$$step.passed ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function-part:
	signoff run signoff/nfhd_part.toml --only $(CI_CHECKS) --out $(CI_OUT)/function_part -j 4
	@touch $(CI_OUT)/$@.passed

ci-function-top:
	signoff run signoff/nfhd_top.toml --only $(CI_CHECKS) --out $(CI_OUT)/function_top -j 4
	@touch $(CI_OUT)/$@.passed

ci-check-fsm:
	$(MAKE) --no-print-directory check-fsm
	@touch $(CI_OUT)/$@.passed

ci-check-place: $(PART_FLOW)/3_1_global_place.odb
	PLACE_ODB=$< PLACE_SDC=constraints/nfhd_part.sdc openroad -no_init -exit scripts/check_place.tcl \
	    || $(call open_row,check_place)
	@touch $(CI_OUT)/$@.passed

ci-early-part: $(PART_FLOW)/3_1_global_place.odb
	signoff run signoff/nfhd_part.toml --early $< --out $(CI_OUT)/early_part -j 4
	@touch $(CI_OUT)/$@.passed

ci-early-top: $(TOP_FLOW)/1_synth.v
	signoff run signoff/nfhd_top.toml --early $< --out $(CI_OUT)/early_top -j 4
	@touch $(CI_OUT)/$@.passed

# The stitched database: global placement still overlaps the halos and has no
# chains
ci-floorplan-part: $(PART_FLOW)/3_3_scan_stitch.odb
	LEVEL=nfhd_part PLACED_ODB=$< START_ODB=$(PART_FLOW)/2_6_scan_swap.odb FLOW_CONFIG=flow/nfhd_part/config.mk \
	    openroad -no_init -exit scripts/check_floorplan.tcl || $(call open_row,check_floorplan)
	@touch $(CI_OUT)/$@.passed

.PHONY: ci $(CI_STEPS)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Both levels to GDS and the partition's views, then the sign-off command on
# each level and the project's own checks. Each step leaves a marker: passed,
# or open where its key stands in signoff/pending (a sign-off run that ends
# SIGNOFF OPEN counts as open). Any other result fails make signoff.
SIGNOFF_OUT   = build/signoff_steps
SIGNOFF_JOBS ?= 8
SIGNOFF_STEPS = signoff-part signoff-top scan-flush-part scan-flush-top check-fourstate check-latency \
                check-physical check-scan-paths check-fsm check-ir check-bumps flat-timing boundary-skew

signoff:
	$(MAKE) --no-print-directory part-gds part-abstract top-gds views
	@rm -rf $(SIGNOFF_OUT) && mkdir -p $(SIGNOFF_OUT)
	-@$(MAKE) --no-print-directory -k $(addprefix step-,$(SIGNOFF_STEPS))
	@passed=0; open=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    if [ -e $(SIGNOFF_OUT)/$$step.passed ]; then passed=$$((passed + 1)); \
	    elif [ -e $(SIGNOFF_OUT)/$$step.open ]; then open=$$((open + 1)); echo "signoff: $$step open"; \
	    else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0

# A sign-off run: its verdict line decides the marker
define signoff_level
	-signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_OUT)/$(1).log
	@verdict=$$(grep -Eo 'SIGNOFF [A-Z]+' $(SIGNOFF_OUT)/$(1).log | tail -n 1); \
	echo "$(1): $$verdict"; \
	case "$$verdict" in \
	    "SIGNOFF PASS") touch $(SIGNOFF_OUT)/$@.passed ;; \
	    "SIGNOFF OPEN") touch $(SIGNOFF_OUT)/$@.open ;; \
	esac
endef

# An own check: passes, or is open where signoff/pending lists its key
define own_check
	@if $(MAKE) --no-print-directory $(1); then touch $(SIGNOFF_OUT)/$@.passed; \
	elif grep -Eq '^$(2)[[:space:]]' signoff/pending; then \
	    echo "$(2) fails, and is listed in signoff/pending"; touch $(SIGNOFF_OUT)/$@.open; fi
endef

step-signoff-part:
	$(call signoff_level,nfhd_part)

# The top's levels check reads the partition's run
step-signoff-top: | step-signoff-part
	$(call signoff_level,nfhd_top)

step-scan-flush-part:
	$(call own_check,scan-flush-nfhd_part,scan_flush)

step-scan-flush-top:
	$(call own_check,scan-flush-nfhd_top,scan_flush)

step-check-fourstate:
	$(call own_check,check-fourstate,check_fourstate)

step-check-latency:
	$(call own_check,check-latency,check_latency)

step-check-physical:
	$(call own_check,check-physical,check_physical)

step-check-scan-paths:
	$(call own_check,check-scan-paths,check_scan_paths)

step-check-fsm:
	$(call own_check,check-fsm,check_fsm)

step-check-bumps:
	$(call own_check,check-bumps,check_bumps)

# IR and flat timing read both sign-off runs
step-check-ir: | step-signoff-top
	$(call own_check,check-ir,check_ir)

step-flat-timing: | step-signoff-top
	$(call own_check,flat-timing,flat_timing)

step-boundary-skew: | step-signoff-top
	$(call own_check,boundary-skew,boundary_skew)

.PHONY: signoff $(addprefix step-,$(SIGNOFF_STEPS))

else

# ------------------------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------------------------

CONFIG      := flow/$(LEVEL)/config.mk
BACKEND     := flow/$(LEVEL)/backend.mk
include $(CONFIG) $(BACKEND)
# A level may keep the global-routing stage's settings apart
GRT_CONFIG  := $(wildcard flow/$(LEVEL)/grt.mk)
ifneq ($(GRT_CONFIG),)
include $(GRT_CONFIG)
endif
# A level with ECO settings gets the eco stage after routing
ECO_CONFIG  := $(wildcard flow/$(LEVEL)/eco.mk)
ifneq ($(ECO_CONFIG),)
include $(ECO_CONFIG)
endif

export LEVEL
export PLATFORM_DIR   = $(FLOW_HOME)/platforms/$(PLATFORM)
export FLOW_DIR      ?= build/flow/$(LEVEL)
# DFFHQx4 has no scan twin. The platform sets this list with '=', so ORFS
# takes it from the command line.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Content stamps
# A stage depends on its stamp, a sha256 list of its inputs and settings. The
# stamp is rewritten only when that list changes, so dates alone rerun nothing.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAMP_VALUES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef

STAMP_VALUES = $(LEVEL) $(VERILOG_FILES) $(SDC_FILE) $(DONT_USE_CELLS) $(VERILOG_TOP_PARAMS)

# Synthesis by ORFS
SYNTH_DIR := $(abspath $(FLOW_DIR)/synth)
ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(abspath $(CONFIG)) FLOW_VARIANT=base \
             RESULTS_DIR=$(SYNTH_DIR) LOG_DIR=$(SYNTH_DIR) \
             REPORTS_DIR=$(SYNTH_DIR) OBJECTS_DIR=$(SYNTH_DIR) \
             DONT_USE_CELLS='$(DONT_USE_CELLS)'

$(FLOW_DIR)/synth.sha256: $(VERILOG_FILES) $(SDC_FILE) $(CONFIG) FORCE
	$(write_stamp)

# The two steps run one after the other: under make -j the second one would
# not wait for the first one's RTLIL
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.sha256
	$(ORFS_SYNTH) do-yosys-canonicalize
	$(ORFS_SYNTH) do-yosys
	cp $(SYNTH_DIR)/1_2_yosys.v $@

# OpenROAD stages
# Every stage reads the database of the stage before it and writes its own.
#   stage(script, output, input)
#   A level may wrap a stage's script in its own (STAGE_WRAPPER_stage), which
#   sources the shared one from STAGE_SCRIPT.
define stage
$$(FLOW_DIR)/$(1).sha256: $$(FLOW_DIR)/$(3) flow/scripts/$(1).tcl $$(STAGE_WRAPPER_$(1)) $$(STAGE_INPUTS) FORCE
	$$(write_stamp)

$$(FLOW_DIR)/$(2): $$(FLOW_DIR)/$(1).sha256
	@mkdir -p $$(FLOW_DIR)/logs
	STAGE_INPUT=$$(FLOW_DIR)/$(3) STAGE_OUTPUT=$$@ STAGE_SCRIPT=flow/scripts/$(1).tcl \
	  openroad -no_init -threads $$(NUM_CORES) -exit $$(or $$(STAGE_WRAPPER_$(1)),flow/scripts/$(1).tcl) 2>&1 \
	  | tee $$(FLOW_DIR)/logs/$(1).log
endef

BLOCK_LEFS   := $(foreach view,$(BLOCK_VIEWS),$(view).lef)
BLOCK_FILES  := $(BLOCK_LEFS) $(foreach view,$(BLOCK_VIEWS),$(view)_slow.lib $(view)_fast.lib)
STAGE_INPUTS := flow/scripts/load.tcl $(CONFIG) $(SDC_FILE) $(BLOCK_FILES)

$(eval $(call stage,floorplan,2_1_floorplan.odb,1_synth.v))
$(eval $(call stage,pins,2_2_pins.odb,2_1_floorplan.odb))
$(eval $(call stage,macros,2_3_macros.odb,2_2_pins.odb))
$(eval $(call stage,taps,2_4_taps.odb,2_3_macros.odb))
$(eval $(call stage,pdn,2_5_pdn.odb,2_4_taps.odb))
$(eval $(call stage,scan_swap,2_6_scan_swap.odb,2_5_pdn.odb))
$(eval $(call stage,global_place,3_1_global_place.odb,2_6_scan_swap.odb))
$(eval $(call stage,place,3_2_place.odb,3_1_global_place.odb))
# Later stages read the back-end settings too
STAGE_INPUTS += $(BACKEND)

$(eval $(call stage,scan_stitch,3_3_scan_stitch.odb,3_place.odb))
$(eval $(call stage,cts,4_cts.odb,3_3_scan_stitch.odb))
# A level with blocks sources the tree's block parts as well
ifneq ($(BLOCK_VIEWS),)
$(FLOW_DIR)/cts.sha256: flow/scripts/cts_feed.tcl flow/scripts/cts_retap.tcl flow/scripts/cts_ports.tcl flow/nfhd_top/stage.tcl
$(FLOW_DIR)/macros.sha256: flow/nfhd_top/srams.tcl
$(FLOW_DIR)/global_route.sha256: flow/nfhd_top/stage.tcl $(GRT_CONFIG)
endif
$(eval $(call stage,global_route,5_1_global_route.odb,4_cts.odb))
$(eval $(call stage,route,5_2_route.odb,5_1_global_route.odb))
# The ECO's database goes on to fill once the level is listed here. The top's
# ECO stage (flow/nfhd_top/eco.mk) swaps threshold voltages and changes no wire.
FINAL_AFTER_ECO := nfhd_part nfhd_top
ifneq ($(ECO_CONFIG),)
$(eval $(call stage,eco,5_3_eco.odb,5_2_route.odb))
$(FLOW_DIR)/eco.sha256: $(ECO_CONFIG)
endif
$(eval $(call stage,final,6_final.odb,$(if $(filter $(LEVEL),$(FINAL_AFTER_ECO)),5_3_eco.odb,5_2_route.odb)))

$(eval $(call stage,extract,6_final.spef,6_final.odb))

# Stages after the tree repair and report at both corners
$(addprefix $(FLOW_DIR)/,4_cts.odb 5_1_global_route.odb 5_3_eco.odb 6_final.spef): private export FLOW_CORNERS = slow fast

# Floorplan and placement as the checks read them
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_6_scan_swap.odb
	cp $< $@

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_2_place.odb
	cp $< $@

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb

# GDS
# KLayout merges the cells' GDS into the routed DEF with the platform's layer
# map. Its technology file finds the LEFs from the DEF's folder.
GDS_INPUTS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
              $(foreach view,$(BLOCK_VIEWS),$(dir $(view))6_final.gds)
GDS_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(ADDITIONAL_LEFS) $(BLOCK_LEFS)

$(FLOW_DIR)/gds.sha256: $(FLOW_DIR)/6_final.def $(GDS_INPUTS) FORCE
	$(write_stamp)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/gds.sha256
	@mkdir -p $(FLOW_DIR)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(FLOW_DIR)/klayout.lyt \
	  --lef-files $(abspath $(GDS_LEFS)) --reference-dir $(abspath $(FLOW_DIR)) \
	  > $(FLOW_DIR)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(abspath $(FLOW_DIR)/6_final.def) -rd in_files="$(abspath $(GDS_INPUTS))" \
	  -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(FLOW_DIR)/klayout.lyt) \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee -a $(FLOW_DIR)/logs/gds.log

# Hand-off views of the routed partition, one session for each corner
ABSTRACT_VIEWS := $(FLOW_DIR)/$(DESIGN_NAME).lef $(FLOW_DIR)/$(DESIGN_NAME)_slow.lib \
                  $(FLOW_DIR)/$(DESIGN_NAME)_typical.lib $(FLOW_DIR)/$(DESIGN_NAME)_fast.lib

$(FLOW_DIR)/abstract.sha256: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/scripts/abstract.tcl \
                             $(STAGE_INPUTS) FORCE
	$(write_stamp)

$(ABSTRACT_VIEWS) &: $(FLOW_DIR)/abstract.sha256
	@mkdir -p $(FLOW_DIR)/logs
	for corner in slow typical fast; do \
	  STAGE_INPUT=$(FLOW_DIR)/6_final.odb STAGE_SPEF=$(FLOW_DIR)/6_final.spef FLOW_CORNERS=$$corner \
	    openroad -no_init -threads $(NUM_CORES) -exit flow/scripts/abstract.tcl 2>&1 \
	    | tee $(FLOW_DIR)/logs/abstract_$$corner.log || exit 1; \
	done

# Picture of a level, routed by default
IMAGE_STAGE ?= 6_final

# The GUI cannot save images offscreen here, so KLayout draws it from DEF.
$(FLOW_DIR)/image.sha256: $(FLOW_DIR)/$(IMAGE_STAGE).odb flow/scripts/image.tcl flow/scripts/image.py FORCE
	$(write_stamp)

$(FLOW_DIR)/$(DESIGN_NAME).png: $(FLOW_DIR)/image.sha256
	@mkdir -p $(FLOW_DIR)/logs
	STAGE_INPUT=$(FLOW_DIR)/$(IMAGE_STAGE).odb STAGE_OUTPUT=$(FLOW_DIR)/$(IMAGE_STAGE)_image.def \
	  openroad -no_init -exit flow/scripts/image.tcl 2>&1 | tee $(FLOW_DIR)/logs/image.log
	IMAGE_DEF=$(FLOW_DIR)/$(IMAGE_STAGE)_image.def IMAGE_PNG=$@ IMAGE_ROUTING=$(if $(filter 6_final,$(IMAGE_STAGE)),1,0) IMAGE_LEFS="$(abspath $(ADDITIONAL_LEFS) $(BLOCK_LEFS))" \
	  klayout -zz -r flow/scripts/image.py >> $(FLOW_DIR)/logs/image.log 2>&1

# A script of one's own in the level's settings, for analysis
.PHONY: run-tcl
run-tcl:
	openroad -no_init -threads $(NUM_CORES) -exit $(SCRIPT)

# Stage names
.PHONY: $(FLOW_STAGES)
synth:        $(FLOW_DIR)/1_synth.v
floorplan:    $(FLOW_DIR)/2_1_floorplan.odb
pins:         $(FLOW_DIR)/2_2_pins.odb
macros:       $(FLOW_DIR)/2_3_macros.odb
taps:         $(FLOW_DIR)/2_4_taps.odb
pdn:          $(FLOW_DIR)/2_5_pdn.odb
scan_swap:    $(FLOW_DIR)/2_floorplan.odb
global_place: $(FLOW_DIR)/3_1_global_place.odb
place:        $(FLOW_DIR)/3_place.odb
scan_stitch:  $(FLOW_DIR)/3_3_scan_stitch.odb
cts:          $(FLOW_DIR)/4_cts.odb
global_route: $(FLOW_DIR)/5_1_global_route.odb
route:        $(FLOW_DIR)/5_2_route.odb
eco:          $(if $(ECO_CONFIG),$(FLOW_DIR)/5_3_eco.odb,$(FLOW_DIR)/5_2_route.odb)
final:        $(FLOW_DIR)/6_final.odb
extract:      $(FLOW_DIR)/6_final.spef
gds:          $(FLOW_DIR)/6_final.gds
abstract:     $(ABSTRACT_VIEWS)
image:        $(FLOW_DIR)/$(DESIGN_NAME).png

.PRECIOUS: $(FLOW_DIR)/%.sha256 $(FLOW_DIR)/%.odb $(FLOW_DIR)/%.spef

endif

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

include scripts/checks.mk scripts/scan.mk
include scripts/sta.mk
include scripts/handoff.mk
include scripts/verif.mk
include scripts/views.mk
