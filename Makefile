# =============================================================================
# Makefile  Build and check targets of the egress scheduler
# =============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

TILE := sched_tile
TOP  := egress_sched

BUILD_DIR ?= build

# Core clock period of the layout's speed grade, in ps. The constraint files
# read it, and each sign-off configuration sets its own grade's.
export CORE_PERIOD ?= 769
TILE_DIR  := $(BUILD_DIR)/$(TILE)
TOP_DIR   := $(BUILD_DIR)/$(TOP)

TILE_LIST ?= rtl/$(TILE).f
TOP_LIST  ?= rtl/$(TOP).f

# Trial tile size, e.g. make synth-tile ENTRIES=128; the RTL default otherwise
ENTRIES ?=
TILE_PARAMETERS = $(if $(ENTRIES),ENTRIES=$(ENTRIES))

TEST ?= workload

# Simulation models of the kit cells that the RTL instantiates
SIM_MODELS ?=

include tools/tools.mk
-include tools/checks.mk
-include flow/layout.mk
-include flow/gate.mk
-include flow/signoff_scripts.mk
-include flow/handoff.mk
-include flow/eco.mk

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stamp holds the sha256 of a stage's input files and settings, and is
# rewritten only when that sum changes. Stages depend on stamps, not on the
# files themselves, so a touched but unchanged file redoes nothing.
#   $(call write_stamp,FILES,SETTINGS) in the recipe of a stamp that depends on FORCE
write_stamp = @mkdir -p $(@D); \
              { sha256sum $(1) /dev/null; printf '%s\n' '$(2)'; } | sha256sum > $@.new; \
              if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Files named in a list, one a line, comments and blank lines left out
list_files = $(shell sed -e 's/\#.*//' -e 's|//.*||' -e '/^[[:space:]]*$$/d' $(1) 2>/dev/null)

TILE_RTL = $(call list_files,$(TILE_LIST))
TOP_RTL  = $(call list_files,$(TOP_LIST))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
TILE_SYNTH_INPUTS = $(TILE_LIST) $(TILE_RTL) $(SYNTH_SCRIPT) constraints/$(TILE).func.sdc
TOP_SYNTH_INPUTS  = $(TILE_LIST) $(TOP_LIST) $(TILE_RTL) $(TOP_RTL) $(SYNTH_SCRIPT) constraints/$(TOP).func.sdc

TILE_SYNTH_COMMAND = $(call synth_command,$(TILE),$(TILE_DIR),$(TILE_LIST),constraints/$(TILE).func.sdc,$(TILE_PARAMETERS),)
TOP_SYNTH_COMMAND  = $(call synth_command,$(TOP),$(TOP_DIR),$(TILE_LIST) $(TOP_LIST),constraints/$(TOP).func.sdc,,$(TILE))

.PHONY: all synth synth-tile synth-top
all: synth
synth: synth-tile synth-top
synth-tile: $(TILE_DIR)/synth.v
synth-top: $(TOP_DIR)/synth.v

$(TILE_DIR)/synth.stamp: FORCE
	$(call write_stamp,$(TILE_SYNTH_INPUTS),$(TILE_SYNTH_COMMAND) CORE_PERIOD=$(CORE_PERIOD))

$(TOP_DIR)/synth.stamp: FORCE
	$(call write_stamp,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_COMMAND) CORE_PERIOD=$(CORE_PERIOD))

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.stamp
	$(TILE_SYNTH_COMMAND) > $(TILE_DIR)/synth.log 2>&1 || { tail -20 $(TILE_DIR)/synth.log; exit 1; }
	@head -11 $(TILE_DIR)/synth.cells.rpt
	@$(call synth_estimate,$(TILE_DIR))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	$(TOP_SYNTH_COMMAND) > $(TOP_DIR)/synth.log 2>&1 || { tail -20 $(TOP_DIR)/synth.log; exit 1; }
	@head -11 $(TOP_DIR)/synth.cells.rpt
	@$(call synth_estimate,$(TOP_DIR))

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
SLVT_TILE_INPUT ?= $(TILE_DIR)/synth.v
SLVT_TOP_INPUT  ?= $(TOP_DIR)/synth.v

.PHONY: slvt slvt-tile slvt-top
slvt: slvt-tile slvt-top
slvt-tile: $(SLVT_TILE_INPUT)
	python3 scripts/slvt_share.py $<
