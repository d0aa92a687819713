# Implementation flow: synthesis, floorplan and placement, one database a stage under build/flow

YOSYS    ?= yosys
OPENROAD ?= openroad
THREADS  ?= 8
REPLAY_FRAMES ?= 8
FLOW_DIR := build/flow
FLOW_CHECK_STAGE ?= post-scan

# RTL list: design.json's "files" when it exists, else the package first and every other unit
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),rtl/dla_pkg.sv $(filter-out rtl/dla_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# A stage is redone when the content of its inputs changes: each stage's key hashes its own
# scripts, its settings and the key of the stage before, and is kept beside its database.
flow_hash = $(shell cat $(1) | sha256sum | cut -c1-16)
SYNTH_KEY := $(call flow_hash,$(RTL_FILES) flow/soissons_dla/synth.tcl flow/soissons_dla/setup.tcl)-$(REPLAY_FRAMES)
FLOORPLAN_KEY := $(call flow_hash,flow/soissons_dla/floorplan.tcl flow/soissons_dla/pdn.tcl flow/soissons_dla/scan.tcl $(addprefix flow/lib/,session.tcl checks.tcl floorplan.tcl scan.tcl) $(wildcard constraints/*.sdc))-$(SYNTH_KEY)
PLACE_KEY := $(call flow_hash,flow/soissons_dla/place.tcl flow/lib/report.tcl flow/lib/place.tcl)-$(FLOORPLAN_KEY)
flow_stale = $(if $(and $(wildcard $(FLOW_DIR)/$(1)),$(filter $(2),$(file <$(FLOW_DIR)/$(1).key))),,flow-force)

FLOW_ENV = RTL_FILES="$(RTL_FILES)" REPLAY_FRAMES=$(REPLAY_FRAMES)
OPENROAD_RUN = $(FLOW_ENV) $(OPENROAD) -threads $(THREADS) -no_init -exit

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-bad flow-force

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/1_synth.v: $(call flow_stale,1_synth.v,$(SYNTH_KEY))
	@mkdir -p $(FLOW_DIR)/reports
	@rm -f $@.key
	$(FLOW_ENV) $(YOSYS) -q -l $(FLOW_DIR)/1_synth.log -c flow/soissons_dla/synth.tcl
	@echo $(SYNTH_KEY) > $@.key
	@cat $(FLOW_DIR)/reports/synth_cells.txt

$(FLOW_DIR)/2_floorplan.odb: $(call flow_stale,2_floorplan.odb,$(FLOORPLAN_KEY)) | $(FLOW_DIR)/1_synth.v
	@rm -f $@.key
	$(OPENROAD_RUN) -log $(FLOW_DIR)/2_floorplan.log flow/soissons_dla/floorplan.tcl
	@echo $(FLOORPLAN_KEY) > $@.key

$(FLOW_DIR)/3_place.odb: $(call flow_stale,3_place.odb,$(PLACE_KEY)) | $(FLOW_DIR)/2_floorplan.odb
	@rm -f $@.key
	$(OPENROAD_RUN) -log $(FLOW_DIR)/3_place.log flow/soissons_dla/place.tcl
	@echo $(PLACE_KEY) > $@.key

# through global placement and legalisation; the stages stop on an unconstrained endpoint,
# an SDC name that matches nothing, an illegal macro or an unconnected supply pin
ci-flow: place check-floorplan

check-floorplan: $(FLOW_DIR)/3_place.odb
	FLOORPLAN_DB=$(FLOW_DIR)/3_place.odb FLOORPLAN_STAGE=$(FLOW_CHECK_STAGE) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

FLOORPLAN_ITEMS := utilization keep-outs orientation pins routing-layers chains capture-registers

# The check must fail on this deliberately broken floorplan, every item for its own reason;
# the target passes only if it does.
check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)
	@if FLOORPLAN_DEF=tests/cases/check_floorplan_bad/bad.def FLOORPLAN_SETTINGS=tests/cases/check_floorplan_bad/settings.tcl \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a broken floorplan"; exit 1; \
	fi
	@for item in $(FLOORPLAN_ITEMS); do \
	  grep -q "^FAIL $$item " $(FLOW_DIR)/check_floorplan_bad.log || { grep '^PASS\|^FAIL' $(FLOW_DIR)/check_floorplan_bad.log; echo "check_floorplan did not fail on $$item"; exit 1; }; \
	done
	@grep -q "^FAIL capture-registers .*captured over 300 um from the pin" $(FLOW_DIR)/check_floorplan_bad.log || { echo "check_floorplan did not find the distant capture register"; exit 1; }
	@echo "check_floorplan failed on every item of the broken floorplan, as expected"

flow-force:
