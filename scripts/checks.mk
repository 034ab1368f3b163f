# ==============================================================================
# checks.mk - own checks of both levels and their self-tests
# ==============================================================================

# Paths are relative to the repository root. LEVEL narrows check-physical to
# one level.

CHECKS_OUT     := build/checks
SELFTEST_OUT   := $(CHECKS_OUT)/selftest
CHECK_LEVELS    = $(if $(LEVEL),$(LEVEL),nfhd_part nfhd_top)
LAYOUT_STAGE   ?= 6_final
PART_FLOORPLAN ?= build/flow/nfhd_part/2_1_floorplan.odb
IR_PART_RUN    ?= build/signoff/nfhd_part
IR_TOP_RUN     ?= build/signoff/nfhd_top
PART_NETLIST   ?= build/flow/nfhd_part/6_final.v
TOP_NETLIST    ?= build/flow/nfhd_top/6_final.v
PART_VIEW      ?= build/flow/nfhd_part/nfhd_part_slow.lib
BUMP_GRID      ?= build/flow/nfhd_top/2_5_pdn.odb
PART_STITCHED  ?= build/flow/nfhd_part/3_3_scan_stitch.odb

# A file that includes this one keeps its own default goal.
checks_previous_goal := $(.DEFAULT_GOAL)

.PHONY: check-fourstate check-fsm check-physical check-ir check-scan-paths check-bumps checks-selftest

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-fourstate:
	FOURSTATE_OUT=$(CHECKS_OUT)/fourstate scripts/check_fourstate.sh

check-fsm:
	CHECKS_OUT=$(CHECKS_OUT) scripts/check_fsm.sh

check-physical:
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	    LEVEL=$$level LAYOUT_ODB=build/flow/$$level/$(LAYOUT_STAGE).odb FLOORPLAN_ODB=$(PART_FLOORPLAN) \
	        openroad -no_init -exit scripts/check_physical.tcl || failed=1; \
	done; \
	test $$failed -eq 0

check-ir:
	python3 scripts/check_ir.py $(IR_PART_RUN) $(IR_TOP_RUN)

# The top's netlist holds the partition as a black box, known by its view
check-scan-paths:
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	    if [ $$level = nfhd_top ]; then netlist=$(TOP_NETLIST); views=$(PART_VIEW); \
	    else netlist=$(PART_NETLIST); views=; fi; \
	    CHECK_NETLIST=$$netlist CHECK_DESIGN=$$level CHECK_LIBERTY=$$views \
	        sta -no_init -exit scripts/check_scan_paths.tcl || failed=1; \
	done; \
	test $$failed -eq 0

# Every power source of the top on a strap of its own rail
check-bumps:
	openroad -python -no_init -exit scripts/check_bumps.py $(BUMP_GRID) signoff/nfhd_top.toml

# ------------------------------------------------------------------------------
# Self-tests on bad inputs
# ------------------------------------------------------------------------------

# Each self-test runs SELFTEST_RUN on a bad input, and passes only when it
# fails with a line for every pattern of the ';' list SELFTEST_EXPECT.
define run_selftest
	@if $(SELFTEST_RUN) > $(SELFTEST_OUT)/$@.log 2>&1; then \
	    echo "$@: the check passed a bad input, see $(SELFTEST_OUT)/$@.log"; \
	    exit 1; \
	fi
	@patterns='$(SELFTEST_EXPECT)'; \
	IFS=';'; \
	for pattern in $$patterns; do \
	    if ! grep -Eq "$$pattern" $(SELFTEST_OUT)/$@.log; then \
	        echo "$@: the check failed without a line '$$pattern', see $(SELFTEST_OUT)/$@.log"; \
	        exit 1; \
	    fi; \
	done
	@grep -E '^FAIL' $(SELFTEST_OUT)/$@.log | sed 's/^/$@: /'
endef

SELFTESTS := selftest-fourstate selftest-fsm selftest-physical-part selftest-physical-top selftest-ir-over \
             selftest-ir-absent selftest-scan-paths selftest-bumps selftest-floorplan
FIXTURES  := $(addprefix $(SELFTEST_OUT)/,ir_part/ ir_top/ ir_partial/)

