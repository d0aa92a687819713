# Macro read paths on the routed database: worst slack per macro, setup at slow and hold at fast

MACRO_DB ?= $(FLOW_DIR)/6_final.odb
MACRO_SLOW_SPEF ?= $(FLOW_DIR)/6_final_slow.spef
MACRO_FAST_SPEF ?= $(FLOW_DIR)/6_final_fast.spef
MACRO_PATHS_DIR ?= $(FLOW_DIR)/reports

MACRO_PATHS = MACRO_DB=$(MACRO_DB) MACRO_SLOW_SPEF=$(MACRO_SLOW_SPEF) MACRO_FAST_SPEF=$(MACRO_FAST_SPEF) \
  $(OPENROAD) -no_init -exit scripts/macro_paths.tcl

.PHONY: macro-paths macro-paths-bad

macro-paths: $(MACRO_DB)
	MACRO_REPORT_DIR=$(MACRO_PATHS_DIR) $(MACRO_PATHS)

# No macro read meets a 4 ns clock, whose period is shorter than the macros' clock-to-output.
# The target passes only if the report fails on setup slack.
macro-paths-bad: $(MACRO_DB)
	@mkdir -p $(MACRO_PATHS_DIR)/macro_paths_bad
	@if MACRO_PERIOD_NS=4 MACRO_REPORT_DIR=$(MACRO_PATHS_DIR)/macro_paths_bad $(MACRO_PATHS) \
	    > $(MACRO_PATHS_DIR)/macro_paths_bad/report.txt 2>&1; then \
	  echo "macro_paths passed a 4 ns clock"; exit 1; \
	elif ! grep -q "^macro paths: FAIL (12 misses: .* negative setup slack" $(MACRO_PATHS_DIR)/macro_paths_bad/report.txt; then \
	  tail -5 $(MACRO_PATHS_DIR)/macro_paths_bad/report.txt; echo "macro_paths failed for another reason"; exit 1; \
	else \
	  echo "macro_paths failed on the 4 ns clock, as expected"; \
	fi
