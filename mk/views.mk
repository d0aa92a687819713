# Hand-off views of the block under build/flow/views, their check, and the pin table

VIEWS_DIR = $(FLOW_DIR)/views
VIEWS_BAD_DIR = $(FLOW_DIR)/views_bad
VIEWS_KEY := $(call flow_hash,flow/soissons_dla/views.tcl mk/views.mk)-$(FINAL_KEY)
VIEWS_INPUTS = VIEWS_DB=$(FLOW_DIR)/6_final.odb VIEWS_SPEF=$(FLOW_DIR)/6_final.spef
VIEWS_RUN = $(VIEWS_INPUTS) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -threads $(THREADS) -no_init -exit
VIEWS_CHECK = $(VIEWS_INPUTS) VIEWS_SOURCES=$(FLOW_DIR)/power_sources.toml $(OPENROAD) -no_init -exit scripts/check_views.tcl

.PHONY: views views-check views-check-bad pin-table

views: $(FLOW_DIR)/views.txt

# GDS and extractions are copies. The LEF and both netlists, each mode's SDC and each
# corner's Liberty come from OpenROAD sessions of their own; views.txt lists what was written.
$(FLOW_DIR)/views.txt: $(FLOW_DIR)/6_final.gds $(call flow_stale,views.txt,$(VIEWS_KEY))
	@rm -f $@ $@.key
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/6_final.gds $(VIEWS_DIR)/$(TOP).gds
	cp $(FLOW_DIR)/6_final_slow.spef $(VIEWS_DIR)/$(TOP)_slow.spef
	cp $(FLOW_DIR)/6_final.spef $(VIEWS_DIR)/$(TOP)_typ.spef
	cp $(FLOW_DIR)/6_final_fast.spef $(VIEWS_DIR)/$(TOP)_fast.spef
	VIEWS_STEP=abstract $(VIEWS_RUN) -log $(FLOW_DIR)/views_abstract.log flow/soissons_dla/views.tcl
	for mode in func shift bist; do \
	  VIEWS_STEP=sdc VIEWS_MODE=$$mode $(VIEWS_RUN) -log $(FLOW_DIR)/views_$$mode.log flow/soissons_dla/views.tcl || exit 1; \
	done
	for corner in slow typ fast; do \
	  VIEWS_STEP=liberty VIEWS_CORNER=$$corner $(VIEWS_RUN) -log $(FLOW_DIR)/views_$$corner.log flow/soissons_dla/views.tcl || exit 1; \
	done
	(cd $(VIEWS_DIR) && wc -c $(TOP)*) > $@
	@echo $(VIEWS_KEY) > $@.key

views-check: $(FLOW_DIR)/views.txt
	VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_CHECK)

# The check must refuse the views with the LEF pin of emu_tx_ready taken out and the slow setup
# of host_rx_symbol[5] made 20% larger (tests/cases/views_bad), for those two reasons and no
# other; the target passes only if it does.
views-check-bad: $(FLOW_DIR)/views.txt
	@rm -rf $(VIEWS_BAD_DIR)
	@mkdir -p $(VIEWS_BAD_DIR)
	@for view in $(VIEWS_DIR)/$(TOP)*; do ln -s $(abspath $(VIEWS_DIR))/$${view##*/} $(VIEWS_BAD_DIR)/; done
	@rm $(VIEWS_BAD_DIR)/$(TOP).lef $(VIEWS_BAD_DIR)/$(TOP)_slow.lib
	@sed -f tests/cases/views_bad/lef.sed $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BAD_DIR)/$(TOP).lef
	@awk -f tests/cases/views_bad/liberty.awk $(VIEWS_DIR)/$(TOP)_slow.lib > $(VIEWS_BAD_DIR)/$(TOP)_slow.lib
	@if VIEWS_DIR=$(VIEWS_BAD_DIR) $(VIEWS_CHECK) > $(VIEWS_BAD_DIR)/check.txt 2>&1; then \
	  echo "check_views passed a LEF without emu_tx_ready and a setup 20% over"; exit 1; \
	elif ! grep -q '^FAIL $(TOP).lef ports: emu_tx_ready in the database but not in $(TOP).lef$$' $(VIEWS_BAD_DIR)/check.txt \
	    || ! grep -q '^FAIL timing: host_rx_symbol\[5\] setup rise is .* apart (limit 5%)$$' $(VIEWS_BAD_DIR)/check.txt \
	    || [ $$(grep -c '^FAIL' $(VIEWS_BAD_DIR)/check.txt) -ne 2 ]; then \
	  grep '^FAIL\|^views check' $(VIEWS_BAD_DIR)/check.txt | tail -8; echo "check_views failed for another reason"; exit 1; \
	else \
	  grep '^FAIL' $(VIEWS_BAD_DIR)/check.txt; \
	  echo "check_views failed on the missing LEF pin and the changed setup, as expected"; \
	fi

pin-table: $(FLOW_DIR)/6_final.odb
	PIN_TABLE_DB=$(FLOW_DIR)/6_final.odb $(OPENROAD) -no_init -exit scripts/pin_table.tcl
