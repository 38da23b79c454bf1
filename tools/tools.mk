CDE_ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))/..
CDE_ROOT := $(abspath $(CDE_ROOT))

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck
PYTHON  ?= python3

# At most four threads for each tool of this file.
TOOL_THREADS ?= 4

# DESIGN
DESIGN_JSON ?= $(CDE_ROOT)/design.json
design_field = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); v=d$(1); print(" ".join(v) if isinstance(v,list) else v)' $(DESIGN_JSON) 2>/dev/null)
ifeq ($(origin TOP),undefined)
TOP := $(call design_field,["top"])
endif
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(call design_field,["files"])
endif
NUM_LANES ?= 3
# The layout names the SRAM master and the defines of its netlist; the base's by default.
SRAM_MASTER ?= fakeram7_64x256
DEFINES ?=

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# The slow-corner Liberty of every flavour, standard cells first (they set ps and fF), SRAM last.
SYNTH_VTS ?= RVT LVT SLVT
SLOW_LIBERTY ?= $(foreach vt,$(SYNTH_VTS),$(foreach g,INVBUF SIMPLE AO OA SEQ,$(lastword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(g)_$(vt)_SS_nldm_*.lib*))))) \
                $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib

# SYNTHESIS (GATESYN)
SYNTH_DIR         ?= build/synth
SYNTH_NETLIST     ?= $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC         ?= constraints/func.sdc
SYNTH_EFFORT      ?= high
# The price of leakage beside speed: 0.5 keeps SLVT well under 35% of the cells (checked after the run).
SYNTH_LEAK_PRICE  ?= 0.5
SYNTH_SLVT_MAX    ?= 35
# Late cell derate for synthesis alone, 5% over the SDC's, for what placement and the tree lose.
SYNTH_DERATE_LATE ?= 1.10
SYNTH_CLOCK_GATING ?= 0
SYNTH_STAGES      ?= 1
SYNTH_WORDS = files="$(RTL_FILES)" top=$(TOP) params="NUM_LANES=$(NUM_LANES)" defines="$(DEFINES)" sram=$(SRAM_MASTER) sdc=$(SYNTH_SDC) \
              threads=$(TOOL_THREADS) effort=$(SYNTH_EFFORT) vts="$(SYNTH_VTS)" leak_price=$(SYNTH_LEAK_PRICE) \
              slvt_max=$(SYNTH_SLVT_MAX) derate_late=$(SYNTH_DERATE_LATE) clock_gating=$(SYNTH_CLOCK_GATING) stages=$(SYNTH_STAGES)
