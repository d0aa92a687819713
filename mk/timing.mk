# Extracted timing of the final layout, every mode at every corner, under build/flow/reports/timing

TIMING_DIR = $(FLOW_DIR)/reports/timing
TIMING_MODES := func shift bist
TIMING_CORNERS := slow typ fast
TIMING_REPORTS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(mode)_$(corner).txt))
TIMING_RUN = $(OPENROAD) -threads 2 -no_init -exit scripts/timing_report.tcl

# typical reads the nominal extraction, slow and fast the copies scaled beside it
timing_spef = $(FLOW_DIR)/6_final$(if $(filter typ,$(1)),,_$(1)).spef

.PHONY: timing-report timing-report-bad

# sessions two at a time, each with a log beside its report
timing-report: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(TIMING_DIR)
	@rm -f $(TIMING_DIR)/*.txt $(TIMING_DIR)/*.log
	@$(MAKE) --no-print-directory -j 2 $(TIMING_REPORTS)
	python3 scripts/timing_summary.py $(TIMING_DIR)

$(TIMING_REPORTS): $(TIMING_DIR)/%.txt:
	TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	  TIMING_DB=$(FLOW_DIR)/6_final.odb TIMING_SPEF=$(call timing_spef,$(word 2,$(subst _, ,$*))) TIMING_OUT=$@ \
	  $(TIMING_RUN) > $(TIMING_DIR)/$*.log 2>&1 || { tail -5 $(TIMING_DIR)/$*.log; exit 1; }

# A session must refuse to time the layout without its extraction, and say so; the target
# passes only if it does.
TIMING_BAD_DIR = $(TIMING_DIR)/bad

timing-report-bad: $(FLOW_DIR)/6_final.odb
	@rm -rf $(TIMING_BAD_DIR)
	@mkdir -p $(TIMING_BAD_DIR)
	@if TIMING_MODE=func TIMING_CORNER=slow TIMING_DB=$(FLOW_DIR)/6_final.odb TIMING_SPEF=$(TIMING_BAD_DIR)/6_final_slow.spef \
	    TIMING_OUT=$(TIMING_BAD_DIR)/func_slow.txt $(TIMING_RUN) > $(TIMING_BAD_DIR)/func_slow.log 2>&1; then \
	  echo "timing_report passed without an extraction"; exit 1; \
	elif ! grep -qxF "FAIL: $(TIMING_BAD_DIR)/6_final_slow.spef is missing or empty" $(TIMING_BAD_DIR)/func_slow.log \
	    || [ -e $(TIMING_BAD_DIR)/func_slow.txt ]; then \
	  tail -5 $(TIMING_BAD_DIR)/func_slow.log; echo "timing_report failed for another reason"; exit 1; \
	else \
	  echo "timing_report failed on the missing extraction, as expected"; \
	fi
