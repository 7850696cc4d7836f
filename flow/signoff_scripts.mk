# =============================================================================
# signoff_scripts.mk  Flat timing, clock checks and worst paths of both levels
# =============================================================================

FLAT_DIR     := $(BUILD_DIR)/flat
FLAT_THREADS := 4
FLAT_CASES   := tests/cases

# The scripts start one session for each corner (and mode) with FLAT_SESSION
FLAT_ENV = LAYOUT_BUILD=$(BUILD_DIR) THREADS=$(THREADS) FLAT_SESSION="$(PNR)"

FLAT_TARGETS := flat-netlists flat-timing flat-timing-bad clock-hierarchy clock-hierarchy-bad

.PHONY: $(FLAT_TARGETS)

# Every session runs on FLAT_THREADS threads, whatever THREADS the layout uses
$(FLAT_TARGETS): override THREADS := $(FLAT_THREADS)

# -----------------------------------------------------------------------------
# Netlists of the routed levels
# -----------------------------------------------------------------------------
# The netlists are written from final.odb on every call, because a rule on
# final.odb would let make run the layout stages behind it.
flat-netlists:
	@mkdir -p $(FLAT_DIR)/logs
	@for design in $(TILE) $(TOP); do \
	  $(FLAT_ENV) DESIGN=$$design $(PNR) flow/flat_netlist.tcl > $(FLAT_DIR)/logs/netlist_$$design.log 2>&1 || \
	    { tail -20 $(FLAT_DIR)/logs/netlist_$$design.log; exit 1; }; \
	done
	@echo "flat netlists: $(FLAT_DIR)/$(TILE).v $(FLAT_DIR)/$(TOP).v"

# -----------------------------------------------------------------------------
# Flat timing, slow and fast corners, functional and shift modes
# -----------------------------------------------------------------------------
# Both speed grades on the one layout, as GRADE:PERIOD_PS, each in a folder
# of its own
FLAT_GRADES := 1300:769 1200:833

