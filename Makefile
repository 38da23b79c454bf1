PNR_THREADS ?= 6
include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
FLOW_ENV = FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(PNR_THREADS)
FLOW_COMMON = flow/common.tcl flow/settings.tcl $(sort $(wildcard constraints/*.sdc) $(FLOW_SDC))

.PHONY: all place ci-layout check-floorplan picture clean-flow FORCE
all: place check-floorplan picture

# STAGES
# A stage runs again when the content of its inputs changes. Each stamp holds a hash of the
# inputs and is rewritten only when that hash differs, so dates alone rebuild nothing.
STAGES = floorplan pdn scan_swap global_place scan_stitch detail_place repair_timing
CHECKPOINTS = 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place 7_placed

checkpoint = $(word $(1),$(CHECKPOINTS))

define stage_rule
$(FLOW_DIR)/$(2).hash: $(3) FORCE
	@mkdir -p $(FLOW_DIR)/logs
	@sha256sum $(3) flow/$(1).tcl $(FLOW_COMMON) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/$(2).hash
	@echo "$(1): $(FLOW_DIR)/logs/$(1).log"
	@$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }

.PHONY: $(1)
$(1): $(FLOW_DIR)/$(2).odb
endef

$(eval $(call stage_rule,floorplan,1_floorplan,$(FLOW_NETLIST)))
$(foreach index,2 3 4 5 6 7,$(eval $(call stage_rule,$(word $(index),$(STAGES)),$(call checkpoint,$(index)),$(FLOW_DIR)/$(call checkpoint,$(shell expr $(index) - 1)).odb)))

place: repair_timing

# CI stops after legal placement and stitching, and checks that database.
ci-layout: detail_place
	$(MAKE) check-floorplan CHECK_STAGE=6_detail_place

# CHECKS AND PICTURE
CHECK_STAGE ?= 7_placed
check-floorplan: $(FLOW_DIR)/$(CHECK_STAGE).odb
	FLOW_BUILD=$(FLOW_DIR) CHECK_DB=$< $(PNR) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -h '^check_floorplan' $(FLOW_DIR)/logs/check_floorplan.log; exit $$status

picture: $(FLOW_DIR)/7_placed.png
$(FLOW_DIR)/7_placed.png: $(FLOW_DIR)/7_placed.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/7_placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
