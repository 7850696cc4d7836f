# =============================================================================
# handoff.mk  Chip-top SDCs, cell IR drops and Liberty check
# =============================================================================

HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_WORK    ?= $(BUILD_DIR)/handoff_work
HANDOFF_THREADS := 4
HANDOFF_MODES   := func shift
LIBERTY_WORK    := $(HANDOFF_WORK)/liberty
LIBERTY_CORNERS := slow typical fast

# The SDC script starts one session for each corner with HANDOFF_SESSION
HANDOFF_ENV = LAYOUT_BUILD=$(BUILD_DIR) THREADS=$(THREADS) HANDOFF_DIR=$(HANDOFF_DIR) \
              HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SESSION="$(PNR)"

# Speed grades of the one layout: the suffix of the configuration's name and
# the core clock period in ps
HANDOFF_GRADES := 1300 1200
grade_suffix_1300 := _1300
grade_period_1300 := 769
grade_suffix_1200 :=
grade_period_1200 := 833

HANDOFF_SDCS := $(foreach level,$(TILE) $(TOP),$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
                  $(HANDOFF_DIR)/$(level)/$(level)$(grade_suffix_$(grade)).$(mode).sdc)))
LIBERTY_ROUTED := $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_WORK)/routed_$(corner).tsv)

HANDOFF_TARGETS := handoff-sdc handoff-sdc-bad handoff-ir handoff-ir-bad liberty-check liberty-check-bad

.PHONY: $(HANDOFF_TARGETS)

# Every session runs on HANDOFF_THREADS threads, whatever THREADS the layout uses
$(HANDOFF_TARGETS) $(HANDOFF_SDCS) $(LIBERTY_ROUTED): override THREADS := $(HANDOFF_THREADS)

# -----------------------------------------------------------------------------
# Stand-alone SDCs
# -----------------------------------------------------------------------------
# Stamps hold the sums of the routed files, which are read but never made
# here, so that a hand-off does not start the layout stages behind them.
# $(call handoff_sdc_rule,LEVEL,LEVEL_DIR,MODE,OTHER_INPUTS,GRADE)
define handoff_sdc_rule
$(HANDOFF_WORK)/stamps/$(1)$(grade_suffix_$(5)).$(3).sum: FORCE
	$$(call write_stamp,$(2)/final.odb $(2)/final.spef constraints/$(1).$(3).sdc flow/handoff_sdc.tcl flow/common.tcl $(4),\
	  CORE_PERIOD=$(grade_period_$(5)))

$(HANDOFF_DIR)/$(1)/$(1)$(grade_suffix_$(5)).$(3).sdc: $(HANDOFF_WORK)/stamps/$(1)$(grade_suffix_$(5)).$(3).sum
	@mkdir -p $(HANDOFF_WORK)/sdc/logs
	@start=$$$$(date +%s); \
	  $(HANDOFF_ENV) LEVEL=$(1) MODE=$(3) GRADE_NAME=$(1)$(grade_suffix_$(5)) CORE_PERIOD=$(grade_period_$(5)) \
	    $$(PNR) flow/handoff_sdc.tcl 2>&1 | \
	    tee $(HANDOFF_WORK)/sdc/logs/$(1)$(grade_suffix_$(5)).$(3).log | grep -E '^(session|FAIL|corner|slow|fast|handoff sdc)'; \
	  status=$$$${PIPESTATUS[0]}; \
	  echo "run time: $$$$(( $$$$(date +%s) - start )) s" | tee -a $(HANDOFF_WORK)/sdc/logs/$(1)$(grade_suffix_$(5)).$(3).log; \
	  exit $$$$status
endef

TILE_VIEWS_FINAL := $(foreach corner,$(LIBERTY_CORNERS),$(TILE_DIR)/$(TILE)_final_$(corner).lib)

$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc_rule,$(TILE),$(TILE_DIR),$(mode),,$(grade)))))
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc_rule,$(TOP),$(TOP_DIR),$(mode),$(TILE_VIEWS_FINAL),$(grade)))))

handoff-sdc: $(HANDOFF_SDCS)

# The tile's check must refuse its SDC with the reference pins dropped
handoff-sdc-bad: $(HANDOFF_DIR)/$(TILE)/$(TILE).func.sdc
	@mkdir -p $(HANDOFF_WORK)/cases
	@python3 tests/cases/handoff_sdc_bad/drop_reference.py $< $(HANDOFF_WORK)/cases/$(TILE).func.ideal.sdc
	@if $(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_WORK)/cases HANDOFF_WORK=$(HANDOFF_WORK)/cases \
	    CHECK_SDC=$(HANDOFF_WORK)/cases/$(TILE).func.ideal.sdc LEVEL=$(TILE) MODE=func CORE_PERIOD=$(grade_period_1200) \
	    $(PNR) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/cases/handoff_sdc_bad.log 2>&1; then \
	  echo "handoff sdc check passed port delays on the ideal clock"; exit 1; \
	fi; \
	grep -E '^handoff sdc' $(HANDOFF_WORK)/cases/handoff_sdc_bad.log; \
	grep -q '^handoff sdc $(TILE).func: FAIL.*input_setup_wns at slow differs' $(HANDOFF_WORK)/cases/handoff_sdc_bad.log && \
	  echo "handoff sdc check refused port delays on the ideal clock"

# -----------------------------------------------------------------------------
# Static IR drop of each instance
# -----------------------------------------------------------------------------
# Read from the sign-off run of each level at the 1.3 GHz grade, whose
# workload draws the most power, against the layout handed off
IR_CELL_LEVELS := $(TILE) $(TOP)