flat-timing: flat-netlists
	@status=0; \
	  for grade in $(FLAT_GRADES); do \
	    dir=$(FLAT_DIR)/grade_$${grade%%:*}; mkdir -p $$dir/logs; rm -f $$dir/flat_timing.txt; \
	    echo "flat timing at $${grade#*:} ps"; \
	    start=$$(date +%s); \
	    $(FLAT_ENV) FLAT_DIR=$$dir CORE_PERIOD=$${grade#*:} $(PNR) flow/flat_timing.tcl 2>&1 | \
	      tee $$dir/logs/flat_timing.log | grep -E '^(session|sessions|FAIL|corner|slow|fast|flat timing)'; \
	    test $${PIPESTATUS[0]} -eq 0 || status=1; \
	    echo "run time: $$(( $$(date +%s) - start )) s" | tee -a $$dir/logs/flat_timing.log; \
	    grep -q '^flat timing: PASS' $$dir/flat_timing.txt || status=1; \
	  done; \
	  exit $$status

# The first two runs must stop, each for its own reason: a SPEF of another
# design annotates nothing, and a SPEF path names a tile that the block lacks.
# The third runs to the end on constraints that leave the reply valid output
# unconstrained, and its verdict must fail on that endpoint.
flat-timing-bad: flat-netlists
	@mkdir -p $(FLAT_DIR)/cases
	@if $(FLAT_ENV) FLAT_DIR=$(FLAT_DIR)/cases/foreign_spef TOP_SPEF=$(FLAT_CASES)/flat_timing_bad/foreign.spef \
	    $(PNR) flow/flat_timing.tcl > $(FLAT_DIR)/cases/foreign_spef.log 2>&1; then \
	  echo "flat timing passed a foreign SPEF"; exit 1; \
	fi; \
	grep '^FAIL' $(FLAT_DIR)/cases/foreign_spef.log; \
	grep -q 'annotated no driver' $(FLAT_DIR)/cases/foreign_spef.log && echo "flat timing refused a foreign SPEF"
	@if $(FLAT_ENV) FLAT_DIR=$(FLAT_DIR)/cases/missing_tile \
	    TILE_INSTANCES="u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7 u_tile_8" \
	    $(PNR) flow/flat_timing.tcl > $(FLAT_DIR)/cases/missing_tile.log 2>&1; then \
	  echo "flat timing passed a SPEF path to a missing tile"; exit 1; \
	fi; \
	grep -E '^(FAIL|\[ERROR)' $(FLAT_DIR)/cases/missing_tile.log; \
	grep -q 'no instance u_tile_8' $(FLAT_DIR)/cases/missing_tile.log && echo "flat timing refused a SPEF path to a missing tile"
	@$(FLAT_ENV) FLAT_DIR=$(FLAT_DIR)/cases/unconstrained SDC_DIR=$(FLAT_CASES)/flat_timing_bad/unconstrained \
	    $(PNR) flow/flat_timing.tcl > $(FLAT_DIR)/cases/unconstrained.log 2>&1 || \
	  { tail -20 $(FLAT_DIR)/cases/unconstrained.log; echo "flat timing stopped on the unconstrained case"; exit 1; }
	@grep '^flat timing:' $(FLAT_DIR)/cases/unconstrained/flat_timing.txt
	@grep -q '^flat timing: FAIL.*unconstrained endpoints at slow func: 1' $(FLAT_DIR)/cases/unconstrained/flat_timing.txt || \
	  { echo "flat timing passed constraints that leave an endpoint unconstrained"; exit 1; }
	@echo "flat timing refused constraints that leave an endpoint unconstrained"

# -----------------------------------------------------------------------------
# Clock insertion and skew across the hierarchy, every corner
# -----------------------------------------------------------------------------
clock-hierarchy: flat-netlists
	@start=$$(date +%s); \
	  $(FLAT_ENV) $(PNR) flow/clock_hierarchy.tcl 2>&1 | tee $(FLAT_DIR)/logs/clock_hierarchy.log | \
	    grep -E '^(session|sessions|FAIL|corner|slow|typical|fast|clock hierarchy)'; \
	  status=$${PIPESTATUS[0]}; \
	  echo "run time: $$(( $$(date +%s) - start )) s" | tee -a $(FLAT_DIR)/logs/clock_hierarchy.log; \
	  exit $$status

# A skew target of 10 ps, which no tree of this size meets, must fail the run
# on skew
clock-hierarchy-bad: flat-netlists
	@mkdir -p $(FLAT_DIR)/cases
	@if $(FLAT_ENV) FLAT_DIR=$(FLAT_DIR)/cases/skew_target SKEW_TARGET=10 \
	    $(PNR) flow/clock_hierarchy.tcl > $(FLAT_DIR)/cases/skew_target.log 2>&1; then \
	  echo "clock check passed a skew target of 10 ps"; exit 1; \
	fi; \
	grep -E '^(FAIL|clock hierarchy)' $(FLAT_DIR)/cases/skew_target.log; \
	grep -q 'skew over 10 ps' $(FLAT_DIR)/cases/skew_target.log && echo "clock check refused a skew target of 10 ps"

# -----------------------------------------------------------------------------
# Worst setup and hold paths of both levels
# -----------------------------------------------------------------------------
# The sign-off reports are read but never made here, so that an excerpt of
# a finished run does not start the layout or sign-off stages behind it.
WORST_PATHS_DIR  := $(BUILD_DIR)/reports
WORST_PATHS_CASE := $(WORST_PATHS_DIR)/cases/worst_paths

.PHONY: worst-paths worst-paths-bad

# $(call worst_paths,LEVEL,RUN,OUT)
worst_paths = python3 scripts/worst_paths.py --level $(1) --run $(2) --out $(3)

worst-paths:
	@mkdir -p $(WORST_PATHS_DIR)
	@for config in $(TILE_CONFIGS) $(TOP_CONFIGS); do \
	  $(call worst_paths,$$config,$(BUILD_DIR)/signoff/$$config,$(WORST_PATHS_DIR)/worst_paths_$$config.rst) || exit 1; \
	done

# The tile's functional hold report, with the slack line of its first path
# removed, must be refused
worst-paths-bad:
	@rm -rf $(WORST_PATHS_CASE) && mkdir -p $(WORST_PATHS_CASE)/timing/func/SS $(WORST_PATHS_CASE)/timing/func/FF
	@cp $(BUILD_DIR)/signoff/$(TILE)/timing/func/SS/setup.rpt $(WORST_PATHS_CASE)/timing/func/SS/
	@python3 tests/cases/worst_paths_bad/drop_slack.py $(BUILD_DIR)/signoff/$(TILE)/timing/func/FF/hold.rpt \
	  $(WORST_PATHS_CASE)/timing/func/FF/hold.rpt
	@if $(call worst_paths,$(TILE),$(WORST_PATHS_CASE),$(WORST_PATHS_CASE)/worst_paths.rst) > $(WORST_PATHS_CASE)/worst_paths_bad.log 2>&1; then \
	  echo "worst paths passed a path without a slack line"; exit 1; \
	fi; \
	cat $(WORST_PATHS_CASE)/worst_paths_bad.log; \
	grep -q '^worst paths $(TILE): FAIL .*func/FF/hold.rpt:[0-9]*: path .* has no slack line' $(WORST_PATHS_CASE)/worst_paths_bad.log && \
	  echo "worst paths refused a path without a slack line"
