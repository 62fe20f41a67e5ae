# ==========================================================================
# formal.mk: miter runs on the surviving control mutants
# ==========================================================================

BUILD_FORMAL ?= build/formal
FORMAL_JOBS  ?= 8

.PHONY: formal-mutants

# --------------------------------------------------------------------------
# Unit copies
# --------------------------------------------------------------------------
FORMAL_UNIT := rtl/evp_correct.sv

$(BUILD_FORMAL)/correct_gold.sv: $(FORMAL_UNIT) formal/formal_copy.py
	@mkdir -p $(@D)
	python3 formal/formal_copy.py $(FORMAL_UNIT) --module correct_gold --output $@

$(BUILD_FORMAL)/correct_mutant%.sv: $(FORMAL_UNIT) formal/formal_copy.py
	@mkdir -p $(@D)
	python3 formal/formal_copy.py $(FORMAL_UNIT) --module correct_mutant --mutant $* --output $@

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
FORMAL_RUNS        := m93_s5_pdr m93_s5_bmc m93_s8_pdr m93_s8_bmc m93_ack_s8_bmc m110_s5_bmc \
                      m110_s8_pdr m110_s8_kind m110_sum_s8_pdr
FORMAL_EXPECT_FAIL := m93_s5_pdr m93_s5_bmc m93_s8_pdr m93_s8_bmc m93_ack_s8_bmc m110_s5_bmc
FORMAL_COPIES      := $(BUILD_FORMAL)/correct_gold.sv $(BUILD_FORMAL)/correct_mutant93.sv \
                      $(BUILD_FORMAL)/correct_mutant110.sv

# Every run stops at its own limit in mutants.sby. The exit status of sby
# is ignored because the table judges each run, and a run without a status
# fails there.
formal-mutants: $(FORMAL_COPIES) formal/correct_miter.sv formal/mutants.sby formal/summary.py
	rm -rf $(BUILD_FORMAL)/mutants $(addprefix $(BUILD_FORMAL)/mutants_,$(FORMAL_RUNS))
	cp formal/correct_miter.sv formal/mutants.sby $(BUILD_FORMAL)/
	cd $(BUILD_FORMAL) && sby -f -j $(FORMAL_JOBS) mutants.sby $(FORMAL_RUNS) > sby.log 2>&1 || true
	python3 formal/summary.py $(BUILD_FORMAL) --runs $(FORMAL_RUNS) --expect-fail $(FORMAL_EXPECT_FAIL) \
	  --table $(BUILD_FORMAL)/summary.txt

# --------------------------------------------------------------------------
# Gated units against release 1.4
# --------------------------------------------------------------------------
include formal/ingest_gating.mk
include formal/divider_gating.mk
include formal/depth_gating.mk
include formal/correct_gating.mk

# Each unit's proof and its bad input; the runs take about 45 minutes on
# two threads, so they stand outside CI. The depth and correction units'
# proofs with free event timing reach no verdict and are left out.
.PHONY: gating-proofs
gating-proofs: formal-ingest-gating formal-ingest-gating-fault formal-divider-gating formal-divider-gating-fault \
               depth-gating-schedule depth-gating-schedule-bad depth-gating-spacing depth-gating-spacing-bad \
               depth-gating-schedules formal-gating-schedule formal-gating-fault
	@echo "gating-proofs: PASS: ingest and divider by induction, depth over every event schedule, correction on a fixed schedule, and their bad inputs"
