# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one failed, and the summary gives each
# step's verdict and time. The flow runs to the routed and filled database.
CI_LOG    := build/ci
CI_PLACED := $(BUILD)/3_3_place.def
CI_FINAL  := $(FINAL)/$(DESIGN).def

# SIGN-OFF RUNS
# Commands with commas are kept in variables, since call splits at commas.
# A verdict of sign-off honours signoff/pending (OPEN exits 0).
CI_SIGNOFF  := signoff run signoff/rbt.toml -D flow=$(BUILD) -D def=$(CI_FINAL)
CI_FUNCTION := $(CI_SIGNOFF) -j 8 --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
CI_EARLY    := signoff run signoff/rbt.toml -j 3 --early $(CI_PLACED)

# The routed checks run as two sign-off runs side by side. One run admits only
# two timing sessions at a time on this database, by its own memory estimate,
# and it also held the router's DRC tiles back behind all six sessions.
# Slack and electrical share the six sessions, so they stay together; the
# tiles take four threads each and run one after another.
CI_TIMING   := $(CI_SIGNOFF) -j 2 --only slack,electrical --out build/signoff/ci-timing
CI_LAYOUT   := $(CI_SIGNOFF) -j 4 --only placement,macros,grid,routing,antenna --out build/signoff/ci-layout

define ci_step
	@mkdir -p $(CI_LOG)
	@echo "== $(1)"
	@start=$$(date +%s); \
	 if $(2) > $(CI_LOG)/$(1).log 2>&1; then verdict=PASS; tail -4 $(CI_LOG)/$(1).log; \
	 else verdict=FAIL; tail -30 $(CI_LOG)/$(1).log; fi; \
	 echo "$$verdict $(1) $$(($$(date +%s) - start)) s" >> $(CI_LOG)/summary
endef

# STEPS
# Sign-off only reads what the flow has built, so its runs start as soon as
# the final DEF is written, beside the flow's GDS and the project's own
# checks. The GDS and the own checks share the flow's stamps and run one
# after another.
CI_AFTER_FLOW := ci-early ci-layout ci-timing ci-checks

.PHONY: ci model ci-function ci-flow $(CI_AFTER_FLOW)
ci:
	@rm -rf $(CI_LOG); mkdir -p $(CI_LOG); : > $(CI_LOG)/summary
	@start=$$(date +%s); $(MAKE) --no-print-directory -j 5 --output-sync=target ci-function $(CI_AFTER_FLOW); \
	 echo "wall time $$(( ($$(date +%s) - start + 30) / 60 )) min"
	@cat $(CI_LOG)/summary
	@echo "ci: $$(grep -c '^PASS' $(CI_LOG)/summary) passed, $$(grep -c '^FAIL' $(CI_LOG)/summary) failed"
	@! grep -q '^FAIL' $(CI_LOG)/summary

ci-function:
	$(call ci_step,function,$(CI_FUNCTION))

ci-flow:
	$(call ci_step,flow,$(MAKE) finish)

$(CI_AFTER_FLOW): ci-flow

ci-early:
	$(call ci_step,early,$(CI_EARLY))

ci-layout:
	$(call ci_step,layout,$(CI_LAYOUT))

ci-timing:
	$(call ci_step,timing,$(CI_TIMING))

ci-checks:
	$(call ci_step,gds,$(MAKE) gds)
	$(call ci_step,route,$(MAKE) check-route)
	$(call ci_step,floorplan,$(MAKE) check-floorplan check-floorplan-routed)
	$(call ci_step,clocks,$(MAKE) check-clocks)
	$(call ci_step,hold,$(MAKE) hold-cells)
	$(call ci_step,equiv,$(MAKE) equiv)
	$(call ci_step,scan,$(MAKE) scan-sim)

model:
	$(MAKE) -C model model
