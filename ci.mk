# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the summary line counts
# them. The flow goes as far as it is built (CI_STAGE).
CI_LOG   := build/ci
CI_STAGE ?= 4_cts
CI_DEF   := build/flow/$(CI_STAGE).def
CI_JOBS  ?= 4

# Commands with commas are kept in variables, since call splits at commas.
CI_FUNCTION := signoff run signoff/rbt.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out build/signoff/ci-function
CI_LAYOUT   := signoff run signoff/rbt.toml --only placement,macros,grid -D def=$(CI_DEF) -j $(CI_JOBS) --out build/signoff/ci-layout

define ci_step
	@mkdir -p $(CI_LOG)
	@echo "== $(1)"
	@if $(2) > $(CI_LOG)/$(1).log 2>&1; then echo "PASS $(1)" >> $(CI_LOG)/summary; tail -4 $(CI_LOG)/$(1).log; \
	 else echo "FAIL $(1)" >> $(CI_LOG)/summary; tail -30 $(CI_LOG)/$(1).log; fi
endef

.PHONY: ci model
ci:
	@rm -rf $(CI_LOG); mkdir -p $(CI_LOG); : > $(CI_LOG)/summary
	$(call ci_step,function,$(CI_FUNCTION))
	$(call ci_step,flow,$(MAKE) $(CI_DEF:.def=.odb))
	$(call ci_step,early,signoff run signoff/rbt.toml --early $(CI_DEF))
	$(call ci_step,layout,$(CI_LAYOUT))
	$(call ci_step,floorplan,$(MAKE) check-floorplan)
	$(call ci_step,clocks,$(MAKE) check-clocks)
	$(call ci_step,slack,python3 scripts/pending_slack.py build/flow/reports/$(CI_STAGE).txt signoff/pending)
	$(call ci_step,equiv,$(MAKE) equiv)
	@cat $(CI_LOG)/summary
	@echo "ci: $$(grep -c '^PASS' $(CI_LOG)/summary) passed, $$(grep -c '^FAIL' $(CI_LOG)/summary) failed"
	@! grep -q '^FAIL' $(CI_LOG)/summary

model:
	$(MAKE) -C model model
