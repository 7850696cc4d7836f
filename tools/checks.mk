# =============================================================================
# checks.mk  Scan shift and reset X checks of both levels
# =============================================================================

SCAN_DIR   := $(BUILD_DIR)/scan
XCHECK_DIR := $(BUILD_DIR)/xcheck

# The kit's cell models are read where they lie
KIT_CELL_DIR    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS  = $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v)

# A run that hangs is ended and fails
CHECK_TIME_LIMIT_S ?= 1800

# expect_failure LOG,MAKE_ARGUMENTS,PATTERNS runs a check on a faulty input.
# It passes only when the check fails and its log holds every pattern.
define expect_failure
	@if $(MAKE) -s --no-print-directory $(2) > $(1) 2>&1; then \
	  cat $(1); echo "the check passed a faulty input"; exit 1; \
	fi
	@for pattern in $(3); do \
	  grep -q -E "$$pattern" $(1) || { cat $(1); echo "missing from the failure: $$pattern"; exit 1; }; \
	done
	@awk '/^(FAIL|cycle|scan|xcheck|XCHECK|SCAN|ERROR)/ && ++shown <= 24' $(1)
endef

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# The netlists of the last layout stage by default, final.v once routed
SCAN_STAGE        ?= $(or $(FINAL_STAGE),placed)
SCAN_TILE_NETLIST ?= $(TILE_DIR)/$(SCAN_STAGE).v
SCAN_TOP_NETLIST  ?= $(TOP_DIR)/$(SCAN_STAGE).v
SCAN_TILE_OUT     ?= $(SCAN_DIR)/$(TILE)
SCAN_TOP_OUT      ?= $(SCAN_DIR)/$(TOP)

# scan_shift LEVEL,NETLIST,OUT_DIR,MACRO_NETLISTS traces the chains of the
# netlist and shifts a pattern through all of them. Both steps run, and the
# level passes when both pass.
define scan_shift
	@for file in $(2) $(4) $(BUILD_DIR)/$(1)/reports/scan_chains.txt; do \
	  test -f $$file || { echo "scan shift $(1): no $$file"; exit 1; }; \
	done
	@test -n "$(KIT_CELL_MODELS)" || { echo "scan shift $(1): no cell models in $(KIT_CELL_DIR)"; exit 1; }
	@rm -rf $(3) && mkdir -p $(3)
	@python3 scripts/cell_models.py --models $(KIT_CELL_DIR) --out $(3)/cells.v $(2)
	@start=$$(date +%s); status=0; \
	  python3 scripts/scan_chains.py --netlist $(2) --top $(1) \
	    --report $(BUILD_DIR)/$(1)/reports/scan_chains.txt --sdc constraints/$(1).shift.sdc \
	    --models $(KIT_CELL_DIR) $(foreach macro,$(4),--macro $(macro)) --out $(3) || status=1; \
	  timeout $(CHECK_TIME_LIMIT_S) $(SIM) -nospecify $(KIT_CELL_MODELS) $(3)/cells.v \
	    $(if $(4),$(3)/scan_macros.sv) $(2) tb/scan_shift_tb.sv -I $(3) \
	    --top scan_shift_tb --seed $(SIM_SEED) > $(3)/sim.log 2>&1 || status=1; \
	  grep -q '^SCAN SHIFT PASS' $(3)/sim.log || status=1; \
	  awk '/^(FAIL|SCAN SHIFT|ERROR|scan_out)/ && ++shown <= 30' $(3)/sim.log; \
	  grep -q -E 'SCAN SHIFT (PASS|FAIL)' $(3)/sim.log || tail -n 5 $(3)/sim.log; \
	  echo "run time: $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 0 ]; then echo "scan shift $(1): pass"; else echo "scan shift $(1): FAIL"; fi; \
	  exit $$status
endef

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-bad
scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	$(call scan_shift,$(TILE),$(SCAN_TILE_NETLIST),$(SCAN_TILE_OUT),)

# The tiles are black boxes here, so the top reads only the tile's ports
scan-shift-top:
	$(call scan_shift,$(TOP),$(SCAN_TOP_NETLIST),$(SCAN_TOP_OUT),$(SCAN_TILE_NETLIST))

