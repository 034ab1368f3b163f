# ==============================================================================
# scan.mk - scan chain flush of the final netlists
# ==============================================================================

# The top's flush reads both netlists, since the partition enters the top's
# netlist as a black box. LEVEL picks one level, and both run without it.
SCAN_PART_NETLIST ?= build/flow/nfhd_part/6_final.v
SCAN_TOP_NETLIST  ?= build/flow/nfhd_top/6_final.v
SCAN_OUT          ?= build/checks/scan
SCAN_THREADS      ?= 2
SCAN_LEVELS       := $(or $(LEVEL),nfhd_part nfhd_top)

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Behavioural modules from the slow-corner Liberty of every flavour that the
# flow reads. read_liberty leaves the clock gates out, whose model is in
# tb/checks.
SCAN_LIB_DIR      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY      := $(foreach vt,LVT RVT SLVT,$(addprefix $(SCAN_LIB_DIR)/asap7sc7p5t_, \
                       AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                       OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                       SEQ_$(vt)_SS_nldm_220123.lib))
SCAN_CELLS        := $(SCAN_OUT)/cells.v

$(SCAN_CELLS): $(SCAN_LIBERTY) scripts/scan.mk
	@mkdir -p $(@D)
	@echo "yosys: cell models from $(words $(SCAN_LIBERTY)) Liberty files into $@"
	@yosys -q -l $(SCAN_OUT)/cells.log \
	  -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# ------------------------------------------------------------------------------
# Flush
# ------------------------------------------------------------------------------

SCAN_FLUSH = python3 scripts/scan_flush.py --cells $(SCAN_CELLS) --threads $(SCAN_THREADS)

.PHONY: scan-flush scan-flush-nfhd_part scan-flush-nfhd_top scan-flush-selftest
scan-flush: $(addprefix scan-flush-,$(SCAN_LEVELS))

scan-flush-nfhd_part: $(SCAN_CELLS)
	$(SCAN_FLUSH) --level nfhd_part --netlist $(SCAN_PART_NETLIST) --out $(SCAN_OUT)/nfhd_part

scan-flush-nfhd_top: $(SCAN_CELLS)
	$(SCAN_FLUSH) --level nfhd_top --netlist $(SCAN_TOP_NETLIST) --part-netlist $(SCAN_PART_NETLIST) \
	  --out $(SCAN_OUT)/nfhd_top

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# The intact partition netlist must pass. Each broken copy must fail with
# status 1, a chain mismatch; status 2 means the flush could not run.
SCAN_SELFTEST_OUT := $(SCAN_OUT)/selftest
SCAN_BREAKS       := cut skip cross

scan-flush-selftest: $(SCAN_CELLS)
	@mkdir -p $(SCAN_SELFTEST_OUT)
	$(SCAN_FLUSH) --level nfhd_part --netlist $(SCAN_PART_NETLIST) --out $(SCAN_SELFTEST_OUT)/intact
	@for kind in $(SCAN_BREAKS); do \
	  python3 scripts/scan_flush.py --mutate $$kind --netlist $(SCAN_PART_NETLIST) \
	    --output $(SCAN_SELFTEST_OUT)/$$kind.v || exit 1; \
	  $(SCAN_FLUSH) --level nfhd_part --netlist $(SCAN_SELFTEST_OUT)/$$kind.v \
	    --out $(SCAN_SELFTEST_OUT)/$$kind > $(SCAN_SELFTEST_OUT)/$$kind.log; \
	  status=$$?; \
	  grep -E '^(FAIL|scan_flush nfhd_part:)' $(SCAN_SELFTEST_OUT)/$$kind.log; \
	  if [ $$status -ne 1 ]; then \
	    echo "scan-flush-selftest: $$kind chain not caught (status $$status)"; exit 1; \
	  fi; \
	  echo "scan-flush-selftest: $$kind chain caught"; \
	done