ir_cells = python3 scripts/ir_cells.py --level $(1) --config $(1)$(GRADE) --ir $(2) \
           --report $(BUILD_DIR)/signoff/$(1)$(GRADE)/report.json --layout $(BUILD_DIR)/$(1)/final.def --out $(3)

handoff-ir:
	@for level in $(IR_CELL_LEVELS); do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  $(call ir_cells,$${level},$(BUILD_DIR)/signoff/$${level}$(GRADE)/ir,$(HANDOFF_DIR)/$${level}/$${level}.ir_drop.csv) || exit 1; \
	done

# The tile's VDD table, with one clock gate renamed, must be refused
IR_BAD_INSTANCE := u_select.u_s1_gate.u_gate
IR_BAD_CASE     := $(HANDOFF_WORK)/cases/ir

handoff-ir-bad:
	@rm -rf $(IR_BAD_CASE) && mkdir -p $(IR_BAD_CASE)
	@cp $(addprefix $(BUILD_DIR)/signoff/$(TILE)$(GRADE)/ir/,VDD.log VSS.log VSS.voltage.csv) $(IR_BAD_CASE)/
	@python3 tests/cases/ir_cells_bad/rename_instance.py --instance '$(IR_BAD_INSTANCE)' --to '$(IR_BAD_INSTANCE)_eco' \
	  $(BUILD_DIR)/signoff/$(TILE)$(GRADE)/ir/VDD.voltage.csv $(IR_BAD_CASE)/VDD.voltage.csv
	@if $(call ir_cells,$(TILE),$(IR_BAD_CASE),$(IR_BAD_CASE)/$(TILE).ir_drop.csv) > $(IR_BAD_CASE)/ir_cells_bad.log 2>&1; then \
	  echo "ir cells check passed a VDD table with an instance renamed"; exit 1; \
	fi; \
	cat $(IR_BAD_CASE)/ir_cells_bad.log; \
	grep -qF '1 instance missing from VDD.voltage.csv: $(IR_BAD_INSTANCE)' $(IR_BAD_CASE)/ir_cells_bad.log && \
	grep -qF '1 instance in VDD.voltage.csv but not placed: $(IR_BAD_INSTANCE)_eco' $(IR_BAD_CASE)/ir_cells_bad.log && \
	  echo "ir cells check refused the VDD table with an instance renamed"

# -----------------------------------------------------------------------------
# Liberty views of the block against its routed timing
# -----------------------------------------------------------------------------
# $(call liberty_routed_rule,CORNER)
define liberty_routed_rule
$(LIBERTY_WORK)/stamps/routed_$(1).sum: FORCE
	$$(call write_stamp,$(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TILE_DIR)/$(TILE)_final_$(1).lib \
	  constraints/$(TOP).func.sdc flow/liberty_check.tcl flow/common.tcl,CORE_PERIOD=$(CORE_PERIOD))

$(LIBERTY_WORK)/routed_$(1).tsv: $(LIBERTY_WORK)/stamps/routed_$(1).sum
	@mkdir -p $(LIBERTY_WORK)/logs
	@$(HANDOFF_ENV) LIBERTY_WORK=$(LIBERTY_WORK) CORNER=$(1) $$(PNR) flow/liberty_check.tcl \
	  > $(LIBERTY_WORK)/logs/routed_$(1).log 2>&1 || { tail -20 $(LIBERTY_WORK)/logs/routed_$(1).log; exit 1; }
	@grep -h '^liberty check' $(LIBERTY_WORK)/logs/routed_$(1).log
endef

$(foreach corner,$(LIBERTY_CORNERS),$(eval $(call liberty_routed_rule,$(corner))))

liberty_views = $(foreach corner,$(LIBERTY_CORNERS),--corner $(corner) $(1)/$(TOP)_$(corner).lib $(LIBERTY_WORK)/routed_$(corner).tsv)

liberty-check: $(LIBERTY_ROUTED)
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/liberty_compare.py $(call liberty_views,$(TOP_DIR)) --out $(HANDOFF_DIR)/liberty_check.txt

# One setup arc of the slow view, shifted by 20 ps, must be named as failing
LIBERTY_BAD_PIN := ts_now[3]

liberty-check-bad: $(LIBERTY_ROUTED)
	@mkdir -p $(LIBERTY_WORK)/cases
	@for corner in $(LIBERTY_CORNERS); do cp $(TOP_DIR)/$(TOP)_$$corner.lib $(LIBERTY_WORK)/cases/; done
	@python3 tests/cases/liberty_check_bad/shift_arc.py --pin '$(LIBERTY_BAD_PIN)' --type setup_rising --shift 20 \
	  $(TOP_DIR)/$(TOP)_slow.lib $(LIBERTY_WORK)/cases/$(TOP)_slow.lib
	@if python3 scripts/liberty_compare.py $(call liberty_views,$(LIBERTY_WORK)/cases) \
	    --out $(LIBERTY_WORK)/cases/liberty_check_bad.txt > /dev/null; then \
	  echo "liberty check passed a view with an arc shifted by 20 ps"; exit 1; \
	fi; \
	shifted='^slow $(subst [,\[,$(subst ],\],$(LIBERTY_BAD_PIN))) setup (rise|fall) .*difference \+(19|20|21)\.'; \
	grep -E "$$shifted" $(LIBERTY_WORK)/cases/liberty_check_bad.txt; \
	test $$(grep -cE "$$shifted" $(LIBERTY_WORK)/cases/liberty_check_bad.txt) -eq 2 && \
	  echo "liberty check refused the view with the shifted arc"
