# =============================================================================
# gate.mk  Gate on the routed layout of both levels
# =============================================================================

GATE_DIR      := $(BUILD_DIR)/gate
GATE_PARTS    := layout func shift
GATE_CASES    := tests/cases/route_gate_bad
GATE_CASE_DIR := $(GATE_DIR)/bad

# gate_session SETTINGS, one session of the router on the gate script
gate_session = $(LAYOUT_ENV) $(1) $(PNR) flow/route_gate.tcl

# -----------------------------------------------------------------------------
# Gate rule
# -----------------------------------------------------------------------------
# $(call route_gate,LEVEL) runs one session for the layout and one for each
# mode, prints the findings and gathers the summaries into LEVEL.txt. A
# session that stops before its closing line fails the level, since its
# checks did not all run.
define route_gate
	@mkdir -p $(GATE_DIR)
	@rm -f $(GATE_DIR)/$(1).txt $(foreach part,$(GATE_PARTS),$(GATE_DIR)/$(1).$(part).txt)
	@echo "route gate $(1)"
	@start=$$(date +%s); status=0; \
	  for part in $(GATE_PARTS); do \
	    log=$(GATE_DIR)/$(1).$$part.log; \
	    $(call gate_session,GATE_DESIGN=$(1) GATE_PART=$$part) > $$log 2>&1 || status=1; \
	    grep -h -E '^(FAIL|ACCEPT) ' $$log || true; \
	    if [ -f $(GATE_DIR)/$(1).$$part.txt ]; then \
	      cat $(GATE_DIR)/$(1).$$part.txt >> $(GATE_DIR)/$(1).txt; \
	    else \
	      printf '%-9s %-22s %s\n' FAIL "$$part session" "stopped early, see $$log" | tee -a $(GATE_DIR)/$(1).txt; \
	      tail -5 $$log; status=1; \
	    fi; \
	  done; \
	  echo "run time: $$(( $$(date +%s) - start )) s"; \
	  echo "summary: $(GATE_DIR)/$(1).txt"; \
	  exit $$status
endef

.PHONY: route-gate route-gate-tile route-gate-top route-gate-bad

route-gate: route-gate-tile route-gate-top

route-gate-tile:
	$(call route_gate,$(TILE))

route-gate-top:
	$(call route_gate,$(TOP))

# -----------------------------------------------------------------------------
# Broken inputs
# -----------------------------------------------------------------------------
# The gate must refuse a copy of the routed tile with one net's wires removed,
# and the tile's constraints with one line that names a missing port.
route-gate-bad:
	@mkdir -p $(GATE_CASE_DIR)
	@$(LAYOUT_ENV) CASE_IN=$(TILE_DIR)/final.odb CASE_OUT=$(GATE_CASE_DIR)/unrouted.odb \
	  $(PNR) $(GATE_CASES)/unroute_net.tcl > $(GATE_CASE_DIR)/unroute_net.log 2>&1 || \
	  { tail -5 $(GATE_CASE_DIR)/unroute_net.log; exit 1; }
	@grep '^case:' $(GATE_CASE_DIR)/unroute_net.log
	@if $(call gate_session,GATE_DESIGN=$(TILE) GATE_PART=layout GATE_ODB=$(GATE_CASE_DIR)/unrouted.odb \
	    GATE_SUMMARY=$(GATE_CASE_DIR)/unrouted.txt) > $(GATE_CASE_DIR)/unrouted.log 2>&1; then \
	  echo "route gate passed a tile with an unrouted net"; exit 1; \
	fi
	@grep -E '^FAIL .* unrouted nets +[1-9]' $(GATE_CASE_DIR)/unrouted.log || \
	  { echo "route gate refused the tile for another reason"; tail -5 $(GATE_CASE_DIR)/unrouted.log; exit 1; }
	@if $(call gate_session,GATE_DESIGN=$(TILE) GATE_PART=func GATE_SDC=$(GATE_CASES)/missing_port.sdc \
	    GATE_SUMMARY=$(GATE_CASE_DIR)/missing_port.txt) > $(GATE_CASE_DIR)/missing_port.log 2>&1; then \
	  echo "route gate passed constraints that name a missing port"; exit 1; \
	fi
	@grep -E '^FAIL .* constraints func +[1-9]' $(GATE_CASE_DIR)/missing_port.log || \
	  { echo "route gate refused the constraints for another reason"; tail -5 $(GATE_CASE_DIR)/missing_port.log; exit 1; }
	@echo "route gate refused both broken inputs"