slvt-top: $(SLVT_TOP_INPUT)
	python3 scripts/slvt_share.py $<

# -----------------------------------------------------------------------------
# Equivalence of the synthesized netlists with the RTL
# -----------------------------------------------------------------------------
.PHONY: equiv equiv-tile equiv-top
equiv: equiv-tile equiv-top
equiv-tile: $(TILE_DIR)/equiv/pass
equiv-top: $(TOP_DIR)/equiv/pass

$(TILE_DIR)/equiv/pass: $(TILE_DIR)/synth.v $(call equiv_job_file,$(TILE))
	$(call equiv_run,$(TILE_DIR),$(TILE),$(TILE_LIST),$(TILE_PARAMETERS),)

$(TOP_DIR)/equiv/pass: $(TOP_DIR)/synth.v $(call equiv_job_file,$(TOP))
	$(call equiv_run,$(TOP_DIR),$(TOP),$(TILE_LIST) $(TOP_LIST),,$(TILE))

# -----------------------------------------------------------------------------
# Equivalence of the last layout netlists with the RTL
# -----------------------------------------------------------------------------
# FINAL_STAGE, set by the layout, names the stage whose netlist is proved
TILE_FINAL_NETLIST = $(TILE_DIR)/$(FINAL_STAGE).v
TOP_FINAL_NETLIST  = $(TOP_DIR)/$(FINAL_STAGE).v

.PHONY: equiv-final equiv-final-tile equiv-final-top
equiv-final: equiv-final-tile equiv-final-top
equiv-final-tile: $(TILE_DIR)/equiv_final/pass
equiv-final-top: $(TOP_DIR)/equiv_final/pass

$(TILE_DIR)/equiv_final/pass: $(TILE_FINAL_NETLIST) $(call equiv_job_file,$(TILE).final)
	$(call equiv_final_run,$(TILE_DIR),$(TILE),$(TILE_LIST),$(TILE_PARAMETERS),,$(TILE_FINAL_NETLIST))

$(TOP_DIR)/equiv_final/pass: $(TOP_FINAL_NETLIST) $(call equiv_job_file,$(TOP).final)
	$(call equiv_final_run,$(TOP_DIR),$(TOP),$(TILE_LIST) $(TOP_LIST),,$(TILE),$(TOP_FINAL_NETLIST))

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/$(1).json)

.PHONY: sim-tile sim-top sim-tile-verilator sim-top-verilator lint
sim-tile:
	@mkdir -p $(TILE_DIR)/sim
	$(call sim_command,$(TILE_LIST),$(SIM_MODELS) $(call bench_files,$(TILE)),$(TILE)_tb,+test=$(TEST)) 2>&1 | tee $(TILE_DIR)/sim/$(TEST).log
	@$(call bench_verdict,$(TILE_DIR)/sim/$(TEST).log)

sim-top:
	@mkdir -p $(TOP_DIR)/sim
	$(call sim_command,$(TILE_LIST) $(TOP_LIST),$(SIM_MODELS) $(call bench_files,$(TOP)),$(TOP)_tb,+test=$(TEST)) 2>&1 | tee $(TOP_DIR)/sim/$(TEST).log
	@$(call bench_verdict,$(TOP_DIR)/sim/$(TEST).log)

sim-tile-verilator:
	@mkdir -p $(TILE_DIR)/verilator
	$(call verilate_command,$(TILE_DIR)/verilator,$(TILE_LIST),$(SIM_MODELS) $(call bench_files,$(TILE)),$(TILE)_tb) > $(TILE_DIR)/verilator/build.log
	$(TILE_DIR)/verilator/$(TILE)_tb +test=$(TEST) 2>&1 | tee $(TILE_DIR)/verilator/$(TEST).log
	@$(call bench_verdict,$(TILE_DIR)/verilator/$(TEST).log)

sim-top-verilator:
	@mkdir -p $(TOP_DIR)/verilator
	$(call verilate_command,$(TOP_DIR)/verilator,$(TILE_LIST) $(TOP_LIST),$(SIM_MODELS) $(call bench_files,$(TOP)),$(TOP)_tb) > $(TOP_DIR)/verilator/build.log
	$(TOP_DIR)/verilator/$(TOP)_tb +test=$(TEST) 2>&1 | tee $(TOP_DIR)/verilator/$(TEST).log
	@$(call bench_verdict,$(TOP_DIR)/verilator/$(TEST).log)

