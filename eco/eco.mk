# CHANGE
# A metal-only change is a script (ECO_CHANGE) that the stage sources on the finished database
# of the flow. It edits cells and connections and writes the nets it touched, one a line, to the
# file that eco_touched_list names. The stage routes those nets alone and splices their routes
# into the base DEF.
ECO_DIR ?= build/eco$(if $(filter standard,$(LAYOUT)),,_$(LAYOUT))
ECO_START_DB ?= $(FLOW_DIR)/13_final.odb
ECO_BASE_DEF ?= $(FLOW_DIR)/final.def
ECO_CHANGE ?=
# The windows that the sign-off DRC draws of each layout judged (scripts/drc_windows.py)
ECO_DRC_MAP_standard = runs/drc_windows_5_3_standard.csv
ECO_DRC_MAP_compact = runs/drc_windows_5_3_compact.csv
ECO_DRC_MAP_4k = runs/drc_windows_5_3_4k.csv
ECO_DRC_MAP ?= $(ECO_DRC_MAP_$(LAYOUT))
ECO_ENV = FLOW_BUILD=$(ECO_DIR) FLOW_SDC=constraints/func.sdc FLOW_THREADS=$(PNR_THREADS) ECO_START_DB=$(ECO_START_DB) \
          CDE_CORE_PERIOD=$(FLOW_PERIOD) CDE_TAP_DELAY=$(FLOW_TAP_DELAY) \
          ECO_CHANGE=$(ECO_CHANGE) ECO_DRC_MAP=$(ECO_DRC_MAP)

ECO_GOALS = eco eco-views eco-picture eco-windows
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_CHANGE)),)
$(error eco: no change is given (ECO_CHANGE=SCRIPT))
endif
ifeq ($(strip $(ECO_DRC_MAP)),)
$(error eco: no DRC window map of the base layout is given (ECO_DRC_MAP=CSV))
endif
endif

# STAGES
# Each stage runs again when the content of its inputs changes, as the flow's stages do.
ECO_COMMON = flow/common.tcl flow/settings.tcl $(OUTLINE_SETTINGS) eco/settings.tcl
define eco_rule
$(ECO_DIR)/$(1).hash: $(2) FORCE
	@mkdir -p $(ECO_DIR)/logs
	@sha256sum $(2) $(ECO_COMMON) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_DIR)/$(3): $(ECO_DIR)/$(1).hash
	@echo "eco $(1): $(ECO_DIR)/logs/$(1).log"
	@$(4) > $(ECO_DIR)/logs/$(1).log 2>&1 || { tail -30 $(ECO_DIR)/logs/$(1).log; rm -f $$@; exit 1; }
endef

ECO_SPLICE = $(PYTHON) eco/splice_def.py --patched $(ECO_DIR)/patched.def --routed $(ECO_DIR)/scratch.def \
             --touched $(ECO_DIR)/touched_nets.txt --branches $(ECO_DIR)/branches.txt \
             --markers $(ECO_DIR)/route_patch_drc.rpt --out $(ECO_DIR)/final.def
ECO_GDS = $(PYTHON_EXE) flow/gds_merge.py --def $(ECO_DIR)/final.def --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
          $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(ECO_DIR)/final.gds

$(eval $(call eco_rule,change,$(ECO_START_DB) eco/change.tcl $(ECO_CHANGE),patched.def,$(ECO_ENV) $(PNR) eco/change.tcl))
$(eval $(call eco_rule,route,$(ECO_DIR)/patched.def eco/route_patch.tcl $(ECO_DRC_MAP),scratch.def,$(ECO_ENV) $(PNR) eco/route_patch.tcl))
$(eval $(call eco_rule,splice,$(ECO_DIR)/patched.def $(ECO_DIR)/scratch.def eco/splice_def.py,final.def,$(ECO_SPLICE)))
$(eval $(call eco_rule,finish,$(ECO_DIR)/final.def eco/finish.tcl,13_final.odb,$(ECO_ENV) $(PNR) eco/finish.tcl))
$(eval $(call eco_rule,timing,$(ECO_DIR)/13_final.odb eco/finish_timing.tcl $(wildcard constraints/*.sdc),final_views.sdc,$(ECO_ENV) $(PNR) eco/finish_timing.tcl))
$(eval $(call eco_rule,gds,$(ECO_DIR)/final.def flow/gds_merge.py,final.gds,$(ECO_GDS)))

.PHONY: eco eco-views eco-picture eco-windows eco-dry
eco: $(ECO_DIR)/final.gds $(ECO_DIR)/final_views.sdc

eco-views: $(ECO_DIR)/final.gds $(ECO_DIR)/final_views.sdc
	@$(MAKE) --no-print-directory views VIEW_SOURCE=$(ECO_DIR)

# The changed layout with its wires
eco-picture: $(ECO_DIR)/final.png
$(ECO_DIR)/final.png: $(ECO_DIR)/13_final.odb flow/picture.tcl
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(ECO_DIR)/logs/routed_picture.log 2>&1

# The DRC windows that the change's wiring crosses, from which the sign-off draws are chosen
eco-windows: $(ECO_DIR)/final.def
	@$(PYTHON) eco/crossed_windows.py --base $(ECO_BASE_DEF) --eco $(ECO_DIR)/final.def \
	  --touched $(ECO_DIR)/touched_nets.txt --out $(ECO_DIR)/crossed_windows.csv

# DRY RUN
# The stage with a change that touches nothing, in a folder of its own and on the base layout
# as it is, which this target never rebuilds. No net may be rerouted, the spliced DEF must equal
# the base DEF in vias, cells, pins, supply wiring and every net, and every spare group must
# stay whole.
ECO_DRY_DIR = $(ECO_DIR)/dry
eco-dry:
	@$(MAKE) --no-print-directory -o $(ECO_START_DB) $(ECO_DRY_DIR)/final.gds $(ECO_DRY_DIR)/final_views.sdc \
	  ECO_DIR=$(ECO_DRY_DIR) ECO_CHANGE=eco/no_change.tcl ECO_DRC_MAP=$(ECO_DRC_MAP)
	@test -f $(ECO_DRY_DIR)/touched_nets.txt || { echo "eco-dry FAIL: $(ECO_DRY_DIR)/touched_nets.txt is missing"; exit 1; }
	@touched=$$(grep -c . $(ECO_DRY_DIR)/touched_nets.txt); \
	  if [ "$$touched" -ne 0 ]; then echo "eco-dry FAIL: $$touched nets rerouted"; exit 1; fi
	@$(PYTHON) eco/compare_def.py --base $(ECO_BASE_DEF) --eco $(ECO_DRY_DIR)/final.def --touched $(ECO_DRY_DIR)/touched_nets.txt
	@$(MAKE) --no-print-directory check-spares SPARE_DB=$(ECO_DRY_DIR)/13_final.odb CHECKS_DIR=$(ECO_DRY_DIR)/checks
	@set -- $$(sed -n 's/^# groups: \([0-9]*\), .*, \([0-9]*\) whole; \([0-9]*\) spares used$$/\1 \2 \3/p' $(ECO_DRY_DIR)/checks/spares.rpt); \
	  if [ $$# -ne 3 ] || [ "$$1" -ne "$$2" ] || [ "$$3" -ne 0 ]; then \
	    echo "eco-dry FAIL: the spare groups are not all whole ($(ECO_DRY_DIR)/checks/spares.rpt)"; exit 1; fi; \
	  echo "eco-dry PASS: 0 nets rerouted, the spliced DEF equals $(ECO_BASE_DEF), $$2 of $$1 spare groups whole"
