PNR_THREADS ?= 6

# SPEED GRADES
# Each grade has its core_clk period and tap budget (65% of the period, rounded up), in ps.
# GRADE picks the grade of a check or a simulation.
GRADE_PERIOD_1g0 = 1000
GRADE_TAP_DELAY_1g0 = 650
GRADE_PERIOD_1g1 = 909
GRADE_TAP_DELAY_1g1 = 591

# LAYOUTS
# LAYOUT picks one of three layouts and keys all that differs between them: the netlist that it
# starts from (synthesis grade, design description and top, defines, SRAM master, netlist
# folder), its outline settings (flow/settings.tcl, then flow/outline_NAME.tcl), the grade that
# its placement, tree and repairs time, its build, checks and long-run folders, and the grades
# that it is signed off at, each with a design description and a configuration. The standard
# and compact outlines lay out the base's netlist, synthesized at the faster grade so that both
# start from it; the 4k layout is the 4,096-point derivative, with a netlist of its own at
# 1.0 GHz. Other combinations are refused.
LAYOUTS = standard compact 4k
LAYOUT ?= standard
ifneq ($(origin OUTLINE),undefined)
$(error OUTLINE is not read any more: give LAYOUT=$(OUTLINE))
endif

LAYOUT_NETLIST_standard = base
LAYOUT_GRADES_standard = 1g0 1g1
LAYOUT_FLOW_GRADE_standard = 1g1
LAYOUT_FLOW_DIR_standard = build/flow
LAYOUT_CHECKS_standard = build/checks
LAYOUT_LONG_standard = build/long
LAYOUT_DESIGN_standard_1g0 = design.json
LAYOUT_DESIGN_standard_1g1 = design_1g1.json
LAYOUT_CONFIG_standard_1g0 = signoff/primula_cde.toml
LAYOUT_CONFIG_standard_1g1 = signoff/primula_cde_1g1.toml

LAYOUT_NETLIST_compact = base
LAYOUT_GRADES_compact = 1g0
LAYOUT_FLOW_GRADE_compact = 1g0
LAYOUT_FLOW_DIR_compact = build/flow_compact
LAYOUT_CHECKS_compact = build/checks/compact
LAYOUT_LONG_compact = build/long/compact
LAYOUT_DESIGN_compact_1g0 = design.json
LAYOUT_CONFIG_compact_1g0 = signoff/primula_cde_compact.toml

LAYOUT_NETLIST_4k = 4k
LAYOUT_GRADES_4k = 1g0
LAYOUT_FLOW_GRADE_4k = 1g0
LAYOUT_FLOW_DIR_4k = build/flow_4k
LAYOUT_CHECKS_4k = build/checks/4k
LAYOUT_LONG_4k = build/long/4k
LAYOUT_DESIGN_4k_1g0 = design_4k.json
LAYOUT_CONFIG_4k_1g0 = signoff/primula_cde_4k.toml
LAYOUT_CASE_FLAGS_4k = --derivative

# The two netlists
NETLIST_SYNTH_GRADE_base = 1g1
NETLIST_DIR_base = build/synth
NETLIST_DEFINES_base =
NETLIST_SRAM_base = fakeram7_64x256
NETLIST_SYNTH_GRADE_4k = 1g0
NETLIST_DIR_4k = build/synth_4k
NETLIST_DEFINES_4k = CDE_4K
NETLIST_SRAM_4k = fakeram7_256x256

ifeq ($(LAYOUT_GRADES_$(LAYOUT)),)
$(error LAYOUT is $(LAYOUT), not one of $(LAYOUTS))
endif
NETLIST = $(LAYOUT_NETLIST_$(LAYOUT))
export CDE_OUTLINE = $(LAYOUT)
OUTLINE_SETTINGS = $(if $(filter standard,$(LAYOUT)),,flow/outline_$(LAYOUT).tcl)

GRADES = $(LAYOUT_GRADES_$(LAYOUT))
FLOW_GRADE = $(LAYOUT_FLOW_GRADE_$(LAYOUT))
FLOW_PERIOD = $(GRADE_PERIOD_$(FLOW_GRADE))
FLOW_TAP_DELAY = $(GRADE_TAP_DELAY_$(FLOW_GRADE))
SYNTH_GRADE = $(NETLIST_SYNTH_GRADE_$(NETLIST))
SYNTH_PERIOD = $(GRADE_PERIOD_$(SYNTH_GRADE))
SYNTH_TAP_DELAY = $(GRADE_TAP_DELAY_$(SYNTH_GRADE))
SYNTH_DIR = $(NETLIST_DIR_$(NETLIST))
DEFINES = $(NETLIST_DEFINES_$(NETLIST))
SRAM_MASTER = $(NETLIST_SRAM_$(NETLIST))
GRADE ?= $(FLOW_GRADE)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of the grades of the $(LAYOUT) layout: $(GRADES))
endif
DESIGN_JSON ?= $(CURDIR)/$(LAYOUT_DESIGN_$(LAYOUT)_$(GRADE))
export CDE_CORE_PERIOD = $(GRADE_PERIOD_$(GRADE))
export CDE_TAP_DELAY = $(GRADE_TAP_DELAY_$(GRADE))

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

