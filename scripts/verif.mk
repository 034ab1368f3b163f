# ==============================================================================
# verif.mk - latency check of the top bench
# ==============================================================================

LATENCY_OUT := build/checks/latency
LATENCY_BAD := $(LATENCY_OUT)/bad

.PHONY: check-latency check-latency-bad

check-latency:
	python3 scripts/check_latency.py --out $(LATENCY_OUT)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each file is the last result with one fault, and the check must reject it:
# a tile over 20 cycles, port 3 left out, no straddling section, a line that
# does not parse.
check-latency-bad:
	test -s $(LATENCY_OUT)/latency.txt || python3 scripts/check_latency.py --out $(LATENCY_OUT) || true
	test -s $(LATENCY_OUT)/latency.txt
	mkdir -p $(LATENCY_BAD)
	sed '0,/cycles [0-9]*$$/s//cycles 21/' $(LATENCY_OUT)/latency.txt > $(LATENCY_BAD)/over.txt
	grep -v '^port 3 ' $(LATENCY_OUT)/latency.txt > $(LATENCY_BAD)/port.txt
	grep -v ' straddling ' $(LATENCY_OUT)/latency.txt > $(LATENCY_BAD)/straddling.txt
	{ cat $(LATENCY_OUT)/latency.txt; echo 'port 1 symbol 234 tile 0 cycles 12'; } > $(LATENCY_BAD)/unparsed.txt
	for fault in over port straddling unparsed; do \
	    if python3 scripts/check_latency.py --check $(LATENCY_BAD)/$$fault.txt; then \
	        echo "check-latency-bad: $$fault.txt was accepted"; exit 1; \
	    fi; \
	done
	@echo "check-latency-bad: every bad input was rejected"