lint:
	$(LINT) --top-module $(TILE) $(SIM_MODELS) $(TILE_RTL)
	$(LINT) --top-module $(TOP) $(SIM_MODELS) $(TILE_RTL) $(TOP_RTL)

# -----------------------------------------------------------------------------
# Benches at another clock period
# -----------------------------------------------------------------------------
# Every run of a level's bench, as the sign-off lists it, with +period_ns
# last. The faster speed grade runs the benches at 0.769 ns.
BENCH_PERIOD_NS  ?= 0.769
BENCH_PERIOD_DIR ?= $(BUILD_DIR)/bench-period

bench_runs = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/$(1).json

# $(call bench_period,LEVEL,FILE_LISTS)
define bench_period
	@rm -rf $(BENCH_PERIOD_DIR)/$(1) && mkdir -p $(BENCH_PERIOD_DIR)/$(1)
	@python3 scripts/cell_models.py --models $(KIT_CELL_DIR) --out $(BENCH_PERIOD_DIR)/$(1)/cells.v rtl/cell_clock_gate.sv
	@$(call verilate_command,$(BENCH_PERIOD_DIR)/$(1)/obj,$(2),$(KIT_CELL_MODELS) $(BENCH_PERIOD_DIR)/$(1)/cells.v \
	  $(call bench_files,$(1)),$(1)_tb) > $(BENCH_PERIOD_DIR)/$(1)/build.log 2>&1 || { tail -20 $(BENCH_PERIOD_DIR)/$(1)/build.log; exit 1; }
	@status=0; count=0; \
	  while read -r arguments; do \
	    count=$$((count + 1)); log=$(BENCH_PERIOD_DIR)/$(1)/run_$$count.log; \
	    timeout 300 $(BENCH_PERIOD_DIR)/$(1)/obj/$(1)_tb $$arguments +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	    if $(call bench_verdict,$$log); then verdict=pass; else verdict=FAIL; status=1; fi; \
	    echo "$(1) $$arguments +period_ns=$(BENCH_PERIOD_NS): $$verdict"; \
	    grep -h '^FIGURE\|^BENCH FAIL' $$log | head -5; \
	  done < <($(call bench_runs,$(1))); \
	  test $$count -gt 0 || { echo "$(1): no bench runs listed"; exit 1; }; \
	  echo "$(1): $$count runs at $(BENCH_PERIOD_NS) ns, $$([ $$status -eq 0 ] && echo all passed || echo FAIL)"; \
	  exit $$status
endef

# -----------------------------------------------------------------------------
# Power-up bench of the block
# -----------------------------------------------------------------------------
# It forces the ring master's registers into power-up states by hierarchical
# reference, so it runs here and not among the sign-off's benches.
POWER_UP_DIR   ?= $(BUILD_DIR)/power-up
POWER_UP_TB    := egress_sched_power_up_tb
POWER_UP_RUNS  := power_up_a power_up_b
POWER_UP_GRADE := 0.769 0.833

.PHONY: bench-power-up
bench-power-up:
	@rm -rf $(POWER_UP_DIR) && mkdir -p $(POWER_UP_DIR)
	@python3 scripts/cell_models.py --models $(KIT_CELL_DIR) --out $(POWER_UP_DIR)/cells.v rtl/cell_clock_gate.sv
	@$(call verilate_command,$(POWER_UP_DIR)/obj,$(TILE_LIST) $(TOP_LIST),$(KIT_CELL_MODELS) $(POWER_UP_DIR)/cells.v \
	  tests/bench/$(POWER_UP_TB).sv,$(POWER_UP_TB)) > $(POWER_UP_DIR)/build.log 2>&1 || { tail -20 $(POWER_UP_DIR)/build.log; exit 1; }
	@status=0; \
	  for run in $(POWER_UP_RUNS); do \
	    for period in $(POWER_UP_GRADE); do \
	      log=$(POWER_UP_DIR)/$${run}_$$period.log; \
	      timeout 300 $(POWER_UP_DIR)/obj/$(POWER_UP_TB) +test=$$run +period_ns=$$period > $$log 2>&1 || true; \
	      if $(call bench_verdict,$$log); then verdict=pass; else verdict=FAIL; status=1; fi; \
	      echo "power-up bench $$run at $$period ns: $$verdict"; \
	      grep -h '^power_up\|^BENCH FAIL' $$log | tail -2; \
	    done; \
	  done; \
	  exit $$status