FLOW_DIR ?= $(LAYOUT_FLOW_DIR_$(LAYOUT))
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
FLOW_ENV = FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(PNR_THREADS) \
           CDE_CORE_PERIOD=$(FLOW_PERIOD) CDE_TAP_DELAY=$(FLOW_TAP_DELAY)
FLOW_COMMON = flow/common.tcl flow/settings.tcl $(OUTLINE_SETTINGS) flow/units.tcl $(sort $(filter-out constraints/capture.sdc,$(wildcard constraints/*.sdc)) $(FLOW_SDC))

.PHONY: all place route gds views signoff ci-layout check-floorplan picture routed-picture units-picture clean-flow FORCE
all: place check-floorplan picture

# STAGES
# A stage runs again when the content of its inputs changes. Each stamp holds a hash of the
# inputs and is rewritten only when that hash differs, so dates alone rebuild nothing.
STAGES = floorplan pdn scan_swap global_place spares scan_stitch detail_place repair_timing \
         clock_tree cts_repair global_route detail_route eco finish
CHECKPOINTS = 1_floorplan 2_pdn 3_scan_swap 4_global_place 4_spares 5_scan_stitch 6_detail_place 7_placed \
              8_clock_tree 9_clock_repaired 10_global_route 11_routed 12_eco 13_final

checkpoint = $(word $(1),$(CHECKPOINTS))

define stage_rule
$(FLOW_DIR)/$(2).hash: $(3) FORCE
	@mkdir -p $(FLOW_DIR)/logs
	@{ sha256sum $(3) flow/$(1).tcl $(FLOW_COMMON); echo $(FLOW_PERIOD) $(FLOW_TAP_DELAY); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/$(2).hash
	@echo "$(1): $(FLOW_DIR)/logs/$(1).log"
	@$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }

.PHONY: $(1)
$(1): $(FLOW_DIR)/$(2).odb
endef

$(eval $(call stage_rule,floorplan,1_floorplan,$(FLOW_NETLIST)))
$(foreach index,2 3 4 5 6 7 8 9 10 11 12 13 14,$(eval $(call stage_rule,$(word $(index),$(STAGES)),$(call checkpoint,$(index)),$(FLOW_DIR)/$(call checkpoint,$(shell expr $(index) - 1)).odb)))

place: repair_timing
route: finish

# GDS AND VIEWS
PYTHON_EXE ?= python3
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
GDS_CELLS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
# The SRAMs ship no layout and stay black boxes.
GDS_ALLOW_EMPTY = fakeram7_.*

gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/13_final.odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(FLOW_DIR)/final.def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; rm -f $@; exit 1; }

# Every hand-off view lands in one folder. The timing models come from one session a corner,
# and one more session writes the abstract, the netlist, the parasitics and the constraints.
VIEW_SOURCE ?= $(FLOW_DIR)
VIEW_DIR = $(VIEW_SOURCE)/views
VIEW_CORNERS = SS FF
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)
VIEW_SHARED = $(addprefix $(VIEW_DIR)/$(TOP),.lef .v .spef)
# The constraints view of each grade: TOP.sdc at 1.0 GHz, TOP_1g1.sdc at 1.1 GHz.
GRADE_VIEW_SUFFIX_1g0 =
GRADE_VIEW_SUFFIX_1g1 = _1g1
VIEW_SDCS = $(foreach grade,$(GRADES),$(VIEW_DIR)/$(TOP)$(GRADE_VIEW_SUFFIX_$(grade)).sdc)
views: $(VIEW_DIR)/$(TOP).gds $(VIEW_SHARED) $(VIEW_MODELS) $(VIEW_SDCS)

$(VIEW_DIR)/$(TOP).gds: $(VIEW_SOURCE)/final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

VIEW_ENV = $(FLOW_ENV) FLOW_BUILD=$(VIEW_SOURCE)
$(VIEW_SHARED) &: $(VIEW_SOURCE)/13_final.odb flow/views.tcl
	@mkdir -p $(VIEW_DIR) $(VIEW_SOURCE)/logs
	@echo "views: $(VIEW_SOURCE)/logs/views.log"
	@$(VIEW_ENV) $(PNR) flow/views.tcl > $(VIEW_SOURCE)/logs/views.log 2>&1 || { tail -30 $(VIEW_SOURCE)/logs/views.log; exit 1; }

define view_sdc_rule
$(VIEW_DIR)/$(TOP)$(GRADE_VIEW_SUFFIX_$(1)).sdc: $(VIEW_SOURCE)/13_final.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEW_DIR) $(VIEW_SOURCE)/logs
	@echo "views $(1): $(VIEW_SOURCE)/logs/views_sdc_$(1).log"
	@$(VIEW_ENV) CDE_CORE_PERIOD=$(GRADE_PERIOD_$(1)) CDE_TAP_DELAY=$(GRADE_TAP_DELAY_$(1)) VIEW_SDC=$$@ \
	  $(PNR) flow/views.tcl > $(VIEW_SOURCE)/logs/views_sdc_$(1).log 2>&1 || { tail -30 $(VIEW_SOURCE)/logs/views_sdc_$(1).log; exit 1; }
endef
$(foreach grade,$(GRADES),$(eval $(call view_sdc_rule,$(grade))))

$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_SOURCE)/13_final.odb flow/views.tcl
	@mkdir -p $(VIEW_DIR) $(VIEW_SOURCE)/logs
	@echo "views $*: $(VIEW_SOURCE)/logs/views_$*.log"
	@$(VIEW_ENV) VIEW_CORNER=$* $(PNR) flow/views.tcl > $(VIEW_SOURCE)/logs/views_$*.log 2>&1 || { tail -30 $(VIEW_SOURCE)/logs/views_$*.log; exit 1; }

# SIGN-OFF
# Every released layout in turn, with its sign-off at each of its grades, then the project's own
# checks on its routed design: once where the period does not matter, and at each grade where it
# does. Every part runs, and the target fails if any of them failed.
SIGNOFF_LAYOUTS = standard compact 4k
SIGNOFF_CONFIG ?= $(LAYOUT_CONFIG_$(LAYOUT)_$(GRADE))
SIGNOFF_DIR ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_FLAGS ?=
PROJECT_CHECKS = check-floorplan-final check-scan check-x check-vt check-clocks check-spares check-capture \
                 check-crossings $(if $(filter base,$(NETLIST)),check-unwrap)
GRADE_CHECKS = check-freeze check-views workload-sustained workload-largest
.PHONY: signoff-layout
signoff:
	@status=0; \
	for layout in $(SIGNOFF_LAYOUTS); do \
	  echo "layout $$layout"; \
	  $(MAKE) --no-print-directory signoff-layout LAYOUT=$$layout || status=1; \
	done; \
	exit $$status

signoff-layout: gds views
	@status=0; \
	for grade in $(GRADES); do \
	  echo "sign-off of the $(LAYOUT) layout at grade $$grade"; \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade || status=1; \
	done; \
	for check in $(PROJECT_CHECKS); do $(MAKE) $$check || status=1; done; \
	for grade in $(GRADES); do for check in $(GRADE_CHECKS); do \
	  echo "$$check of the $(LAYOUT) layout at grade $$grade"; $(MAKE) --no-print-directory $$check GRADE=$$grade || status=1; \
	done; done; \
	exit $$status

.PHONY: signoff-grade
signoff-grade:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)

# CI stops after legal placement and stitching, and checks that database.
ci-layout: detail_place
	$(MAKE) check-floorplan CHECK_STAGE=6_detail_place

# CHECKS AND PICTURE
CHECK_STAGE ?= 7_placed
FLOORPLAN_DB ?= $(FLOW_DIR)/$(CHECK_STAGE).odb
# The die's goals come from the limits of every grade of the layout.
CHECK_LIMITS ?= $(patsubst %.toml,%.limits.toml,$(foreach grade,$(GRADES),$(LAYOUT_CONFIG_$(LAYOUT)_$(grade))))
check-floorplan: $(FLOORPLAN_DB)
	@mkdir -p $(CHECKS_DIR)
	FLOW_BUILD=$(FLOW_DIR) CHECK_DB=$< CHECK_LIMITS="$(CHECK_LIMITS)" $(PNR) scripts/check_floorplan.tcl > $(CHECKS_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -h '^check_floorplan' $(CHECKS_DIR)/check_floorplan.log; exit $$status

# The same rules on the finished layout, after the tree and every repair
.PHONY: check-floorplan-final
check-floorplan-final:
	@$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=13_final

picture: $(FLOW_DIR)/7_placed.png
$(FLOW_DIR)/7_placed.png: $(FLOW_DIR)/7_placed.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/7_placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# The README's picture: placed cells coloured by unit, SRAMs outlined, no wires.
units-picture: $(FLOW_DIR)/units.png
$(FLOW_DIR)/units.png: $(FLOW_DIR)/13_final.odb flow/picture_units.py
	$(PYTHON_EXE) flow/picture_units.py --def $(FLOW_DIR)/final.def $(addprefix --lef ,$(GDS_LEFS)) --out $@ \
	  > $(FLOW_DIR)/logs/units_picture.log 2>&1; status=$$?; tail -1 $(FLOW_DIR)/logs/units_picture.log; exit $$status

routed-picture: $(FLOW_DIR)/final.png
$(FLOW_DIR)/final.png: $(FLOW_DIR)/13_final.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/routed_picture.log 2>&1

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# CONTINUOUS INTEGRATION
# Function checks of the sign-off command, synthesis, the flow to legal placement with its
# floorplan check, equivalence of the placed netlist, the early sign-off of the placed DEF at
# each grade, the base's unwrap-width run and the crossing bench on the RTL and the placed
# netlist, the compact outline's flow to legal placement, its floorplan check and its early
# sign-off, and the same for the 4k layout with its own function checks, synthesis and crossing
# bench.
CI_DIR ?= build/ci
.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	run() { name=$$1; shift; if "$$@" > $(CI_DIR)/$$name.log 2>&1; then echo "PASS $$name"; passed=$$((passed+1)); \
	  else echo "FAIL $$name ($(CI_DIR)/$$name.log)"; tail -20 $(CI_DIR)/$$name.log; failed=$$((failed+1)); fi; }; \
	run function signoff run signoff/primula_cde.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function; \
	run synth $(MAKE) synth; \
	run layout $(MAKE) ci-layout; \
	run equiv $(MAKE) equiv EQUIV_NETLIST=$(FLOW_DIR)/6_detail_place.v EQUIV_DIR=$(CI_DIR)/equiv; \
	run early signoff run signoff/primula_cde.toml --early $(FLOW_DIR)/6_detail_place.def --out build/signoff/ci_early; \
	run early_1g1 signoff run signoff/primula_cde_1g1.toml --early $(FLOW_DIR)/6_detail_place.def --out build/signoff/ci_early_1g1; \
	run unwrap_base $(MAKE) check-unwrap; \
	run crossings $(MAKE) check-crossings; \
	run layout_compact $(MAKE) ci-layout LAYOUT=compact; \
	run early_compact signoff run signoff/primula_cde_compact.toml --early $(LAYOUT_FLOW_DIR_compact)/6_detail_place.def \
	  --out build/signoff/ci_early_compact; \
	run function_4k signoff run signoff/primula_cde_4k.toml --only design,bench,coverage,mutants --out build/signoff/ci_function_4k; \
	run synth_4k $(MAKE) synth LAYOUT=4k; \
	run layout_4k $(MAKE) ci-layout LAYOUT=4k; \
	run early_4k signoff run signoff/primula_cde_4k.toml --early $(LAYOUT_FLOW_DIR_4k)/6_detail_place.def \
	  --out build/signoff/ci_early_4k; \
	run crossings_4k $(MAKE) check-crossings LAYOUT=4k; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# PROJECT CHECKS
# The scan shift, unknown outputs after reset, the SLVT share and the clock report, all written
# to build/checks. A check whose input is missing fails.
CHECKS_DIR ?= $(LAYOUT_CHECKS_$(LAYOUT))/$(GRADE)
CHECK_NETLIST ?= $(lastword $(wildcard $(FLOW_DIR)/6_detail_place.v $(FLOW_DIR)/7_placed.v $(FLOW_DIR)/final.v))
CHECK_DB ?= $(lastword $(wildcard $(FLOW_DIR)/7_placed.odb $(FLOW_DIR)/13_final.odb))
CELL_MODELS = $(CHECKS_DIR)/cells/asap7_cells.v
# The SRAM models' read monitor (model/cde_sram_reads.sv) goes first: the derivative's model holds one.
GATE_MODELS = $(CELL_MODELS) model/cde_sram_reads.sv model/$(SRAM_MASTER).sv

.PHONY: check-scan check-x check-vt check-clocks check-spares decap-regions
check-scan check-x check-vt check-clocks check-spares decap-regions: PNR_THREADS = $(CHECK_THREADS)

$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --output $@

# The chain order is taken from the stitched database, so that a netlist that shifts through
# the same flops in another order fails too.
SCAN_REFERENCE_DB ?= $(FLOW_DIR)/8_clock_tree.odb
check-scan: $(CELL_MODELS)
	@test -f "$(CHECK_NETLIST)" || { echo "check-scan FAIL: no placed or routed netlist in $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan
	@SCAN_DB=$(SCAN_REFERENCE_DB) SCAN_CHAIN_LIST=$(CHECKS_DIR)/scan/chains.tsv $(PNR) scripts/scan_chains.tcl \
	  > $(CHECKS_DIR)/scan/chains.log 2>&1; status=$$?; grep -h '^scan_chains' $(CHECKS_DIR)/scan/chains.log || \
	  tail -12 $(CHECKS_DIR)/scan/chains.log; exit $$status
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECKS_DIR)/scan/chains.tsv \
	  --models $(GATE_MODELS) --simulator "$(call SIM_LIST,scan_shift_tb)" --out $(CHECKS_DIR)/scan

check-x: $(CELL_MODELS)
	@test -f "$(CHECK_NETLIST)" || { echo "check-x FAIL: no placed or routed netlist in $(FLOW_DIR)"; exit 1; }
	@status=0; \
	$(PYTHON) scripts/reset_x_check --rtl --design $(DESIGN_JSON) --rtl-models model/cde_sram_reads.sv model/$(SRAM_MASTER).sv model/ICGx1_ASAP7_75t_R.sv \
	  --simulator "$(call SIM_LIST,reset_x_tb)" --out $(CHECKS_DIR)/x/rtl || status=1; \
	$(PYTHON) scripts/reset_x_check --netlist $(CHECK_NETLIST) --models $(GATE_MODELS) \
	  --simulator "$(call SIM_LIST,reset_x_tb)" --out $(CHECKS_DIR)/x/netlist || status=1; \
	exit $$status

VT_INPUT ?= $(CHECK_DB)
check-vt:
	@test -f "$(VT_INPUT)" || { echo "check-vt FAIL: no placed or routed database in $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@VT_INPUT=$(VT_INPUT) $(PNR) scripts/check_vt_share.tcl > $(CHECKS_DIR)/vt_share.log 2>&1; \
	  status=$$?; grep -h '^check_vt_share' $(CHECKS_DIR)/vt_share.log || tail -12 $(CHECKS_DIR)/vt_share.log; exit $$status

# The spare groups of the finished layout, whole and untouched, and their reach.
SPARE_DB ?= $(FLOW_DIR)/13_final.odb
check-spares:
	@mkdir -p $(CHECKS_DIR)
	@SPARE_DB=$(SPARE_DB) SPARE_REPORT=$(CHECKS_DIR)/spares.rpt $(PNR) scripts/check_spares.tcl > $(CHECKS_DIR)/spares.log 2>&1; \
	  status=$$?; grep -h '^check_spares' $(CHECKS_DIR)/spares.log || tail -12 $(CHECKS_DIR)/spares.log; exit $$status

# For the records only: decap and FILLER cells by region.
DECAP_DB ?= $(FLOW_DIR)/13_final.odb
decap-regions:
	@mkdir -p $(CHECKS_DIR)
	@FLOW_BUILD=$(CHECKS_DIR)/decap DECAP_DB=$(DECAP_DB) DECAP_REPORT=$(CHECKS_DIR)/decap_regions.rpt $(PNR) scripts/decap_regions.tcl \
	  > $(CHECKS_DIR)/decap_regions.log 2>&1; status=$$?; grep -h '^decap_regions' $(CHECKS_DIR)/decap_regions.log || \
	  tail -12 $(CHECKS_DIR)/decap_regions.log; exit $$status

# For the records only. Both corners read CLOCK_SPEF, so where the extraction writes one file a
# corner, run each corner alone (CLOCK_CORNERS=FF CLOCK_SPEF=...).
CLOCK_DB ?= $(FLOW_DIR)/13_final.odb
CLOCK_SPEF ?= $(FLOW_DIR)/final.spef
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= SS FF
check-clocks:
	@mkdir -p $(CHECKS_DIR)/clocks
	@for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  report=$(CHECKS_DIR)/clocks/$${mode}_$$corner.rpt; \
	  FLOW_BUILD=$(CHECKS_DIR)/clocks FLOW_SDC=constraints/$$mode.sdc CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) \
	    CLOCK_SPEF=$(CLOCK_SPEF) $(PNR) scripts/clock_report.tcl > $$report 2>&1; status=$$?; \
	  grep -h '^clock_report' $$report || tail -12 $$report; \
	  if [ $$status -ne 0 ]; then exit 1; fi; \
	done; done

# The views as the top reads them: outline and pins, both timing models, the constraints in a
# plain timer, the parasitics against the netlist and the GDS cells.
.PHONY: check-views
check-views: views
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON_EXE) scripts/check_views.py --views $(VIEW_DIR) --top $(TOP) --def $(VIEW_SOURCE)/final.def \
	  --config $(SIGNOFF_CONFIG) --sdc $(VIEW_DIR)/$(TOP)$(GRADE_VIEW_SUFFIX_$(GRADE)).sdc \
	  --platform $(PLATFORM_DIR) --sram $(SRAM_MASTER) --corners $(VIEW_CORNERS) --scratch $(CHECKS_DIR) \
	  > $(CHECKS_DIR)/views.log 2>&1; status=$$?; grep -h '^check_views' $(CHECKS_DIR)/views.log; exit $$status

# THE BASE AT ITS UNWRAP WIDTH
# The derivative's bench, built without CDE_4K, drives the base's top at the base's sizes with the
# case of tests/cases/unwrap (model/generate_cases.py --base-unwrap): the unwrapped phase and the
# sums of phase and slope at their bounds in both signs, and the squared trace at its bound, each
# matched with the model, and the capture SRAM reads of every window, counted at the SRAM models'
# pins by model/cde_sram_reads.sv, which tests/sram_reads_bind.sv binds to the base's SRAM model.
# check-unwrap-rtl runs it on the RTL; check-unwrap on the RTL and on the layout's netlist, the
# routed one in sign-off and the placed one in CI. A run passes when its last line is BENCH PASS.
UNWRAP_CASES = tests/cases/unwrap
UNWRAP_BENCH = tb/primula_cde_4k_tb.sv
UNWRAP_BENCH_TOP = primula_cde_4k_tb
UNWRAP_MODELS = model/cde_sram_reads.sv model/$(SRAM_MASTER).sv tests/sram_reads_bind.sv
UNWRAP_DIR = $(CHECKS_DIR)/unwrap
UNWRAP_PLUSARGS = +test=unwrap +cases=$(UNWRAP_CASES) +period_ns=$(BENCH_PERIOD_NS)

# $(call unwrap_verdict,NAME,LOG,STATUS): the run's lines, then PASS or FAIL
unwrap_verdict = grep -h '^unwrap: \|^session .* of unwrap\|errors in run' $(2); \
  if [ $(3) -eq 0 ] && tail -1 $(2) | grep -q '^BENCH PASS'; then echo "check-unwrap $(1) PASS"; \
  else grep -h '^ERROR' $(2) | head -5; echo "check-unwrap $(1) FAIL ($(2))"; exit 1; fi

.PHONY: check-unwrap-rtl check-unwrap
check-unwrap-rtl:
	@test "$(NETLIST)" = base || { echo "check-unwrap FAIL: the $(LAYOUT) layout is not the base's"; exit 1; }
	@mkdir -p $(UNWRAP_DIR)
	@$(SIM) $(RTL_FILES) $(UNWRAP_MODELS) model/ICGx1_ASAP7_75t_R.sv $(UNWRAP_BENCH) --top $(UNWRAP_BENCH_TOP) \
	  --seed $(SIM_SEED) $(UNWRAP_PLUSARGS) > $(UNWRAP_DIR)/rtl.log 2>&1; status=$$?; \
	  $(call unwrap_verdict,rtl,$(UNWRAP_DIR)/rtl.log,$$status)

check-unwrap: check-unwrap-rtl $(CELL_MODELS)
	@test -f "$(CHECK_NETLIST)" || { echo "check-unwrap FAIL: no placed or routed netlist in $(FLOW_DIR)"; exit 1; }
	@printf '%s\n' $(abspath $(CHECK_NETLIST) $(CELL_MODELS) $(UNWRAP_MODELS) $(UNWRAP_BENCH)) > $(UNWRAP_DIR)/netlist.f
	@$(call SIM_LIST,$(UNWRAP_BENCH_TOP)) $(UNWRAP_DIR)/netlist.f $(UNWRAP_PLUSARGS) > $(UNWRAP_DIR)/netlist.log 2>&1; \
	  status=$$?; echo "netlist $(CHECK_NETLIST)"; $(call unwrap_verdict,netlist,$(UNWRAP_DIR)/netlist.log,$$status)

# THE APB CROSSINGS
# tests/crossing_tb.sv, at the ports of the layout's top: the interrupt of every run when starts
# are written back to back after each run's end, and reads and a configuration write cut by a
# core reset pulse swept over 16 ns, each ending with an error or with the register as it was,
# and an APB reset released against a core reset, with no interrupt and the first access's
# outcome by the counts of the interface. check-crossings runs it on the RTL and on the layout's
# netlist, the routed one in sign-off and the placed one in CI. A run passes when its last line is BENCH PASS.
CROSSING_BENCH = tests/crossing_tb.sv
CROSSING_MODELS = model/cde_sram_reads.sv model/$(SRAM_MASTER).sv
CROSSING_DIR = $(CHECKS_DIR)/crossings

# $(call crossing_verdict,NAME,LOG,STATUS): the run's lines, then PASS or FAIL
crossing_verdict = grep -h '^IRQ \|^CORE RESET \|^APB RESET ' $(2); \
  if [ $(3) -eq 0 ] && tail -1 $(2) | grep -q '^BENCH PASS'; then echo "check-crossings $(1) PASS"; \
  else grep -h 'ERROR' $(2) | head -5; echo "check-crossings $(1) FAIL ($(2))"; exit 1; fi

.PHONY: check-crossings-rtl check-crossings
check-crossings-rtl:
	@mkdir -p $(CROSSING_DIR)
	@$(SIM) $(RTL_FILES) $(CROSSING_MODELS) model/ICGx1_ASAP7_75t_R.sv $(CROSSING_BENCH) --top crossing_tb \
	  --timescale 1ns/1ps --seed $(SIM_SEED) > $(CROSSING_DIR)/rtl.log 2>&1; status=$$?; \
	  $(call crossing_verdict,rtl,$(CROSSING_DIR)/rtl.log,$$status)

check-crossings: check-crossings-rtl $(CELL_MODELS)
	@test -f "$(CHECK_NETLIST)" || { echo "check-crossings FAIL: no placed or routed netlist in $(FLOW_DIR)"; exit 1; }
	@printf '%s\n' $(abspath $(CHECK_NETLIST) $(CELL_MODELS) $(CROSSING_MODELS) $(CROSSING_BENCH)) > $(CROSSING_DIR)/netlist.f
	@$(call SIM_LIST,crossing_tb) $(CROSSING_DIR)/netlist.f > $(CROSSING_DIR)/netlist.log 2>&1; \
	  status=$$?; echo "netlist $(CHECK_NETLIST)"; $(call crossing_verdict,netlist,$(CROSSING_DIR)/netlist.log,$$status)

# FREEZE, BROADCAST AND CAPTURE TIMING
# Both time the routed database on the sign-off command's extracted parasitics, one corner a
# session. Capture is a mode of the scan test that the sign-off configuration does not hold.
TIMING_DB ?= $(FLOW_DIR)/13_final.odb
TIMING_SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics
FREEZE_SDC ?= constraints/func.sdc
CAPTURE_SDC ?= constraints/capture.sdc
CAPTURE_CORNERS ?= SS FF

.PHONY: check-freeze check-capture
check-freeze check-capture: PNR_THREADS = $(CHECK_THREADS)

check-freeze:
	@mkdir -p $(CHECKS_DIR)/freeze
	@FLOW_BUILD=$(CHECKS_DIR)/freeze FLOW_SDC=$(FREEZE_SDC) FREEZE_DB=$(TIMING_DB) FREEZE_SPEF=$(TIMING_SPEF_DIR)/SS.spef \
	  $(PNR) scripts/freeze_paths.tcl > $(CHECKS_DIR)/freeze/freeze_paths.log 2>&1; status=$$?; \
	  grep -h '^freeze_paths' $(CHECKS_DIR)/freeze/freeze_paths.log || tail -12 $(CHECKS_DIR)/freeze/freeze_paths.log; exit $$status

check-capture:
	@mkdir -p $(CHECKS_DIR)/capture
	@status=0; for corner in $(CAPTURE_CORNERS); do \
	  log=$(CHECKS_DIR)/capture/capture_timing_$$corner.log; \
	  FLOW_BUILD=$(CHECKS_DIR)/capture FLOW_SDC=$(CAPTURE_SDC) CAPTURE_CORNER=$$corner CAPTURE_DB=$(TIMING_DB) \
	    CAPTURE_SPEF=$(TIMING_SPEF_DIR)/$$corner.spef $(PNR) scripts/capture_timing.tcl > $$log 2>&1 || status=1; \
	  grep -h '^capture_timing' $$log || tail -12 $$log; \
	done; exit $$status

# LONG WORKLOAD RUNS
# The sustained workload and the largest frame count take seconds to minutes. The mutant check repeats
# every run that design.json lists, so these two stay out of it and out of CI, and make signoff runs them.
# The model writes each case into the run's own folder first.
LONG_DIR ?= $(LAYOUT_LONG_$(LAYOUT))/$(GRADE)
LONG_CASE_FLAGS ?= $(LAYOUT_CASE_FLAGS_$(LAYOUT))

.PHONY: workload-sustained workload-largest
workload-sustained: $(LONG_DIR)/workload_sustained/workload_sustained.hex
workload-largest: $(LONG_DIR)/workload_largest/workload_largest.hex
workload-sustained workload-largest:
	@run=$(notdir $(<D)); log=$(<D)/bench.log; \
	$(SIM) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) \
	  +test=$$run +cases=$(<D) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	grep -h "^$$run: \|^FIGURE" $$log; \
	if [ $$status -eq 0 ] && tail -1 $$log | grep -q '^BENCH PASS'; then echo "$@ PASS"; \
	else grep -h '^ERROR' $$log | head -5; echo "$@ FAIL ($$log)"; exit 1; fi

MODEL_DIR ?= model
$(LONG_DIR)/%.hex: $(MODEL_DIR)/generate_cases.py $(MODEL_DIR)/primula_cde_model.py
	@mkdir -p $(@D)
	@$(PYTHON) $(MODEL_DIR)/generate_cases.py --out $(@D) $(LONG_CASE_FLAGS) $(notdir $*) > $(@D)/model.log 2>&1 || \
	  { tail -5 $(@D)/model.log; rm -f $@; exit 1; }
	@cat $(@D)/model.log

# POWER BUDGET
# For the records only: the power of a sign-off run by group, and the saving that each planned
# measure would give on it. The budget of release 1.2 came from its sign-off run of the ECO
# layout: make power-budget POWER_SIGNOFF_DIR=build/signoff/primula_cde_eco POWER_NETLIST=build/eco/final.v
POWER_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
POWER_NETLIST ?= $(FLOW_DIR)/final.v
POWER_RUN ?= sign-off run $(notdir $(POWER_SIGNOFF_DIR))
POWER_DIR ?= build/power
.PHONY: power-budget
power-budget:
	@mkdir -p $(POWER_DIR)
	@$(PYTHON) scripts/power_budget.py --instances $(POWER_SIGNOFF_DIR)/power/instances.tsv \
	  --activity $(POWER_SIGNOFF_DIR)/activity/activity.tcl --netlist $(POWER_NETLIST) \
	  --sram-liberty $(POWER_SIGNOFF_DIR)/power/macro0.lib --sram $(SRAM_MASTER) --report $(POWER_SIGNOFF_DIR)/report.json \
	  --run "$(POWER_RUN)" --out $(POWER_DIR)/budget.rst --tsv $(POWER_DIR)/budget.tsv

# CLOCK TREE, HOLD AND WORST PATHS
# For the records only. The tree by sink group, hold repair by endpoint class and the worst
# paths, one corner a session. The stage of the clock tree is timed on placement estimates,
# the routed one on the sign-off parasitics. A run is stage,corner,parasitics[,table to compare].
BREAKDOWN_DIR ?= $(CHECKS_DIR)/breakdown
BREAKDOWN_SPEF ?= $(SIGNOFF_DIR)/parasitics
BREAKDOWN_ENV = FLOW_BUILD=$(BREAKDOWN_DIR) FLOW_SDC=constraints/func.sdc
CLOCK_GROUP_RUNS ?= 8_clock_tree,SS,placement 8_clock_tree,FF,placement 9_clock_repaired,SS,placement,8_clock_tree_SS \
                    13_final,SS,$(BREAKDOWN_SPEF)/SS.spef,8_clock_tree_SS 13_final,FF,$(BREAKDOWN_SPEF)/FF.spef,13_final_SS
HOLD_CLASS_RUNS ?= 8_clock_tree,FF,placement 9_clock_repaired,FF,placement 13_final,FF,$(BREAKDOWN_SPEF)/FF.spef
WORST_PATH_RUNS ?= 13_final,SS,$(BREAKDOWN_SPEF)/SS.spef 13_final,FF,$(BREAKDOWN_SPEF)/FF.spef

# Every endpoint of func at SS in classes by unit and path type, at the grade's period, on a
# placed database with placement estimates or on a routed one with sign-off parasitics.
BUDGET_RUNS ?= 7_placed,placement 13_final,$(BREAKDOWN_SPEF)/SS.spef
.PHONY: timing-budget
timing-budget: PNR_THREADS = $(CHECK_THREADS)
timing-budget:
	@mkdir -p $(BREAKDOWN_DIR)
	@status=0; for run in $(BUDGET_RUNS); do \
	  set -- $$(echo $$run | tr , ' '); log=$(BREAKDOWN_DIR)/budget_$$1.log; \
	  $(BREAKDOWN_ENV) BUDGET_DB=$(FLOW_DIR)/$$1.odb BUDGET_PARASITICS=$$2 BUDGET_TABLE=$(BREAKDOWN_DIR)/budget_$$1.tsv \
	    BUDGET_ENDPOINTS=$(BREAKDOWN_DIR)/budget_$$1_endpoints.tsv $(PNR) scripts/timing_budget.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^timing budget/,/^timing_budget/p' $$log | grep . && grep -q '^timing_budget PASS' $$log || { tail -12 $$log; status=1; }; \
	done; exit $$status

.PHONY: clock-groups hold-classes worst-paths
clock-groups hold-classes worst-paths: PNR_THREADS = $(CHECK_THREADS)

clock-groups:
	@mkdir -p $(BREAKDOWN_DIR)
	@status=0; for run in $(CLOCK_GROUP_RUNS); do \
	  set -- $$(echo $$run | tr , ' '); log=$(BREAKDOWN_DIR)/clock_$$1_$$2.log; \
	  $(BREAKDOWN_ENV) CLOCK_DB=$(FLOW_DIR)/$$1.odb CLOCK_CORNER=$$2 CLOCK_PARASITICS=$$3 \
	    CLOCK_TABLE=$(BREAKDOWN_DIR)/clock_$$1_$$2.tsv CLOCK_COMPARE=$${4:+$(BREAKDOWN_DIR)/clock_$$4.tsv} \
	    $(PNR) scripts/clock_groups.tcl > $$log 2>&1 || status=1; \
	  grep -h '^clock_groups \(PASS\|FAIL\)' $$log || { tail -12 $$log; status=1; }; \
	done; exit $$status

hold-classes:
	@mkdir -p $(BREAKDOWN_DIR)
	@status=0; for run in $(HOLD_CLASS_RUNS); do \
	  set -- $$(echo $$run | tr , ' '); log=$(BREAKDOWN_DIR)/hold_$$1_$$2.log; \
	  $(BREAKDOWN_ENV) HOLD_DB=$(FLOW_DIR)/$$1.odb HOLD_CORNER=$$2 HOLD_PARASITICS=$$3 \
	    $(PNR) scripts/hold_classes.tcl > $$log 2>&1 || status=1; \
	  grep -h '^hold_classes \(PASS\|FAIL\)' $$log || { tail -12 $$log; status=1; }; \
	done; exit $$status

worst-paths:
	@mkdir -p $(BREAKDOWN_DIR)
	@status=0; for run in $(WORST_PATH_RUNS); do \
	  set -- $$(echo $$run | tr , ' '); log=$(BREAKDOWN_DIR)/worst_$$1_$$2.log; \
	  $(BREAKDOWN_ENV) WORST_DB=$(FLOW_DIR)/$$1.odb WORST_CORNER=$$2 WORST_SPEF=$$3 \
	    $(PNR) scripts/worst_paths.tcl > $$log 2>&1 || status=1; \
	  grep -h '^worst_paths \(PASS\|FAIL\)' $$log || { tail -12 $$log; status=1; }; \
	done; exit $$status

# METAL-ONLY CHANGES
include eco/eco.mk