# The check must refuse a tile with a short and an open chain, and a block
# whose tile scan inputs are swapped
scan-shift-bad:
	@rm -rf $(SCAN_DIR)/bad && mkdir -p $(SCAN_DIR)/bad
	@python3 tests/cases/scan_bad/write_case.py tile $(SCAN_TILE_NETLIST) $(SCAN_DIR)/bad/$(TILE).v
	@python3 tests/cases/scan_bad/write_case.py top $(SCAN_TOP_NETLIST) $(SCAN_DIR)/bad/$(TOP).v
	$(call expect_failure,$(SCAN_DIR)/bad/$(TILE).log,scan-shift-tile \
	  SCAN_TILE_NETLIST=$(SCAN_DIR)/bad/$(TILE).v SCAN_TILE_OUT=$(SCAN_DIR)/bad/$(TILE),\
	  '^FAIL +chain scan_in\[0\] length' '^FAIL +chain scan_in\[1\] ' \
	  '^FAIL scan_in\[0\] to scan_out\[0\].* [1-9][0-9]* wrong' '^FAIL scan_in\[1\] to scan_out\[1\].* [1-9][0-9]* unknown' \
	  '^scan shift $(TILE): FAIL')
	$(call expect_failure,$(SCAN_DIR)/bad/$(TOP).log,scan-shift-top \
	  SCAN_TOP_NETLIST=$(SCAN_DIR)/bad/$(TOP).v SCAN_TOP_OUT=$(SCAN_DIR)/bad/$(TOP),\
	  '^FAIL +u_tile_0\.scan_in\[8\]' '^FAIL scan_in\[8\] to scan_out\[8\]' '^scan shift $(TOP): FAIL')
	@echo "scan shift refused both faulty netlists"

# -----------------------------------------------------------------------------
# Unknown control outputs after reset
# -----------------------------------------------------------------------------
XCHECK_TILE_LISTS ?= $(TILE_LIST)
XCHECK_TOP_LISTS  ?= $(TILE_LIST) $(TOP_LIST)
XCHECK_TILE_OUT   ?= $(XCHECK_DIR)/$(TILE)
XCHECK_TOP_OUT    ?= $(XCHECK_DIR)/$(TOP)

# xcheck LEVEL,FILE_LISTS,OUT_DIR runs the level's RTL from reset through a
# short traffic run in four states. The clock gate of the RTL takes the
# kit's model.
define xcheck
	@for file in $(2) $(foreach list,$(2),$(call list_files,$(list))); do \
	  test -f $$file || { echo "xcheck $(1): no $$file"; exit 1; }; \
	done
	@test -n "$(KIT_CELL_MODELS)" || { echo "xcheck $(1): no cell models in $(KIT_CELL_DIR)"; exit 1; }
	@rm -rf $(3) && mkdir -p $(3)
	@python3 scripts/cell_models.py --models $(KIT_CELL_DIR) --out $(3)/cells.v \
	  $(foreach list,$(2),$(call list_files,$(list)))
	@start=$$(date +%s); status=0; \
	  timeout $(CHECK_TIME_LIMIT_S) $(call sim_command,$(2),$(KIT_CELL_MODELS) $(3)/cells.v tb/$(1)_xcheck_tb.sv,$(1)_xcheck_tb,-nospecify) \
	    > $(3)/sim.log 2>&1 || status=1; \
	  grep -q '^XCHECK PASS' $(3)/sim.log || status=1; \
	  awk '/^(cycle|tile|block|XCHECK|ERROR)/ && ++shown <= 16' $(3)/sim.log; \
	  grep -q -E 'XCHECK (PASS|FAIL)' $(3)/sim.log || tail -n 5 $(3)/sim.log; \
	  echo "run time: $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 0 ]; then echo "xcheck $(1): pass"; else echo "xcheck $(1): FAIL"; fi; \
	  exit $$status
endef

.PHONY: xcheck xcheck-tile xcheck-top xcheck-bad
xcheck: xcheck-tile xcheck-top

xcheck-tile:
	$(call xcheck,$(TILE),$(XCHECK_TILE_LISTS),$(XCHECK_TILE_OUT))

xcheck-top:
	$(call xcheck,$(TOP),$(XCHECK_TOP_LISTS),$(XCHECK_TOP_OUT))

# The check must refuse both levels with a tile whose phase register has no
# reset. The faulty copy of the RTL is made in the build folder.
XCHECK_BAD_DIR := $(XCHECK_DIR)/bad

xcheck-bad:
	@rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)
	@cp -r rtl $(XCHECK_BAD_DIR)/rtl
	@patch -s -d $(XCHECK_BAD_DIR) -p1 < tests/cases/xcheck_bad/phase_reset.patch
	@for list in $(TILE_LIST) $(TOP_LIST); do \
	  sed 's|^rtl/|$(XCHECK_BAD_DIR)/rtl/|' $$list > $(XCHECK_BAD_DIR)/$$(basename $$list); \
	done
	$(call expect_failure,$(XCHECK_BAD_DIR)/$(TILE).log,xcheck-tile \
	  XCHECK_TILE_LISTS=$(XCHECK_BAD_DIR)/$(TILE).f XCHECK_TILE_OUT=$(XCHECK_BAD_DIR)/$(TILE),\
	  '^cycle [0-9]+: (enq_ready|deq_valid) is x' '^xcheck $(TILE): FAIL')
	$(call expect_failure,$(XCHECK_BAD_DIR)/$(TOP).log,xcheck-top \
	  XCHECK_TOP_LISTS="$(XCHECK_BAD_DIR)/$(TILE).f $(XCHECK_BAD_DIR)/$(TOP).f" XCHECK_TOP_OUT=$(XCHECK_BAD_DIR)/$(TOP),\
	  '^cycle [0-9]+: ' '^xcheck $(TOP): FAIL')
	@echo "xcheck refused the tile without its phase reset at both levels"
