# ==============================================================================
# handoff.mk - generated hand-off documents
# ==============================================================================

HANDOFF_OUT    ?= build/handoff
PIN_ORDER_LEF  ?= build/flow/nfhd_part/nfhd_part.lef
PIN_ORDER_DEF  ?= build/flow/nfhd_top/6_final.def
PIN_ORDER_SDC  := constraints/nfhd_part.sdc

pin_order = python3 scripts/pin_order.py --lef $(PIN_ORDER_LEF) --def $(PIN_ORDER_DEF) --sdc $(PIN_ORDER_SDC)

.PHONY: pin-order check-pin-order

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

pin-order: doc/pin_order.rst

doc/pin_order.rst: scripts/pin_order.py $(PIN_ORDER_LEF) $(PIN_ORDER_DEF) $(PIN_ORDER_SDC)
	$(pin_order) --out $@

# The committed document against one made afresh from the same layouts
check-pin-order:
	@mkdir -p $(HANDOFF_OUT)
	$(pin_order) --out $(HANDOFF_OUT)/pin_order.rst
	@if cmp -s $(HANDOFF_OUT)/pin_order.rst doc/pin_order.rst; then \
	    echo "pin order: doc/pin_order.rst matches the layouts"; \
	else \
	    diff doc/pin_order.rst $(HANDOFF_OUT)/pin_order.rst | head -20; \
	    echo "pin order: doc/pin_order.rst differs from the layouts, run make pin-order"; exit 1; \
	fi