# The func constraints take the period and tap budget of synthesis's own grade, which every
# outline's layout starts from.
SYNTH_GRADE_VARS = CDE_CORE_PERIOD=$(SYNTH_PERIOD) CDE_TAP_DELAY=$(SYNTH_TAP_DELAY)
SYNTH = $(SYNTH_GRADE_VARS) $(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json $(CDE_ROOT)/tools/synth.tcl $(SYNTH_WORDS) out=$(SYNTH_DIR)

SYNTH_INPUTS = $(RTL_FILES) $(wildcard $(CDE_ROOT)/constraints/*.sdc) $(CDE_ROOT)/tools/synth.tcl $(CDE_ROOT)/tools/tools.mk

# Synthesis runs again when the content of its inputs or its settings changes, never for dates
# alone: the stamp holds a hash of both and is rewritten only when that hash differs.
.PHONY: synth synth-lanes FORCE
FORCE:
synth: $(SYNTH_NETLIST)
$(SYNTH_DIR)/synth.hash: FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ sha256sum $(SYNTH_INPUTS); echo '$(SYNTH_WORDS) $(SYNTH_GRADE_VARS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.hash
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/synth.run.json
	sha256sum $(RTL_FILES) $(SYNTH_SDC) > $(SYNTH_DIR)/sources.sha256
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@# gatesyn only warns of an SDC line that fails (SDC-002); here it stops the build.
	@if grep '\[SDC-002\]' $(SYNTH_DIR)/synth.log; then echo "synth: the constraints did not read cleanly"; rm -f $@; exit 1; fi
	@grep -h 'FLOW-040\|SLVT\|synth.tcl:' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/units.tsv

# For the choice of NUM_LANES, the same synthesis at 2 and 4 lanes, without stages.
LANES_DIR ?= build/synth_scratch
synth-lanes:
	for n in 2 4; do \
	  mkdir -p $(LANES_DIR)/lanes$$n; \
	  $(GATESYN) $(CDE_ROOT)/tools/synth.tcl $(subst NUM_LANES=$(NUM_LANES),NUM_LANES=$$n,$(SYNTH_WORDS)) stages=0 \
	    out=$(LANES_DIR)/lanes$$n > $(LANES_DIR)/lanes$$n/synth.log 2>&1 || exit 1; \
	  echo "NUM_LANES=$$n: $$(tail -1 $(LANES_DIR)/lanes$$n/units.tsv)"; \
	done

# EQUIVALENCE (GATESYN REF, EQCHECK)
# Proves EQUIV_NETLIST (the synthesized netlist, or a placed or routed one written as Verilog)
# equal to the RTL in functional mode: scan_en held at 0, the scan outputs left out of both, both
# clocks listed, control_rule off (two asynchronous clocks). eqcheck refuses paths through links
# and inputs in its working folder, so it runs in the real path of EQUIV_DIR on copies in its in/.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES  ?= $(SYNTH_DIR)/stages
EQUIV_DIR     ?= $(SYNTH_DIR)/eqcheck
EQUIV_BUDGET  ?= 3600
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_CLOCKS  ?= core_clk apb_clk
EQUIV_CONSTANTS ?= scan_en=0
EQUIV_REF = $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBERTY)) -G NUM_LANES=$(NUM_LANES) $(addprefix -D ,$(DEFINES)) \
            $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(TOOL_THREADS) \
            -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES)
EQUIV_JOB = $(PYTHON) $(CDE_ROOT)/tools/eqcheck_job.py --work $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) --top $(TOP) \
            $(if $(EQUIV_STAGES),--stages $(EQUIV_STAGES)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
            $(addprefix --clock ,$(EQUIV_CLOCKS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
            $(addprefix --liberty ,$(SLOW_LIBERTY)) --threads $(TOOL_THREADS) --budget $(EQUIV_BUDGET)
EQUIV = cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	$(EQUIV_JOB)
	( $(EQUIV) ) > $(EQUIV_DIR)/run.log 2>&1; status=$$?; tail -3 $(EQUIV_DIR)/run.log; exit $$status

# LAYOUT (LAYPNR)
# laypnr takes OpenROAD's command line and Tcl: $(PNR) SCRIPT. The flow's scripts read FLOW_SDC.
PNR_THREADS ?= $(TOOL_THREADS)
PNR = $(LAYPNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# SIMULATION (POPPY)
# The bench of design.json on the RTL, one run for each of its plusargs entries, with the SRAM's
# model, its read monitor first, and the project's model of the clock-gate cell (signoff brings
# its own, so design.json lists neither). poppy exits 1 on $error or a failed assertion; the bench ends on BENCH PASS.
SIM_MODELS ?= $(wildcard $(CDE_ROOT)/model/cde_sram_reads.sv $(CDE_ROOT)/model/$(SRAM_MASTER).sv $(CDE_ROOT)/model/ICGx1_ASAP7_75t_R.sv)
SIM_SEED   ?= 1
SIM_DIR    ?= build/sim
SIM = $(POPPY) sim --threads $(TOOL_THREADS) $(addprefix -D ,$(DEFINES))
BENCH_TOP      = $(call design_field,["bench"]["top"])
BENCH_FILES    = $(call design_field,["bench"]["files"])
BENCH_PERIOD_NS = $(call design_field,["clocks"][0]["period_ns"])
BENCH_PLUSARGS = $(shell $(PYTHON) -c 'import json; print("\n".join(p.replace(" ", ",") for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	@status=0; for run in $(BENCH_PLUSARGS); do \
	  plusargs=$$(echo $$run | tr ',' ' '); log=$(SIM_DIR)/$$(echo $$run | tr -c 'a-zA-Z0-9_=\n' '_').log; \
	  $(SIM) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) \
	    $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && tail -1 $$log | grep -q '^BENCH PASS'; then echo "PASS $$run"; else echo "FAIL $$run ($$log)"; status=1; fi; \
	done; exit $$status

# The own bench of the SRAM clock gates on the RTL, with the idle edges that it allows each SRAM.
SRAM_IDLE_EDGES ?= 100
.PHONY: sim-sram-clock
sim-sram-clock:
	@mkdir -p $(SIM_DIR)
	@$(SIM) $(RTL_FILES) $(SIM_MODELS) $(CDE_ROOT)/tests/sram_clock_tb.sv --top sram_clock_tb --seed $(SIM_SEED) \
	  --timescale 1ns/1ps +sram_idle_edges=$(SRAM_IDLE_EDGES) > $(SIM_DIR)/sram_clock.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && tail -1 $(SIM_DIR)/sram_clock.log | grep -q '^BENCH PASS'; then echo "PASS sram_clock_tb"; \
	  else grep -m3 ERROR $(SIM_DIR)/sram_clock.log; echo "FAIL sram_clock_tb ($(SIM_DIR)/sram_clock.log)"; exit 1; fi

# PROJECT CHECKS (POPPY)
# $(call SIM_LIST,TOP) runs the file list given after it in four states from X, for the scan
# shift and reset checks. Netlists and some RTL files carry no timescale, so one is given.
CHECK_THREADS ?= 2
SIM_LIST = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps \
           --seed $(SIM_SEED) $(addprefix -D ,$(DEFINES)) --top $(1) -f
