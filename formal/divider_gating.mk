# ==========================================================================
# divider_gating.mk : divider clock gating proof and its bad input
# ==========================================================================

DIVIDER_GATING_DIR     := build/formal/divider_gating
DIVIDER_RELEASE_COMMIT := 06c9ba0
DIVIDER_GATING_JOBS    ?= 2
DIVIDER_GATING_FAULT   := tests/cases/divider_gating_wrong_enable.sed

.PHONY: formal-divider-gating formal-divider-gating-fault formal-divider-gating-fault-ports

# --------------------------------------------------------------------------
# Unit copies
# --------------------------------------------------------------------------
# Release 1.4 is read from the RTL freeze commit and renamed, never kept as
# a copy in the tree.
$(DIVIDER_GATING_DIR)/evp_divider_release_1_4.sv: formal/divider_gating.mk
	@mkdir -p $(@D)
	git show $(DIVIDER_RELEASE_COMMIT):rtl/evp_divider.sv \
	    | sed 's/^module evp_divider (/module evp_divider_release_1_4 (/' > $@.new
	@test $$(grep -c '^module evp_divider_release_1_4 (' $@.new) -eq 1 \
	    || { echo "divider gating: cannot run: no module to rename in $(DIVIDER_RELEASE_COMMIT)"; exit 1; }
	mv $@.new $@

# The bad input must change exactly one line, or the run stops.
$(DIVIDER_GATING_DIR)/evp_divider_wrong_enable.sv: rtl/evp_divider.sv $(DIVIDER_GATING_FAULT)
	@mkdir -p $(@D)
	sed -f $(DIVIDER_GATING_FAULT) rtl/evp_divider.sv > $@.new
	@test $$(diff rtl/evp_divider.sv $@.new | grep -c '^>') -eq 1 \
	    || { echo "divider gating: cannot run: $(DIVIDER_GATING_FAULT) does not change one line"; exit 1; }
	mv $@.new $@

DIVIDER_GATING_INPUTS := $(DIVIDER_GATING_DIR)/evp_divider_release_1_4.sv rtl/evp_divider.sv \
                         formal/clock_gate_model.sv formal/divider_gating_clock.v formal/divider_gating_miter.sv formal/divider_gating.sby

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
# $(call divider_gating_run,TASKS) runs the tasks and leaves the verdict of
# each to the status file that sby writes, since its exit status is ignored.
define divider_gating_run
	rm -rf $(addprefix $(DIVIDER_GATING_DIR)/divider_gating_,$(1))
	cp rtl/evp_divider.sv formal/clock_gate_model.sv formal/divider_gating_clock.v formal/divider_gating_miter.sv formal/divider_gating.sby \
	    $(DIVIDER_GATING_DIR)/
	cd $(DIVIDER_GATING_DIR) && sby -f -j $(DIVIDER_GATING_JOBS) divider_gating.sby $(1) > sby_$(firstword $(1)).log 2>&1 \
	    || true
endef

# $(call divider_gating_verdict,TASK,EXPECTED) prints the task's status and
# time, and fails unless the status is EXPECTED.
define divider_gating_verdict
	@status=$$(cat $(DIVIDER_GATING_DIR)/divider_gating_$(1)/status 2>/dev/null | cut -d' ' -f1); \
	elapsed=$$(grep -o 'Elapsed clock time.*' $(DIVIDER_GATING_DIR)/divider_gating_$(1)/logfile.txt 2>/dev/null \
	    | grep -o '([0-9]*)$$' | tr -d '()'); \
	printf 'divider gating %-13s %-8s %s s\n' $(1) "$${status:-none}" "$${elapsed:-?}"; \
	test "$$status" = "$(2)"
endef

# Both units side by side, by induction from reset, and the cover that
# shows two events from reset within the bound
formal-divider-gating: $(DIVIDER_GATING_INPUTS)
	$(call divider_gating_run,prove cover)
	$(call divider_gating_verdict,prove,PASS)
	$(call divider_gating_verdict,cover,PASS)

# $(call divider_gating_failed,TASK,LABEL) fails unless the assertion LABEL
# failed in the task, and prints the first such line.
define divider_gating_failed
	@grep -qF 'Assert failed in divider_gating_miter: $(2)' $(DIVIDER_GATING_DIR)/divider_gating_$(1)/logfile.txt \
	    || { echo "divider gating: $(1) ended without a failed $(2)"; exit 1; }
	@grep -m1 -F 'Assert failed in divider_gating_miter: $(2)' $(DIVIDER_GATING_DIR)/divider_gating_$(1)/logfile.txt \
	    | sed 's/^.*Assert failed in divider_gating_miter: /divider gating: $(1): failed /'
endef

# The same miter with the stage 1 gate on a wrong enable must fail
formal-divider-gating-fault: $(DIVIDER_GATING_INPUTS) $(DIVIDER_GATING_DIR)/evp_divider_wrong_enable.sv
	$(call divider_gating_run,wrong_enable)
	$(call divider_gating_verdict,wrong_enable,FAIL)
	$(call divider_gating_failed,wrong_enable,g_stage[1].bits_agree)
	@echo "divider gating: PASS: the stage 1 gate on |issue_phase is found"

# The same bad input caught at the ports, which takes about 20 minutes
formal-divider-gating-fault-ports: $(DIVIDER_GATING_INPUTS) $(DIVIDER_GATING_DIR)/evp_divider_wrong_enable.sv
	$(call divider_gating_run,wrong_ports)
	$(call divider_gating_verdict,wrong_ports,FAIL)
	$(call divider_gating_failed,wrong_ports,cx_agrees)
	@echo "divider gating: PASS: the stage 1 gate on |issue_phase is found at quo_cx"