# -----------------------------------------------------------------------------
# Tile sizes bench
# -----------------------------------------------------------------------------
# The tile at several values of ENTRIES, each filled to ENTRIES and drained.
# The bench sets the parameter, which the sign-off's benches may not, so it
# runs here. bench-sizes-bad runs it on a copy of the RTL whose slot count is
# one bit short at 64 and 128 entries, and passes only when the bench fails
# there with the misses that show it.
SIZES_DIR     ?= $(BUILD_DIR)/tile-sizes
SIZES_TB      := sched_tile_sizes_tb
SIZES_LIST    ?= $(TILE_LIST)
SIZES_BAD_DIR := $(BUILD_DIR)/tile-sizes-bad

.PHONY: bench-sizes bench-sizes-bad
bench-sizes:
	@for file in $(SIZES_LIST) $(call list_files,$(SIZES_LIST)) tests/bench/$(SIZES_TB).sv; do \
	  test -f $$file || { echo "bench-sizes: no $$file"; exit 1; }; \
	done
	@test -n "$(KIT_CELL_MODELS)" || { echo "bench-sizes: no cell models in $(KIT_CELL_DIR)"; exit 1; }
	@rm -rf $(SIZES_DIR) && mkdir -p $(SIZES_DIR)
	@python3 scripts/cell_models.py --models $(KIT_CELL_DIR) --out $(SIZES_DIR)/cells.v $(call list_files,$(SIZES_LIST))
	@$(call verilate_command,$(SIZES_DIR)/obj,$(SIZES_LIST),$(KIT_CELL_MODELS) $(SIZES_DIR)/cells.v \
	  tests/bench/$(SIZES_TB).sv,$(SIZES_TB)) > $(SIZES_DIR)/build.log 2>&1 || { tail -20 $(SIZES_DIR)/build.log; exit 1; }
	@status=0; log=$(SIZES_DIR)/run.log; \
	  timeout 300 $(SIZES_DIR)/obj/$(SIZES_TB) +period_ns=0.833 > $$log 2>&1 || true; \
	  if $(call bench_verdict,$$log); then verdict=pass; else verdict=FAIL; status=1; fi; \
	  grep -h '^size\|^BENCH' $$log | grep -v ': round\|: ENTRIES\|: after\|: ERRORS' || true; \
	  echo "tile sizes bench: $$verdict"; \
	  exit $$status

bench-sizes-bad:
	@rm -rf $(SIZES_BAD_DIR) && mkdir -p $(SIZES_BAD_DIR)
	@cp -r rtl $(SIZES_BAD_DIR)/rtl
	@patch -s -d $(SIZES_BAD_DIR) -p1 < tests/cases/tile_sizes_bad/count_bits.patch
	@sed 's|^rtl/|$(SIZES_BAD_DIR)/rtl/|' $(TILE_LIST) > $(SIZES_BAD_DIR)/$(TILE).f
	$(call expect_failure,$(SIZES_BAD_DIR)/bench.log,bench-sizes \
	  SIZES_LIST=$(SIZES_BAD_DIR)/$(TILE).f SIZES_DIR=$(SIZES_BAD_DIR)/run,\
	  '^size 64: MISS round A full: OCCUPANCY reads 0. expected 64' \
	  '^size 64: MISS round B: a tile holding 64 entries returned 0 of 64' \
	  '^size 128: MISS round A full: OCCUPANCY reads 0. expected 128' \
	  '^size 160: 0 misses' '^tile sizes bench: FAIL')
	@grep -h '^size .*MISS' $(SIZES_BAD_DIR)/bench.log | head -16
	@echo "the tile sizes bench refused the slot count one bit short"

.PHONY: bench-period bench-period-tile bench-period-top
bench-period: bench-period-tile bench-period-top
bench-period-tile:
	$(call bench_period,$(TILE),$(TILE_LIST))
bench-period-top:
	$(call bench_period,$(TOP),$(TILE_LIST) $(TOP_LIST))

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# One layout serves both speed grades. Each level has a configuration for
# each: the 1.3 GHz one (GRADE), whose period the layout is built for, and
# the 1.2 GHz one on the same layout.
GRADE        := _1300
TILE_CONFIGS := $(TILE)$(GRADE) $(TILE)
TOP_CONFIGS  := $(TOP)$(GRADE) $(TOP)

