# Memory BIST through the TAP on the routed netlist, timed from the extracted parasitics
# (read before flow.mk, so names from there wait for the recipes)

BIST_SIM_DIR = $(BUILD)/flow/bist_sim
BIST_CORNERS ?= typ slow fast

.PHONY: bist-sim bist-sim-bad

bist-sim: $(BUILD)/flow/6_final.odb
	BIST_WORK=$(BIST_SIM_DIR) scripts/bist_netlist_sim.sh $(BIST_CORNERS)

# Bit 0 of word 37 stuck at 0 in a run-time copy of the single-port macro model, in macro 11
# alone; the target passes only if the typical corner fails on that macro and no other.
bist-sim-bad: $(BUILD)/flow/6_final.odb
	@mkdir -p $(BIST_SIM_DIR)_bad
	@if BIST_WORK=$(BIST_SIM_DIR)_bad BIST_STUCK_MACRO=u_rb_emu_tc1__u_ram scripts/bist_netlist_sim.sh typ \
	    > $(BIST_SIM_DIR)_bad/bad.log 2>&1; then \
	  echo "the BIST netlist simulation passed a macro with a stuck bit"; exit 1; \
	elif ! grep -q '^bist netlist: FAIL, typ: 1 of 12 macros' $(BIST_SIM_DIR)_bad/bad.log \
	    || ! grep -q '^bist typ: macro 11 u_rb_emu_tc1.u_ram  *FAIL' $(BIST_SIM_DIR)_bad/bad.log; then \
	  tail -5 $(BIST_SIM_DIR)_bad/bad.log; echo "the BIST netlist simulation did not fail on macro 11 alone"; exit 1; \
	else \
	  grep '^bist typ: macro 11' $(BIST_SIM_DIR)_bad/bad.log; \
	  echo "the BIST netlist simulation failed on the stuck bit in macro 11, as expected"; \
	fi
