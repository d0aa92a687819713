# Power at three workloads, utilization and clock gating, IR maps, each on the routed database

POWER_DB ?= $(FLOW_DIR)/6_final.odb
POWER_SPEF ?= $(FLOW_DIR)/6_final.spef
POWER_WORK ?= $(FLOW_DIR)/power
POWER_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
IR_DIR ?= $(POWER_SIGNOFF)/ir

# Windows in ns: after reset, link start-up, the counter clearing over the ring (to 10.4 us) and
# the first frames. full_load_run is sign-off's window, the whole run, for the comparison alone.
POWER_WINDOWS ?= full_load:20000:24000 partial_load:20000:24000 idle:20000:24000 full_load:0:end:full_load_run
POWER_RUNS ?= full_load partial_load idle full_load_run

POWER_ENV = POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_WORK=$(POWER_WORK) POWER_SIGNOFF=$(POWER_SIGNOFF) THREADS=$(THREADS)
POWER_REPORT = $(OPENROAD) -no_init -exit scripts/power_report.tcl
DESIGN_REPORT = $(OPENROAD) -no_init -exit scripts/design_report.tcl

.PHONY: power power-bad design-report design-report-bad ir-map

power: $(POWER_DB)
	$(POWER_ENV) scripts/netlist_sim.sh $(POWER_WINDOWS)
	$(POWER_ENV) POWER_RUNS="$(POWER_RUNS)" $(POWER_REPORT) 2>&1 | tee $(POWER_WORK)/power_report.txt; exit $${PIPESTATUS[0]}

# Both must fail for their own reason: a dump whose core clock never toggles, and a bench run
# that does not exist. The target passes only if they do.
power-bad: $(POWER_DB)
	@mkdir -p $(POWER_WORK)/bad
	@if $(POWER_ENV) POWER_WORK=$(POWER_WORK)/bad POWER_ACTIVITY=tests/cases/power_no_toggles POWER_RUNS=full_load \
	    $(POWER_REPORT) > $(POWER_WORK)/bad/no_toggles.log 2>&1; then \
	  echo "power_report passed a dump without clock toggles"; exit 1; \
	elif ! grep -q "full_load: no toggles of core_clk in the window" $(POWER_WORK)/bad/no_toggles.log; then \
	  tail -5 $(POWER_WORK)/bad/no_toggles.log; echo "power_report failed for another reason"; exit 1; \
	else \
	  echo "power_report failed on the dump without clock toggles, as expected"; \
	fi
	@if $(POWER_ENV) scripts/netlist_sim.sh no_such_test:20000:24000 > $(POWER_WORK)/bad/no_such_test.log 2>&1; then \
	  echo "netlist_sim passed a workload that does not exist"; exit 1; \
	elif ! grep -q "no_such_test does not pass on the netlist" $(POWER_WORK)/bad/no_such_test.log; then \
	  tail -5 $(POWER_WORK)/bad/no_such_test.log; echo "netlist_sim failed for another reason"; exit 1; \
	else \
	  echo "netlist_sim failed on the workload that does not exist, as expected"; \
	fi

design-report: $(POWER_DB)
	DESIGN_DB=$(POWER_DB) $(DESIGN_REPORT)

# A small placed block with 2 of its 10 flops behind a gate, at 52.7% utilization.
design-report-bad:
	@mkdir -p $(POWER_WORK)
	@if DESIGN_DEF=tests/cases/design_report_ungated/ungated.def $(DESIGN_REPORT) > $(POWER_WORK)/design_report_bad.log 2>&1; then \
	  echo "design_report passed a block with 20% gated flops"; exit 1; \
	elif ! grep -q "^design report: FAIL (gated flops 20.00% under 90.0%)" $(POWER_WORK)/design_report_bad.log; then \
	  tail -5 $(POWER_WORK)/design_report_bad.log; echo "design_report failed for another reason"; exit 1; \
	else \
	  echo "design_report failed on the ungated block, as expected"; \
	fi

ir-map:
	python3 scripts/ir_map.py $(IR_DIR) --config $(CONFIG) --out runs
