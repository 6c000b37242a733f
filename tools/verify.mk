# VERIFICATION OUTSIDE SIGN-OFF
# The last layout checkpoint of the flow: the routed and filled database.
VERIFY_LAYOUT  ?= $(FINAL)/$(DESIGN).odb
VERIFY_CHAINS  ?= $(BUILD)/scan_chains.tsv
VERIFY_THREADS ?= 3
EQUIV_BUDGET_S ?= 1200
VERIFY_ENV = SYNTH=$(SYNTH) PNR=$(PNR) SIM=$(SIM) EQUIV=$(EQUIV) VERIFY_THREADS=$(VERIFY_THREADS) \
             EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) \
             SDC=$(SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT)

.PHONY: verify equiv reset-sim scan-sim clock-sim
verify: equiv scan-sim reset-sim clock-sim

equiv: $(VERIFY_LAYOUT) $(NETLIST)
	@$(VERIFY_ENV) tools/equiv.sh $(VERIFY_LAYOUT) $(NETLIST)

scan-sim: $(VERIFY_LAYOUT)
	@$(VERIFY_ENV) tools/sim_scan.sh $(VERIFY_LAYOUT) $(VERIFY_CHAINS)

reset-sim: $(NETLIST)
	@$(VERIFY_ENV) tools/sim_reset.sh reset_sim $(NETLIST)

clock-sim: $(VERIFY_LAYOUT)
	@$(VERIFY_ENV) tools/sim_reset.sh clock_align $(VERIFY_LAYOUT)
