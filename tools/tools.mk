# =============================================================================
# tools.mk  Tool commands and options of the flow
# =============================================================================

THREADS ?= 4

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_REF    = gatesyn ref --threads $(THREADS)

# Cell libraries read by synthesis and by the reference writer
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS    = $(strip $(foreach vt,LVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz, \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group))))

# Technology and cell LEF, for the wire estimate of synthesis
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SYNTH_LEFS    = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# The layout estimate line of a synthesis log
synth_estimate = grep -h '^Note: \[FLOW-040\]' $(1)/synth.log | sed 's/^Note: \[FLOW-040\] /estimate: /'

# synth_command TOP,OUT_DIR,FILE_LISTS,SDC,PARAMETERS,BLACK_BOXES
synth_command = $(SYNTH) $(SYNTH_SCRIPT) top $(1) out $(2) lists "$(3)" sdc $(4) \
                parameters "$(5)" boxes "$(6)" libs "$(SYNTH_LIBS)" lefs "$(SYNTH_LEFS)" threads $(THREADS)

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
SIM       = poppy sim --threads $(THREADS)
VERILATE  = poppy verilate --binary --timing -Wno-fatal -j $(THREADS)
LINT      = verilator --lint-only -Wall
SIM_SEED ?= 1

# bench_verdict LOG: a run passes when the last line that the testbench prints
# is BENCH PASS and no line says BENCH FAIL. The simulator's own closing lines
# begin with "- ".
bench_verdict = ! grep -q 'BENCH FAIL' $(1) && grep -v '^- ' $(1) | tail -n 1 | grep -q '^BENCH PASS'

# sim_command FILE_LISTS,FILES,TOP,PLUSARGS
sim_command = $(SIM) $(foreach list,$(1),-f $(list)) $(2) --top $(3) --seed $(SIM_SEED) $(4)

# verilate_command BUILD_DIR,FILE_LISTS,FILES,TOP, as the sign-off builds the testbench
verilate_command = $(VERILATE) --Mdir $(1) --top-module $(4) -o $(4) $(foreach list,$(2),-f $(list)) $(3)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
EQUIV          = eqcheck
EQUIV_JOB_DIR  = tools/eqcheck
EQUIV_BUDGET_S = 3600

# The last layout netlist has a job of its own and a tighter budget
EQUIV_FINAL_BUDGET_S = 600
EQUIV_SCAN_OUTPUTS   = scan_out

# equiv_reference TOP,FILE_LISTS,PARAMETERS,BLACK_BOXES,OUT,REMOVED_PORTS
equiv_reference = $(SYNTH_REF) --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
                  $(foreach list,$(2),-f $(list)) $(foreach parameter,$(3),-G $(parameter)) \
                  $(foreach box,$(4),--blackbox $(box)) $(foreach port,$(6),--remove-port $(port)) -o $(5)

# equiv_job JOB,BUDGET, one job file on standard output
equiv_job_file = $(EQUIV_JOB_DIR)/$(1).yaml
equiv_job = sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(SYNTH_LIBS))|g' \
            -e 's|@THREADS@|$(THREADS)|g' -e 's|@BUDGET@|$(2)|g' $(call equiv_job_file,$(1))

# drop_outputs PORTS copies a netlist from standard input to standard output
# with these outputs turned into plain wires. It stops on a port that the
# module header or the declarations lack, so a renamed port is not missed.
drop_outputs = perl -0777 -pe 'for my $$port (qw($(1))) { \
                 s/^(module\s+\w+\s*\([^;]*?)(?:,\s*\Q$$port\E(?=\s*[,)])|(?<=\()\s*\Q$$port\E\s*,)/$$1/m \
                   or die "$$port is not in the module header\n"; \
                 s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\Q$$port\E\s*;)/$$1wire$$2/m \
                   or die "$$port is not declared as an output\n"; }'

# equiv_check DIR,RUN,NETLIST,JOB,BUDGET,REMOVED_PORTS,TOP,FILE_LISTS,PARAMETERS,BLACK_BOXES
# proves NETLIST in DIR/RUN and leaves DIR/RUN/pass. eqcheck refuses paths
# through links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below. Only its exit 0 passes. The outer
# time limit ends a run that hangs outside the checker's own budget.
define equiv_check
	rm -rf $(1)/$(2)
	mkdir -p $(1)/$(2)/in
	$(if $(6),$(call drop_outputs,$(6)),cat) < $(3) > $(1)/$(2)/in/net.v
	cp -al $(1)/stages $(1)/$(2)/in/stages
	$(call equiv_reference,$(7),$(8),$(9),$(10),$(1)/$(2)/in/ref.v,$(6)) > $(1)/$(2)/reference.log 2>&1 || \
	  { tail -n 20 $(1)/$(2)/reference.log; exit 1; }
	$(call equiv_job,$(4),$(5)) > $(1)/$(2)/job.yaml
	cd $$(realpath $(1)/$(2)) && timeout $$(( $(5) + 300 )) $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -n 5 equiv.log; exit $$status
	touch $(1)/$(2)/pass
endef

# equiv_run DIR,TOP,FILE_LISTS,PARAMETERS,BLACK_BOXES proves DIR/synth.v
equiv_run = $(call equiv_check,$(1),equiv,$(1)/synth.v,$(2),$(EQUIV_BUDGET_S),,$(2),$(3),$(4),$(5))

# equiv_final_run DIR,TOP,FILE_LISTS,PARAMETERS,BLACK_BOXES,NETLIST proves the
# last layout netlist with the job TOP.final, scan enable held low
equiv_final_run = $(call equiv_check,$(1),equiv_final,$(6),$(2).final,$(EQUIV_FINAL_BUDGET_S),$(EQUIV_SCAN_OUTPUTS),$(2),$(3),$(4),$(5))

empty :=
space := $(empty) $(empty)
comma := ,

# -----------------------------------------------------------------------------
# Versions
# -----------------------------------------------------------------------------
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck verilator openroad
tool_versions = gatesyn --version 2>&1 | grep -v '^generated-by' | head -1; \
                laypnr -version 2>&1 | head -1; poppy --version 2>&1 | head -1; \
                eqcheck --version 2>&1 | head -1; verilator --version 2>&1 | head -1
