# ==========================================================================
# ingest_gating.mk: proof of the gated ingest against release 1.4
# ==========================================================================

BUILD_FORMAL    ?= build/formal
INGEST_FORMAL   := $(BUILD_FORMAL)/ingest_gating
INGEST_BAD      := $(BUILD_FORMAL)/ingest_gating_fault
INGEST_RELEASED := 06c9ba0
INGEST_SWAP     := tests/cases/ingest_gating_swapped.sed
INGEST_TASKS    ?= induction reach
INGEST_FAULTS   := swapped swapped_induction

.PHONY: formal-ingest-gating formal-ingest-gating-fault

# --------------------------------------------------------------------------
# Unit copies
# --------------------------------------------------------------------------
# The formal reader takes no implication with disable iff, so the copies
# lose the units' own checks, which the bench runs. The release 1.4 unit is
# taken from the RTL freeze commit and renamed.
INGEST_STRIP := /lint_off SYNCASYNCNET/,/lint_on SYNCASYNCNET/d

define ingest_copies
	rm -rf $(1) && mkdir -p $(1)
	git show $(INGEST_RELEASED):rtl/evp_ingest.sv \
	    | sed -e 's/^module evp_ingest #(/module evp_ingest_released #(/' -e '$(INGEST_STRIP)' \
	    > $(1)/evp_ingest_released.sv
	sed -e '$(INGEST_STRIP)' rtl/evp_ingest.sv > $(1)/evp_ingest.sv
	@test "$$(grep -c '^module evp_ingest_released #(' $(1)/evp_ingest_released.sv)" = 1 \
	    || { echo "ingest gating: cannot run: release 1.4 unit not renamed"; exit 1; }
	@! grep -l 'assert property' $(1)/evp_ingest_released.sv $(1)/evp_ingest.sv \
	    || { echo "ingest gating: cannot run: unit checks left in the copies"; exit 1; }
	cp formal/clock_gate_model.sv formal/ingest_gating_miter.sv formal/ingest_gating.sby $(1)/
endef

# $(call ingest_status,DIR,TASK) prints the first word of a task's status,
# or NONE where the run left no status
define ingest_status
$$(cut -d' ' -f1 $(1)/ingest_gating_$(2)/status 2>/dev/null | grep . || echo NONE)
endef

# --------------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------------
# Every task must end in PASS. A time-out, error or unknown fails.
formal-ingest-gating: rtl/evp_ingest.sv formal/clock_gate_model.sv formal/ingest_gating_miter.sv \
                      formal/ingest_gating.sby
	$(call ingest_copies,$(INGEST_FORMAL))
	cd $(INGEST_FORMAL) && sby -f -j 2 ingest_gating.sby $(INGEST_TASKS) > sby.log 2>&1 || true
	@failed=0; for task in $(INGEST_TASKS); do \
	    status=$(call ingest_status,$(INGEST_FORMAL),$$task); \
	    printf 'ingest gating %-10s %s\n' $$task $$status; \
	    [ "$$status" = PASS ] || failed=1; \
	done; \
	grep -h 'summary: Elapsed clock time' $(INGEST_FORMAL)/ingest_gating_*/logfile.txt; exit $$failed

# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------
# Entry 1 of the beat buffer on the enable of entry 2. Passes only when
# both proofs fail on it, the bounded one at an output.
formal-ingest-gating-fault: rtl/evp_ingest.sv formal/clock_gate_model.sv formal/ingest_gating_miter.sv \
                            formal/ingest_gating.sby $(INGEST_SWAP)
	$(call ingest_copies,$(INGEST_BAD))
	sed -f $(INGEST_SWAP) $(INGEST_BAD)/evp_ingest.sv > $(INGEST_BAD)/evp_ingest_swapped.sv
	@test "$$(diff $(INGEST_BAD)/evp_ingest.sv $(INGEST_BAD)/evp_ingest_swapped.sv | grep -c '^>')" = 1 \
	    || { echo "ingest gating: cannot run: the bad input did not change exactly one line"; exit 1; }
	cd $(INGEST_BAD) && sby -f -j 1 ingest_gating.sby $(INGEST_FAULTS) > sby_swapped.log 2>&1 || true
	@failed=0; for task in $(INGEST_FAULTS); do \
	    status=$(call ingest_status,$(INGEST_BAD),$$task); \
	    printf 'ingest gating %-18s %s (FAIL expected)\n' $$task $$status; \
	    [ "$$status" = FAIL ] || failed=1; \
	done; \
	grep -h 'failed assertion' $(INGEST_BAD)/ingest_gating_swapped*/logfile.txt; \
	grep -q 'failed assertion ingest_gating_miter.charge_agrees' $(INGEST_BAD)/ingest_gating_swapped/logfile.txt \
	    || failed=1; \
	exit $$failed