# The early check reads the placed DEF once the layout provides one
EARLY_TILE_INPUT ?= $(TILE_DIR)/synth.v
EARLY_TOP_INPUT  ?= $(TOP_DIR)/synth.v

.PHONY: early early-tile early-top bench bench-tile bench-top
early: early-tile early-top
early-tile: $(EARLY_TILE_INPUT)
	signoff run signoff/$(TILE)$(GRADE).toml --early $< -j $(THREADS)
early-top: $(EARLY_TOP_INPUT) abstract-tile abstract-final-tile gds-tile
	signoff run signoff/$(TOP)$(GRADE).toml --early $< -j $(THREADS)

# Checks of the sources alone, each in an output folder of its own. Mutants
# and coverage take the same RTL and benches at both grades, so they run
# under the layout's grade only.
BENCH_CHECKS       ?= lock,design,bench,mutants,coverage
BENCH_OTHER_CHECKS ?= lock,design,bench
bench: bench-tile bench-top

# $(call bench_grades,LEVEL)
define bench_grades
	signoff run signoff/$(1)$(GRADE).toml --only $(BENCH_CHECKS) -j $(THREADS) --out $(BUILD_DIR)/signoff-bench/$(1)$(GRADE)
	signoff run signoff/$(1).toml --only $(BENCH_OTHER_CHECKS) -j $(THREADS) --out $(BUILD_DIR)/signoff-bench/$(1)
endef

bench-tile:
	$(call bench_grades,$(TILE))
bench-top:
	$(call bench_grades,$(TOP))

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# LAYOUT_CI names the layout's own targets for CI, where flow/layout.mk sets it
.PHONY: tools-check ci
tools-check:
	@for command in $(TOOL_COMMANDS) signoff python3; do \
	  command -v $$command > /dev/null || { echo "missing: $$command"; exit 1; }; \
	done
	@$(tool_versions)

# The tile's chains are stitched again behind its clock tree, so CI traces
# and shifts the chains of the routed netlists too
ci: bench bench-power-up bench-sizes synth equiv-final $(LAYOUT_CI) slvt early ci-gate ci-scan

.PHONY: ci-scan
ci-scan: $(LAYOUT_CI)
	$(MAKE) scan-shift

# The gate reads the routed levels and builds nothing itself
.PHONY: ci-gate
ci-gate: $(LAYOUT_CI)
	$(MAKE) route-gate

# -----------------------------------------------------------------------------
# Whole sign-off and hand-off
# -----------------------------------------------------------------------------
# The tile is signed off first, because the block's run reads the tile's
# report. The project's own scripts follow the command, and the layouts are
# compared with those of release 1.1, whose outline, pins and grid the chip
# top holds.
OWN_CHECKS ?= floorplan-check slvt route-gate scan-shift xcheck bench-power-up bench-sizes flat-timing clock-hierarchy ir-maps \
              worst-paths \
              release-compare

# SIGNOFF_FLAGS=--release applies the release bars, under which nothing may
# stand open
SIGNOFF_FLAGS ?=

# Start and end of each part, for the run record
clock_line = @echo "$(1) $(2): $$(date -u '+%F %T') UTC"

# $(call signoff_config,CONFIG), one after another, since one whole run takes
# most of the machine's memory
define signoff_config
	$(call clock_line,signoff $(1),start)
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(THREADS)
	$(call clock_line,signoff $(1),end)

endef

.PHONY: signoff signoff-tile signoff-top own-checks handoff
signoff: signoff-top own-checks
signoff-tile: layout-tile
	$(foreach config,$(TILE_CONFIGS),$(call signoff_config,$(config)))
signoff-top: signoff-tile layout-top
	$(foreach config,$(TOP_CONFIGS),$(call signoff_config,$(config)))
own-checks: signoff-top
	$(call clock_line,own checks,start)
	$(MAKE) $(OWN_CHECKS)
	$(call clock_line,own checks,end)

# Python for the pictures, with the plotting packages from PyPI. PLOT_ENV
# stays in build/ when BUILD_DIR points at another run's outputs.
PLOT_ENV      ?= build/plot
PLOT_PYTHON   := $(PLOT_ENV)/bin/python
PLOT_PACKAGES := matplotlib==3.11.2 numpy==2.4.6

$(PLOT_ENV).sum: FORCE
	$(call write_stamp,,$(PLOT_PACKAGES))

