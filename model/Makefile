BUILD      := ../build/model
THREADS    := 4
PIPELINE_THREADS := 2
RUMUR      := rumur
RUMURFLAGS := --deadlock-detection off
CC         := cc
CFLAGS     := -O2 -mcx16

MESSAGE_FAULTS  := 1 2 3 4
PIPELINE_FAULTS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19

.PHONY: model messages pipeline faults clean
model: messages pipeline faults

# VERIFIERS
# build name, source, threads
define verifier
$(BUILD)/$(1): $(2)
	@mkdir -p $$(dir $$@)
	$(RUMUR) $(RUMURFLAGS) --threads $(3) -o $$@.c $$<
	$(CC) $(CFLAGS) -o $$@ $$@.c -lpthread
endef

# The pipeline model runs twice, with a controller that answers at any time
# and with one that answers nothing while an invalidation is open. The two
# halves run side by side on PIPELINE_THREADS threads each.
$(BUILD)/xlate_pipeline_stubborn.m: xlate_pipeline.m
	@mkdir -p $(BUILD)
	sed 's/^  STUBBORN: false;/  STUBBORN: true;/' $< > $@

$(eval $(call verifier,ats_messages,ats_messages.m,$(THREADS)))
$(eval $(call verifier,xlate_pipeline,xlate_pipeline.m,$(PIPELINE_THREADS)))
$(eval $(call verifier,xlate_pipeline_stubborn,$(BUILD)/xlate_pipeline_stubborn.m,$(PIPELINE_THREADS)))

# RUNS
# A run passes only when the verifier ends with no error.
PASS = ( start=$$(date +%s); $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; rc=$$?; \
	states=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(BUILD)/$(1).log | sed 's/^[[:space:]]*//'); \
	if [ $$rc -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then \
	  echo "$(1): PASS, $$states, $$(( $$(date +%s) - start )) s wall"; \
	else \
	  echo "$(1): FAIL (exit $$rc), see $(BUILD)/$(1).log"; exit 1; \
	fi )

messages: $(BUILD)/ats_messages
	@$(call PASS,ats_messages)

pipeline: $(BUILD)/xlate_pipeline $(BUILD)/xlate_pipeline_stubborn
	@$(call PASS,xlate_pipeline) & first=$$!; \
	$(call PASS,xlate_pipeline_stubborn); second=$$?; \
	wait $$first && [ $$second -eq 0 ]

# FAULTS
# Each fault breaks one rule of the design, and its run must end in an error.
fault_source = sed 's/^  FAULT: 0;/  FAULT: $(2);/' $(3)

define fault
$(BUILD)/faults/$(1)_$(2).m: $(3)
	@mkdir -p $$(dir $$@)
	$$(call fault_source,$(1),$(2),$$<) > $$@
$(eval $(call verifier,faults/$(1)_$(2),$(BUILD)/faults/$(1)_$(2).m,$(THREADS)))
faults: $(BUILD)/faults/$(1)_$(2)
endef

$(foreach n,$(MESSAGE_FAULTS),$(eval $(call fault,messages,$(n),ats_messages.m)))
$(foreach n,$(PIPELINE_FAULTS),$(eval $(call fault,pipeline,$(n),xlate_pipeline.m)))

faults:
	@for run in $(addprefix messages_,$(MESSAGE_FAULTS)) $(addprefix pipeline_,$(PIPELINE_FAULTS)); do \
	  log=$(BUILD)/faults/$$run.log; \
	  $(BUILD)/faults/$$run > $$log 2>&1; rc=$$?; \
	  found=$$(awk '/error trace for the error:/ { take = 1; next } take && NF { print; exit } /liveness property .* violated/ { print; exit }' $$log | sed 's/^[[:space:]]*//; s/Assertion failed: [^ ]*: /assertion: /'); \
	  if [ $$rc -ne 0 ] && [ -n "$$found" ]; then \
	    echo "fault $$run: caught, $$found"; \
	  else \
	    echo "fault $$run: NOT CAUGHT (exit $$rc), see $$log"; exit 1; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)
