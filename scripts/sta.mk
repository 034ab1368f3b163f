# ==============================================================================
# sta.mk - flat timing and boundary skew of both levels
# ==============================================================================

FLOW_HOME        ?= /opt/orfs/flow
export FLOW_HOME

STA_OUT          ?= build/sta
STA_THREADS      ?= 2
FLAT_REPORT_ONLY ?= 0

# Inputs: the sign-off runs' layouts and extracted parasitics (signoff), or
# the placed databases with parasitics estimated from placement (placed)
STA_SOURCE       ?= signoff
STA_SIGNOFF      ?= build/signoff
STA_PARASITICS   ?= spef

STA_CORNERS      := SS FF
STA_MODES        := func shift
STA_RUNS         := $(foreach corner,$(STA_CORNERS),$(foreach mode,$(STA_MODES),$(corner)_$(mode)))
STA_SDCS         := $(wildcard constraints/nfhd_top*.sdc) constraints/nfhd_part.sdc
STA_SCRIPTS      := scripts/flat_timing.tcl
STA_PLACED       ?= build/sta/placed

ifeq ($(STA_SOURCE),placed)
STA_CLOCKS       ?= ideal
sta_netlist       = $(STA_PLACED)/$(1).v
sta_spef          = $(STA_PLACED)/$(1).spef
else
STA_CLOCKS       ?= propagated
sta_netlist       = $(STA_SIGNOFF)/$(1)/layout/final.v
sta_spef          = $(STA_SIGNOFF)/$(1)/parasitics/$(2).spef
endif

# Files that exist become prerequisites; a missing one is left for the
# script to report
sta_inputs = $(wildcard $(call sta_netlist,nfhd_part) $(call sta_netlist,nfhd_top) \
             $(if $(filter spef,$(STA_PARASITICS)),$(call sta_spef,nfhd_part,$(1)) $(call sta_spef,nfhd_top,$(1))))

#   sta_env(corner, mode)
sta_env = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(STA_OUT) FLAT_THREADS=$(STA_THREADS) \
          FLAT_PART_NETLIST=$(call sta_netlist,nfhd_part) FLAT_TOP_NETLIST=$(call sta_netlist,nfhd_top) \
          FLAT_PART_SPEF=$(call sta_spef,nfhd_part,$(1)) FLAT_TOP_SPEF=$(call sta_spef,nfhd_top,$(1)) \
          FLAT_PARASITICS=$(STA_PARASITICS) FLAT_CLOCKS=$(STA_CLOCKS)

.PHONY: flat-timing flat-handoff boundary-skew flat-timing-selftest sta-placed

# ------------------------------------------------------------------------------
# Flat timing and boundary skew
# ------------------------------------------------------------------------------

# Each run takes one corner and mode and only reports; the summary judges the
# four runs together.
define sta_run
$(STA_OUT)/flat_timing_$(1)_$(2).data: $(STA_SCRIPTS) $(STA_SDCS) $(call sta_inputs,$(1))
	@mkdir -p $(STA_OUT)
	$(call sta_env,$(1),$(2)) FLAT_REPORT_ONLY=1 \
	  sta -no_init -exit scripts/flat_timing.tcl > $(STA_OUT)/flat_timing_$(1)_$(2).log 2>&1 \
	  || { tail -3 $(STA_OUT)/flat_timing_$(1)_$(2).log; exit 1; }
	@tail -1 $(STA_OUT)/flat_timing_$(1)_$(2).log

$(STA_OUT)/boundary_skew_$(1)_$(2).txt: scripts/boundary_skew.tcl $(STA_SCRIPTS) $(STA_SDCS) $(call sta_inputs,$(1))
	@mkdir -p $(STA_OUT)
	$(call sta_env,$(1),$(2)) \
	  sta -no_init -exit scripts/boundary_skew.tcl > $(STA_OUT)/boundary_skew_$(1)_$(2).log 2>&1 \
	  || { tail -3 $(STA_OUT)/boundary_skew_$(1)_$(2).log; exit 1; }
	@tail -1 $(STA_OUT)/boundary_skew_$(1)_$(2).log
endef

$(foreach corner,$(STA_CORNERS),$(foreach mode,$(STA_MODES),$(eval $(call sta_run,$(corner),$(mode)))))

flat-timing: $(foreach run,$(STA_RUNS),$(STA_OUT)/flat_timing_$(run).data)
	@FLAT_SUMMARY="$^" FLAT_OUT=$(STA_OUT) FLAT_REPORT_ONLY=$(FLAT_REPORT_ONLY) \
	  sta -no_init -exit scripts/flat_timing.tcl > $(STA_OUT)/flat_timing_summary.log 2>&1; \
	  status=$$?; cat $(STA_OUT)/flat_timing_summary.txt; exit $$status

boundary-skew: $(foreach run,$(STA_RUNS),$(STA_OUT)/boundary_skew_$(run).txt)

# Boundary table of the four runs, named after the layouts that were timed
FLAT_LAYOUT  ?= $(STA_SIGNOFF)
FLAT_HANDOFF ?= $(STA_OUT)/flat_handoff.txt

flat-handoff: $(foreach run,$(STA_RUNS),$(STA_OUT)/flat_timing_$(run).data)
	python3 scripts/flat_handoff.py --data $(STA_OUT) --layout "$(FLAT_LAYOUT)" --out $(FLAT_HANDOFF)

# ------------------------------------------------------------------------------
# Placed databases as flat timing inputs
# ------------------------------------------------------------------------------