$(PLOT_ENV)/ready: $(PLOT_ENV).sum
	rm -rf $(PLOT_ENV)
	python3 -m venv $(PLOT_ENV)
	$(PLOT_PYTHON) -m pip install --quiet --disable-pip-version-check $(PLOT_PACKAGES)
	@echo '$(PLOT_PACKAGES)' > $@

# Pictures of the static drop of each supply net, from the last whole run at
# the 1.3 GHz grade, whose workload draws the most power
IR_LEVELS    ?= $(TILE) $(TOP)
IR_MAPS_WORK ?= $(BUILD_DIR)/ir_maps

# $(call ir_map,LEVEL,NET,VOLTAGES,OUT)
ir_map = $(PLOT_PYTHON) scripts/ir_map.py --level $(1) --config $(1)$(GRADE) --net $(2) --voltages $(3) \
         --log $(BUILD_DIR)/signoff/$(1)$(GRADE)/ir/$(2).log --report $(BUILD_DIR)/signoff/$(1)$(GRADE)/report.json \
         --layout $(BUILD_DIR)/$(1)/final.def --blocks $(TILE_DIR)/$(TILE).lef --out $(4)

.PHONY: ir-maps ir-maps-bad
ir-maps: $(PLOT_ENV)/ready
	@mkdir -p $(IMAGE_DIR)
	@for level in $(IR_LEVELS); do \
	  for net in VDD VSS; do \
	    $(call ir_map,$${level},$$net,$(BUILD_DIR)/signoff/$${level}$(GRADE)/ir/$$net.voltage.csv,$(IMAGE_DIR)/ir_$${level}_$$net.png) || exit 1; \
	  done; \
	done

# The tile's VDD table, with the voltage of its first row left empty, must be refused
ir-maps-bad: $(PLOT_ENV)/ready
	@rm -rf $(IR_MAPS_WORK) && mkdir -p $(IR_MAPS_WORK)
	@sed '2s/,[^,]*$$/,/' $(BUILD_DIR)/signoff/$(TILE)$(GRADE)/ir/VDD.voltage.csv > $(IR_MAPS_WORK)/VDD.voltage.csv
	@if $(call ir_map,$(TILE),VDD,$(IR_MAPS_WORK)/VDD.voltage.csv,$(IR_MAPS_WORK)/ir_$(TILE)_VDD.png) \
	    > $(IR_MAPS_WORK)/ir_maps_bad.log 2>&1; then \
	  echo "ir maps drew a VDD table with a row that has no voltage"; exit 1; \
	fi; \
	cat $(IR_MAPS_WORK)/ir_maps_bad.log; \
	grep -q 'VDD.voltage.csv, line 2: unreadable row' $(IR_MAPS_WORK)/ir_maps_bad.log && \
	  test ! -e $(IR_MAPS_WORK)/ir_$(TILE)_VDD.png && \
	  echo "ir maps refused the VDD table with a row that has no voltage"

# Views for the chip top, each level in a folder of its own
HANDOFF_DIR ?= $(BUILD_DIR)/handoff

handoff: layout
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/$(TILE) $(HANDOFF_DIR)/$(TOP)
	for kind in gds v spef; do cp $(TILE_DIR)/final.$$kind $(HANDOFF_DIR)/$(TILE)/$(TILE).$$kind; done
	cp $(TILE_DIR)/$(TILE).lef $(HANDOFF_DIR)/$(TILE)/
	for corner in slow typical fast; do cp $(TILE_DIR)/$(TILE)_final_$$corner.lib $(HANDOFF_DIR)/$(TILE)/$(TILE)_$$corner.lib; done
	for kind in gds v spef; do cp $(TOP_DIR)/final.$$kind $(HANDOFF_DIR)/$(TOP)/$(TOP).$$kind; done
	cp $(TOP_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)/
	for corner in slow typical fast; do cp $(TOP_DIR)/$(TOP)_$$corner.lib $(HANDOFF_DIR)/$(TOP)/; done
	$(MAKE) handoff-sdc
	$(MAKE) handoff-ir
	@ls -l $(HANDOFF_DIR)/*

# -----------------------------------------------------------------------------
# Housekeeping
# -----------------------------------------------------------------------------
.PHONY: clean FORCE
clean:
	rm -rf $(TILE_DIR) $(TOP_DIR)

FORCE:
