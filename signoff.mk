# WHOLE SIGN-OFF
# Builds what sign-off reads, runs the project's own checks on the routed
# database, then the whole sign-off of this commit's build with --record.
# A whole run at -j 4 took 2 h 13 min, up to 29 GB of memory in use and
# 12 GB of build folder at full size, so it runs alone and checks free disk.
# A release adds sign-off's release bars: make signoff SIGNOFF_BARS=--release.
# A release run compares its figures with runs/signoff.csv and may not write
# it (sign-off stops with an error), so it runs without --record, after a
# make signoff that recorded them.
# The machine's memory in use is sampled during the whole run, other
# processes included, and its peak printed at the end.
SIGNOFF_JOBS    ?= 4
SIGNOFF_BARS    ?=
SIGNOFF_SAMPLE_S ?= 20
SIGNOFF_RECORD  := $(if $(SIGNOFF_BARS),,--record)
SIGNOFF_OUT     ?= build/signoff/rbt
SIGNOFF_LOG     := build/signoff/make-signoff
SIGNOFF_DISK_GB ?= 40
SIGNOFF_READS   := $(NETLIST) $(SYNTH_DIR)/$(DESIGN).v $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).odb \
                   $(FINAL)/$(DESIGN).gds

.PHONY: signoff signoff-inputs signoff-checks
signoff: signoff-checks
	@free_gb=$$(df -BG --output=avail build/ | tail -1 | tr -dc 0-9); \
	 test "$$free_gb" -ge $(SIGNOFF_DISK_GB) || { echo "signoff: $$free_gb GB free under build/, $(SIGNOFF_DISK_GB) GB needed"; exit 1; }
	@echo "signoff: commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo ', with uncommitted changes')"
	@echo "signoff: whole run at -j $(SIGNOFF_JOBS)$(if $(SIGNOFF_BARS), with $(SIGNOFF_BARS)), log in $(SIGNOFF_LOG)/signoff.log"
	@mkdir -p $(SIGNOFF_LOG); rm -f $(SIGNOFF_LOG)/memory_mb; \
	 ( while true; do free -m | awk '/^Mem:/ {print $$3}' >> $(SIGNOFF_LOG)/memory_mb; sleep $(SIGNOFF_SAMPLE_S); done ) & sampler=$$!; \
	 start=$$(date +%s); \
	 signoff run signoff/rbt.toml -D flow=$(BUILD) -D def=$(FINAL)/$(DESIGN).def -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_BARS) \
	  --out $(SIGNOFF_OUT) > $(SIGNOFF_LOG)/signoff.log 2>&1; status=$$?; \
	 kill $$sampler; \
	 cat $(SIGNOFF_LOG)/summary; grep -A3 -E '^SIGNOFF' $(SIGNOFF_LOG)/signoff.log || tail -30 $(SIGNOFF_LOG)/signoff.log; \
	 echo "signoff: $$(( $$(date +%s) - start )) s, up to $$(sort -n $(SIGNOFF_LOG)/memory_mb | tail -1) MB in use on the machine (sampled every $(SIGNOFF_SAMPLE_S) s)"; \
	 exit $$status

signoff-inputs: gds
	@for file in $(SIGNOFF_READS); do \
	  test -s $$file || { echo "signoff: $$file is missing after the build"; exit 1; }; \
	done

# The own checks run one after another and each gives its verdict; any
# failure stops the target before the long run.
signoff-checks: signoff-inputs
	@rm -rf $(SIGNOFF_LOG); mkdir -p $(SIGNOFF_LOG); : > $(SIGNOFF_LOG)/summary
	@for check in check-route check-floorplan check-floorplan-routed check-clocks hold-cells equiv scan-sim reset-sim clock-sim; do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOG)/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$check" | tee -a $(SIGNOFF_LOG)/summary; \
	done
	@! grep -q '^FAIL' $(SIGNOFF_LOG)/summary || { echo "signoff: own checks failed, see $(SIGNOFF_LOG)"; exit 1; }