.PHONY: $(SELFTESTS)
checks-selftest: $(SELFTESTS)
	@echo "checks-selftest: every check failed on its bad input"

$(SELFTESTS): | $(SELFTEST_OUT)/ $(FIXTURES)

$(SELFTEST_OUT)/ $(FIXTURES):
	mkdir -p $@

# Four-state runs without reset
selftest-fourstate: SELFTEST_RUN    = FOURSTATE_OUT=$(SELFTEST_OUT)/fourstate scripts/check_fourstate.sh \
                                      +reset_cycles=0 +mac_reset_cycles=0
selftest-fourstate: SELFTEST_EXPECT = ^FAIL nfhd_part:;^FAIL nfhd_top:
selftest-fourstate:
	$(run_selftest)

# FSM recoding: a reset-less state register with conditional steps everywhere
selftest-fsm: SELFTEST_RUN    = CHECKS_OUT=$(SELFTEST_OUT) FSM_TOP=fsm_recoded FSM_FILES=tests/cases/fsm_recoded.v \
                                scripts/check_fsm.sh
selftest-fsm: SELFTEST_EXPECT = ^FAIL fsm_recoded: the FSM pass would recode 1 state register: fsm_recoded/state
selftest-fsm:
	$(run_selftest)

# Partition: the placed database, grown by scan swap and repair, in place of
# the floorplan
selftest-physical-part: SELFTEST_RUN    = LEVEL=nfhd_part LAYOUT_ODB=build/flow/nfhd_part/3_place.odb \
                                          FLOORPLAN_ODB=build/flow/nfhd_part/3_place.odb \
                                          openroad -no_init -exit scripts/check_physical.tcl
selftest-physical-part: SELFTEST_EXPECT = ^FAIL outline/utilization
selftest-physical-part:
	$(run_selftest)

# Top: the south-west partition 13 um off the die edge, and every logic cell
# swapped to its SLVT twin
define top_fixture_tcl
read_db $::env(FIXTURE_INPUT)
set block [ord::get_db_block]
set moved [$block findInst u_part2]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y + 13 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL]]
    if {$twin ne "NULL" && [$twin getName] ne $name} {
        $inst swapMaster $twin
    }
}
write_db $::env(FIXTURE_OUTPUT)
endef

selftest-physical-top: SELFTEST_RUN    = LEVEL=nfhd_top LAYOUT_ODB=$(SELFTEST_OUT)/top_fixture.odb \
                                         openroad -no_init -exit scripts/check_physical.tcl
selftest-physical-top: SELFTEST_EXPECT = ^FAIL cells/slvt;^FAIL channels/u_part2 to the south die edge: plain channel of 13.000 um
selftest-physical-top:
	$(file >$(SELFTEST_OUT)/top_fixture.tcl,$(value top_fixture_tcl))
	FIXTURE_INPUT=build/flow/nfhd_top/3_place.odb FIXTURE_OUTPUT=$(SELFTEST_OUT)/top_fixture.odb \
	    openroad -no_init -exit $(SELFTEST_OUT)/top_fixture.tcl > $(SELFTEST_OUT)/top_fixture.log 2>&1
	$(run_selftest)

# IR: drops of 0.9% and 2.2% on VDD at 0.63 V, over the 3% of both levels
define ir_part_report
{"top": "nfhd_part", "verdict": "FAIL", "not_run": [], "checks": {"ir": {"status": "fail", "items": [
 {"name": "drop/VDD", "status": "fail", "text": "0.9 % (at most 0.8), 5.67 mV at u_fixture (10, 20)"},
 {"name": "drop/VSS", "status": "pass", "text": "0.5 % (at most 0.8), 3.15 mV at u_fixture (10, 20)"}]}}}
endef

define ir_top_report
{"top": "nfhd_top", "verdict": "PASS", "not_run": [], "checks": {"ir": {"status": "pass", "items": [
 {"name": "drop/VDD", "status": "pass", "text": "2.2 % (at most 2.2), 13.9 mV at u_fixture (10, 20)"},
 {"name": "drop/VSS", "status": "pass", "text": "1.8 % (at most 2.2), 11.3 mV at u_fixture (10, 20)"}]}}}
