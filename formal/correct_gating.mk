# ==========================================================================
# correct_gating.mk: bounded proof of the stage gates against release 1.4
# ==========================================================================

BUILD_GATING   ?= build/formal/gating
GATING_JOBS    ?= 2
GATING_RELEASE := 06c9ba0

.PHONY: formal-gating formal-gating-schedule formal-gating-fault

# --------------------------------------------------------------------------
# Unit copies
# --------------------------------------------------------------------------
# Release 1.4 is the unit of the RTL freeze commit, read from git.
$(BUILD_GATING)/correct_release14.sv: formal/formal_copy.py
	@mkdir -p $(@D)
	git show $(GATING_RELEASE):rtl/evp_correct.sv > $(@D)/evp_correct_release14.sv
	python3 formal/formal_copy.py $(@D)/evp_correct_release14.sv --module correct_release14 --gates --output $@

$(BUILD_GATING)/correct_stages.sv: rtl/evp_correct.sv formal/formal_copy.py
	@mkdir -p $(@D)
	python3 formal/formal_copy.py rtl/evp_correct.sv --module correct_stages --gates --output $@

# Bad input: the record stage's gate opens one cycle early, on stage 10's
# valid bit.
GATING_FAULT := s/\.enable      (stage_valid\[11\])/.enable      (stage_valid[10])/

$(BUILD_GATING)/correct_stages_fault.sv: rtl/evp_correct.sv formal/formal_copy.py
	@mkdir -p $(@D)
	sed '$(GATING_FAULT)' rtl/evp_correct.sv > $(@D)/evp_correct_fault.sv
	@test "$$(diff rtl/evp_correct.sv $(@D)/evp_correct_fault.sv | grep -c '^>')" = 1 \
	    || { echo "formal-gating-fault: the edit did not change exactly one line"; exit 1; }
	python3 formal/formal_copy.py $(@D)/evp_correct_fault.sv --module correct_stages --gates --output $@

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
GATING_INPUTS := formal/correct_gating_miter.sv formal/correct_gating.sby formal/clock_gate_model.sv \
                 $(BUILD_GATING)/correct_release14.sv

# $(call gating_run,TASK,VERDICT) runs one task and passes only on VERDICT
define gating_run
	rm -rf $(BUILD_GATING)/correct_gating_$(1)
	cp formal/correct_gating_miter.sv formal/correct_gating.sby formal/clock_gate_model.sv $(BUILD_GATING)/
	cd $(BUILD_GATING) && sby -f -j $(GATING_JOBS) correct_gating.sby $(1) > $(1).log 2>&1 || true
	@status=$$(cat $(BUILD_GATING)/correct_gating_$(1)/status 2>/dev/null | cut -d ' ' -f 1); \
	elapsed=$$(grep -o 'Elapsed clock time.*' $(BUILD_GATING)/correct_gating_$(1)/logfile.txt | tail -1); \
	grep -h -E 'Assert failed|failed assertion|BMC failed' $(BUILD_GATING)/correct_gating_$(1)/logfile.txt | head -5; \
	echo "formal-gating $(1): status $${status:-none}, $$elapsed"; \
	if [ "$$status" = "$(2)" ]; then echo "formal-gating $(1): PASS, $(2) as required"; \
	else echo "formal-gating $(1): FAIL, $(2) required"; exit 1; fi
endef

formal-gating: $(GATING_INPUTS) $(BUILD_GATING)/correct_stages.sv
	$(call gating_run,proof,PASS)

formal-gating-schedule: $(GATING_INPUTS) $(BUILD_GATING)/correct_stages.sv
	$(call gating_run,schedule,PASS)

formal-gating-fault: $(GATING_INPUTS) $(BUILD_GATING)/correct_stages_fault.sv
	$(call gating_run,fault,FAIL)
