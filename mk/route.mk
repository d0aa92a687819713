# Implementation flow after placement: clock tree, routing, fill and GDS under build/flow

KLAYOUT  ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACRO_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_MASTERS:%=$(SRAM_DIR)/lef/%.lef)
# The SRAM views hold a few empty BITKIT cells of their own.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
GDS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(MACRO_MASTERS:%=$(SRAM_DIR)/gds/%.gds)

CTS_KEY := $(call flow_hash,flow/soissons_dla/clock.tcl flow/lib/clock.tcl flow/lib/route.tcl)-$(PLACE_KEY)
GRT_KEY := $(call flow_hash,flow/soissons_dla/route.tcl flow/lib/route.tcl)-$(CTS_KEY)
ROUTE_KEY := $(call flow_hash,flow/soissons_dla/route_repair.tcl flow/lib/eco.tcl)-$(GRT_KEY)
ECO_KEY := $(call flow_hash,flow/soissons_dla/eco.tcl flow/soissons_dla/eco_extract.tcl flow/lib/eco.tcl flow/lib/route.tcl)-$(ROUTE_KEY)
FINAL_KEY := $(call flow_hash,flow/soissons_dla/final.tcl mk/route.mk)-$(ECO_KEY)

# the clock check on the routed database, and a limit that it must refuse
CLOCK_CHECK = CLOCK_DB=$(FLOW_DIR)/6_final.odb CLOCK_SPEF=$(FLOW_DIR)/6_final.spef $(OPENROAD) -no_init -exit scripts/clock_report.tcl

.PHONY: cts global-route route eco final gds clock-check clock-check-bad

cts: $(FLOW_DIR)/4_cts.odb
global-route: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_eco.odb
final: $(FLOW_DIR)/6_final.gds
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/4_cts.odb: $(call flow_stale,4_cts.odb,$(CTS_KEY)) | $(FLOW_DIR)/3_place.odb
	@rm -f $@.key
	$(OPENROAD_RUN) -log $(FLOW_DIR)/4_cts.log flow/soissons_dla/clock.tcl
	@echo $(CTS_KEY) > $@.key

# Global route is judged (overflow, setup) before detailed routing starts.
$(FLOW_DIR)/5_1_grt.odb: $(call flow_stale,5_1_grt.odb,$(GRT_KEY)) | $(FLOW_DIR)/4_cts.odb
	@rm -f $@.key
	ROUTE_STEP=global $(OPENROAD_RUN) -log $(FLOW_DIR)/5_1_grt.log flow/soissons_dla/route.tcl
	@echo $(GRT_KEY) > $@.key

# Detailed routing, antennas, and one repair on the extraction in the same session, which
# routes again only the nets that it changes (flow/soissons_dla/route_repair.tcl).
$(FLOW_DIR)/5_route.odb: $(call flow_stale,5_route.odb,$(ROUTE_KEY)) | $(FLOW_DIR)/5_1_grt.odb
	@rm -f $@.key
	ROUTE_STEP=detailed $(OPENROAD_RUN) -log $(FLOW_DIR)/5_route.log flow/soissons_dla/route.tcl
	@echo $(ROUTE_KEY) > $@.key

# One post-route ECO on the routed database: hold at both corners on the extraction, spacing
# between nets by the router's rule check over the whole die, and antennas, each round routing
# again only what it changed (flow/soissons_dla/eco.tcl). Its first extraction runs in a
# session of its own.
$(FLOW_DIR)/5_eco.odb: $(call flow_stale,5_eco.odb,$(ECO_KEY)) | $(FLOW_DIR)/5_route.odb
	@rm -f $@.key
	$(OPENROAD_RUN) -log $(FLOW_DIR)/5_eco_extract.log flow/soissons_dla/eco_extract.tcl
	$(OPENROAD_RUN) -log $(FLOW_DIR)/5_eco.log flow/soissons_dla/eco.tcl
	@echo $(ECO_KEY) > $@.key

# The final database, DEF and parasitics, then the GDS streamed by KLayout with the kit's
# layer map: pins on datatype 2, which the kit's decks read. The LEF paths in the generated
# technology file count from the DEF's folder, else the vias are lost with only a warning.
$(FLOW_DIR)/6_final.odb: $(call flow_stale,6_final.odb,$(FINAL_KEY)) | $(FLOW_DIR)/5_eco.odb
	@rm -f $@.key
	$(OPENROAD_RUN) -log $(FLOW_DIR)/6_final.log flow/soissons_dla/final.tcl
	@echo $(FINAL_KEY) > $@.key

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_DIR) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(FLOW_DIR)/6_final.part.gds \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/6_final_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/6_final_gds.log; exit 1; }
	@if grep -q -i "warn.*via\|error" $(FLOW_DIR)/6_final_gds.log; then grep -i "warn\|error" $(FLOW_DIR)/6_final_gds.log | head; exit 1; fi
	mv $(FLOW_DIR)/6_final.part.gds $@

clock-check: $(FLOW_DIR)/6_final.odb
	$(CLOCK_CHECK)

# The check must refuse a slew limit that no tree meets, and say so; the target passes only if it does.
clock-check-bad: $(FLOW_DIR)/6_final.odb
	@if CLOCK_SLEW_PS=5 $(CLOCK_CHECK) > $(FLOW_DIR)/reports/clock_check_bad.txt 2>&1; then \
	  echo "clock_report passed a 5 ps slew limit"; exit 1; \
	elif ! grep -q "pins over 5 ps of slew" $(FLOW_DIR)/reports/clock_check_bad.txt; then \
	  tail -5 $(FLOW_DIR)/reports/clock_check_bad.txt; echo "clock_report failed for another reason"; exit 1; \
	else \
	  echo "clock_report failed on the 5 ps slew limit, as expected"; \
	fi