# Verilog of each placed level, and its wire parasitics as estimated from
# placement with the flow's layer figures. Estimates serve both corners.
STA_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
STA_PLACED_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(STA_NLDM)/asap7sc7p5t_, \
                     AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                     SEQ_$(vt)_SS_nldm_220123.lib)) \
                   $(STA_NLDM)/fakeram_256x64.lib $(STA_NLDM)/fakeram7_256x256.lib

define STA_PLACED_EXPORT
read_db $$::env(PLACED_ODB)
foreach library $$::env(PLACED_LIBS) {
    read_liberty $$library
}
source $$::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
write_verilog $$::env(PLACED_VERILOG)
estimate_parasitics -placement -spef_file $$::env(PLACED_SPEF)
endef

#   sta_placed(level, extra libraries)
define sta_placed
$(STA_PLACED)/$(1).v $(STA_PLACED)/$(1).spef &: build/flow/$(1)/3_place.odb | $(STA_PLACED)
	$$(file >$(STA_PLACED)/export.tcl,$$(STA_PLACED_EXPORT))
	PLACED_ODB=$$< PLACED_LIBS="$(STA_PLACED_LIBS) $(2)" \
	  PLACED_VERILOG=$(STA_PLACED)/$(1).v PLACED_SPEF=$(STA_PLACED)/$(1).spef \
	  openroad -no_init -threads $(STA_THREADS) -exit $(STA_PLACED)/export.tcl > $(STA_PLACED)/$(1).log 2>&1
endef

$(STA_PLACED):
	mkdir -p $@

$(eval $(call sta_placed,nfhd_part,))
$(eval $(call sta_placed,nfhd_top,build/flow/nfhd_part/nfhd_part_slow.lib))

sta-placed: $(foreach level,nfhd_part nfhd_top,$(STA_PLACED)/$(level).v $(STA_PLACED)/$(level).spef)

# ------------------------------------------------------------------------------
# Failing inputs
# ------------------------------------------------------------------------------

# Each case runs a script on a bad input, on the placed databases, and must end
# with the given exit code and print the given line.
#   expect_exit(code, case, pattern, command)
STA_SELFTEST     := $(STA_OUT)/selftest
STA_SELFTEST_ENV := FLAT_OUT=$(STA_SELFTEST) FLAT_CORNER=SS FLAT_MODE=func FLAT_CLOCKS=ideal \
                    FLAT_PART_NETLIST=$(STA_PLACED)/nfhd_part.v FLAT_TOP_NETLIST=$(STA_PLACED)/nfhd_top.v \
                    FLAT_PART_SPEF=$(STA_PLACED)/nfhd_part.spef FLAT_TOP_SPEF=$(STA_PLACED)/nfhd_top.spef

define expect_exit
	@code=0; $(4) > $(STA_SELFTEST)/$(2).log 2>&1 || code=$$?; \
	if [ $$code -ne $(1) ] || ! grep -q -- '$(3)' $(STA_SELFTEST)/$(2).log; then \
	  echo "selftest $(2): exit $$code, expected $(1) with '$(3)'"; exit 1; \
	fi; \
	echo "selftest $(2): exit $$code, $$(grep -m1 -- '$(3)' $(STA_SELFTEST)/$(2).log)"
endef

# The tight constraints keep the mode's SDC and take a whole period of setup
# uncertainty, so that every setup slack is negative.
flat-timing-selftest: sta-placed
	@rm -rf $(STA_SELFTEST) && mkdir -p $(STA_SELFTEST)
	@printf '%s\n' 'source constraints/nfhd_top_func.sdc' \
	  'set_clock_uncertainty -setup 889 [get_clocks clk]' > $(STA_SELFTEST)/tight.sdc
	$(call expect_exit,2,missing_spef,does not exist, \
	  $(STA_SELFTEST_ENV) FLAT_PART_SPEF=$(STA_SELFTEST)/absent.spef sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect_exit,2,unlinked,is not linked, \
	  $(STA_SELFTEST_ENV) FLAT_PART_NETLIST=$(STA_PLACED)/nfhd_top.v sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect_exit,1,negative_slack,setup slack -, \
	  $(STA_SELFTEST_ENV) FLAT_PARASITICS=none FLAT_SDC=$(STA_SELFTEST)/tight.sdc sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect_exit,0,report_only,setup slack -, \
	  $(STA_SELFTEST_ENV) FLAT_PARASITICS=none FLAT_SDC=$(STA_SELFTEST)/tight.sdc FLAT_REPORT_ONLY=1 sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect_exit,1,missing_run,FF_func.data is missing, \
	  FLAT_SUMMARY="$(STA_SELFTEST)/flat_timing_SS_func.data $(STA_SELFTEST)/flat_timing_FF_func.data" \
	  FLAT_OUT=$(STA_SELFTEST) sta -no_init -exit scripts/flat_timing.tcl)
	$(call expect_exit,2,skew_missing_spef,does not exist, \
	  $(STA_SELFTEST_ENV) FLAT_TOP_SPEF=$(STA_SELFTEST)/absent.spef sta -no_init -exit scripts/boundary_skew.tcl)
	$(call expect_exit,2,skew_unlinked,is not linked, \
	  $(STA_SELFTEST_ENV) FLAT_PART_NETLIST=$(STA_PLACED)/nfhd_top.v sta -no_init -exit scripts/boundary_skew.tcl)
	@echo "selftest: every bad input failed as expected"