endef

selftest-ir-over: SELFTEST_RUN    = python3 scripts/check_ir.py $(SELFTEST_OUT)/ir_part $(SELFTEST_OUT)/ir_top
selftest-ir-over: SELFTEST_EXPECT = ^FAIL ir/VDD: .* = 3.100%;^pass ir/VSS: .* = 2.300%
selftest-ir-over:
	$(file >$(SELFTEST_OUT)/ir_part/report.json,$(ir_part_report))
	$(file >$(SELFTEST_OUT)/ir_top/report.json,$(ir_top_report))
	$(run_selftest)

# IR: a top run that left the ir check out
define ir_partial_report
{"top": "nfhd_top", "verdict": "PARTIAL", "not_run": ["ir"], "checks": {}}
endef

selftest-ir-absent: SELFTEST_RUN    = python3 scripts/check_ir.py $(SELFTEST_OUT)/ir_part $(SELFTEST_OUT)/ir_partial
selftest-ir-absent: SELFTEST_EXPECT = ^FAIL ir: .* holds no ir check
selftest-ir-absent:
	$(file >$(SELFTEST_OUT)/ir_part/report.json,$(ir_part_report))
	$(file >$(SELFTEST_OUT)/ir_partial/report.json,$(ir_partial_report))
	$(run_selftest)

# Scan paths: a small netlist with one fault of each kind, and a scan flop
# cell whose SI wins over D with SE low
selftest-scan-paths: SELFTEST_RUN    = CHECK_NETLIST=tests/cases/scan_paths_bad.v CHECK_DESIGN=scan_paths_bad \
                                       CHECK_LIBERTY=tests/cases/scan_paths_bad.lib \
                                       sta -no_init -exit scripts/check_scan_paths.tcl
selftest-scan-paths: SELFTEST_EXPECT = ^FAIL function/broken_scan_flop: with SE low;^FAIL enable: 3 of 6;flop_tied/SE driven from port rst_n;flop_inverted/SE is scan_en inverted;block/scan_en driven by enable_and;^FAIL data/scan_in: .*scan_in\[1\] reaches data_gate/A;^FAIL data/chains: .*flop_inverted/SI from chain_gate/Y;^pass function/SDFHx1_ASAP7_75t_R
selftest-scan-paths:
	$(run_selftest)

# Bumps: sources of the first VDD bump moved onto the VSS strap of its pair,
# and one point between the straps
selftest-bumps: SELFTEST_RUN    = openroad -python -no_init -exit scripts/check_bumps.py $(BUMP_GRID) \
                                  tests/cases/bump_sources_bad.toml
selftest-bumps: SELFTEST_EXPECT = ^FAIL sources/VDD: 5 of 8 points off the VDD straps, 4 of them on another;^pass sources/VSS
selftest-bumps:
	$(run_selftest)

# Floorplan: a cell in a bank halo, scan_en in the output zone and a broken
# chain, on the stitched partition
selftest-floorplan: SELFTEST_RUN    = LEVEL=nfhd_part PLACED_ODB=$(SELFTEST_OUT)/floorplan_bad.odb \
                                      START_ODB=build/flow/nfhd_part/2_6_scan_swap.odb \
                                      FLOW_CONFIG=flow/nfhd_part/config.mk \
                                      openroad -no_init -exit scripts/check_floorplan.tcl
selftest-floorplan: SELFTEST_EXPECT = ^FAIL macros/keepout: .* 1 cells inside;^FAIL pins/input: .* except scan_en$$;^FAIL scan/chains: .*chain 2 does not reach scan_in\[2\]
selftest-floorplan:
	FIXTURE_INPUT=$(PART_STITCHED) FIXTURE_OUTPUT=$(SELFTEST_OUT)/floorplan_bad.odb \
	    openroad -no_init -exit tests/cases/floorplan_bad.tcl > $(SELFTEST_OUT)/floorplan_fixture.log 2>&1
	$(run_selftest)

.DEFAULT_GOAL := $(checks_previous_goal)
