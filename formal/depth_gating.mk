# ==========================================================================
# depth_gating.mk: proof of the gated depth unit and its bad input
# ==========================================================================

BUILD_FORMAL ?= build/formal

.PHONY: depth-gating depth-gating-bad depth-gating-schedule depth-gating-schedule-bad depth-gating-spacing \
        depth-gating-spacing-bad depth-gating-schedules

# --------------------------------------------------------------------------
# Unit copies
# --------------------------------------------------------------------------
DEPTH_GATING := $(BUILD_FORMAL)/depth_gating
DEPTH_FREEZE := 06c9ba0

# The solver's front end takes no concurrent assertion, so the copies drop
# quotient_spacing. The miter drives quo_valid within that rule.
DEPTH_STRIP := awk '/^  property /{ skip = 1 } skip { if (/endproperty/) skip = 0; next } /assert property/ { next } { print }'

# The bad input enables the stage 4 gate from stage_valid[4], one cycle late
DEPTH_BAD_EDIT := s/\.enable      (stage_load\[stage\]),/.enable      (stage == 4 ? stage_valid[4] : stage_load[stage]),/

$(DEPTH_GATING)/depth_gold.sv:
	@mkdir -p $(@D)
	git show $(DEPTH_FREEZE):rtl/evp_depth.sv | sed 's/^module evp_depth (/module depth_gold (/' | $(DEPTH_STRIP) > $@
	@test "$$(grep -c '^module depth_gold (' $@)" = 1 && ! grep -q 'property' $@ \
	    || { echo "depth-gating: cannot run: no release 1.4 copy of evp_depth"; rm -f $@; exit 1; }

$(DEPTH_GATING)/evp_depth.sv: rtl/evp_depth.sv
	@mkdir -p $(@D)
	$(DEPTH_STRIP) $< > $@
	@! grep -q 'property' $@ || { echo "depth-gating: cannot run: assertions left in the copy"; exit 1; }

$(DEPTH_GATING)/depth_bad.sv: $(DEPTH_GATING)/evp_depth.sv
	sed '$(DEPTH_BAD_EDIT)' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 \
	    || { echo "depth-gating-bad: the edit did not change exactly one line"; exit 1; }

# The second bad input loads the pass-through registers at stage 6, after
# the next event may have replaced the quotients
DEPTH_LATE_HOLD_EDIT := /^  always_ff @(posedge stage_clk\[5\]) begin$$/{N; s/stage_clk\[5\]\(.*\n    cx_held\)/stage_clk[6]\1/}

$(DEPTH_GATING)/depth_late_hold.sv: $(DEPTH_GATING)/evp_depth.sv
	sed '$(DEPTH_LATE_HOLD_EDIT)' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 && grep -q 'posedge stage_clk\[6\]) begin' $@ \
	    || { echo "depth-gating-spacing-bad: the edit did not change exactly one line"; exit 1; }

# Copies with every gated register loading on clk_core under its gate's
# enable, for the schedule tasks
$(DEPTH_GATING)/%_enables.sv: $(DEPTH_GATING)/%.sv formal/depth_enables.py
	python3 formal/depth_enables.py $< $@

DEPTH_GATING_FILES := $(DEPTH_GATING)/depth_gold.sv formal/clock_gate_model.sv formal/depth_gating_miter.sv \
                      formal/depth_gating.sby

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
# $(call depth_gating_run,TASK) runs one task of the proof and prints its
# last line
define depth_gating_run
	cp formal/clock_gate_model.sv formal/depth_gating_miter.sv formal/depth_gating.sby $(DEPTH_GATING)/
	cd $(DEPTH_GATING) && sby -f depth_gating.sby $(1) > $(1).log 2>&1 || true
	@grep -h 'summary: Elapsed clock time' $(DEPTH_GATING)/$(1).log | sed 's/.*summary: /depth-gating $(1): /'
	@grep -h 'DONE (' $(DEPTH_GATING)/$(1).log | sed 's/.*DONE (/depth-gating $(1): DONE (/' || echo "depth-gating $(1): no verdict"
endef

# Passes on PASS alone
depth-gating: $(DEPTH_GATING_FILES) $(DEPTH_GATING)/evp_depth.sv
	$(call depth_gating_run,proof)
	@grep -q 'DONE (PASS, rc=0)' $(DEPTH_GATING)/proof.log \
	    && echo "depth-gating: PASS" || { echo "depth-gating: FAIL"; exit 1; }

# Passes only when the proof fails on the bad input with a counterexample
depth-gating-bad: $(DEPTH_GATING_FILES) $(DEPTH_GATING)/depth_bad.sv
	$(call depth_gating_run,bad)
	@grep -q 'DONE (FAIL, rc=2)' $(DEPTH_GATING)/bad.log && grep -q 'failed assertion' $(DEPTH_GATING)/bad.log \
	    && echo "depth-gating-bad: PASS, the bad input fails: $$(grep -m 1 -o 'failed assertion [^ ]*' $(DEPTH_GATING)/bad.log)" \
	    || { echo "depth-gating-bad: FAIL, the bad input was not caught"; exit 1; }

# Fixed event timing with free data, and its bad input
depth-gating-schedule: $(DEPTH_GATING_FILES) $(DEPTH_GATING)/depth_gold_enables.sv $(DEPTH_GATING)/evp_depth_enables.sv
	$(call depth_gating_run,schedule)
	@grep -q 'DONE (PASS, rc=0)' $(DEPTH_GATING)/schedule.log \
	    && echo "depth-gating-schedule: PASS" || { echo "depth-gating-schedule: FAIL"; exit 1; }

# The bad input runs on to the last step, so that it must fail at the
# outputs as well as at the stage registers
depth-gating-schedule-bad: $(DEPTH_GATING_FILES) $(DEPTH_GATING)/depth_gold_enables.sv $(DEPTH_GATING)/depth_bad_enables.sv
	$(call depth_gating_run,schedule_bad)
	@grep -h 'summary: *failed assertion' $(DEPTH_GATING)/schedule_bad.log | sed 's/.*failed assertion depth_gating_miter\.\\*\([^ ]*\) .* step \([0-9]*\)/depth-gating schedule_bad: \1 failed at step \2/'
	@grep -q 'DONE (FAIL, rc=2)' $(DEPTH_GATING)/schedule_bad.log \
	    && grep -q 'failed assertion depth_gating_miter.data_match' $(DEPTH_GATING)/schedule_bad.log \
	    && echo "depth-gating-schedule-bad: PASS, the bad input fails at the outputs" \
	    || { echo "depth-gating-schedule-bad: FAIL, the bad input was not caught at the outputs"; exit 1; }

# Events 5, 6 and 7 cycles apart and a reset under the first event, and
# the late pass-through load, whose outputs go wrong only when the next
# event follows 5 cycles later
depth-gating-spacing: $(DEPTH_GATING_FILES) $(DEPTH_GATING)/depth_gold_enables.sv $(DEPTH_GATING)/evp_depth_enables.sv
	$(call depth_gating_run,spacing5)
	$(call depth_gating_run,spacing6)
	$(call depth_gating_run,spacing7)
	$(call depth_gating_run,reset4)
	@for task in spacing5 spacing6 spacing7 reset4; do \
	    grep -q 'DONE (PASS, rc=0)' $(DEPTH_GATING)/$$task.log || { echo "depth-gating-spacing: FAIL in $$task"; exit 1; }; \
	done; echo "depth-gating-spacing: PASS"

depth-gating-spacing-bad: $(DEPTH_GATING_FILES) $(DEPTH_GATING)/depth_gold_enables.sv $(DEPTH_GATING)/depth_late_hold_enables.sv
	$(call depth_gating_run,spacing_bad)
	@grep -h 'summary: *failed assertion' $(DEPTH_GATING)/spacing_bad.log | sed 's/.*failed assertion depth_gating_miter\.\\*\([^ ]*\) .* step \([0-9]*\)/depth-gating spacing_bad: \1 failed at step \2/'
	@grep -q 'DONE (FAIL, rc=2)' $(DEPTH_GATING)/spacing_bad.log \
	    && grep -q 'failed assertion depth_gating_miter.data_match' $(DEPTH_GATING)/spacing_bad.log \
	    && echo "depth-gating-spacing-bad: PASS, the bad input fails at the outputs" \
	    || { echo "depth-gating-spacing-bad: FAIL, the bad input was not caught at the outputs"; exit 1; }

# Every schedule of events at least 5 cycles apart in cycles 1 to 19, after
# one reset, each as its own run of 20 cycles on two solver jobs
DEPTH_SCHEDULES := $(BUILD_FORMAL)/depth_schedules

depth-gating-schedules: $(DEPTH_GATING)/depth_gold_enables.sv $(DEPTH_GATING)/evp_depth_enables.sv \
                        formal/depth_gating_miter.sv formal/depth_schedules.py
	rm -rf $(DEPTH_SCHEDULES)
	mkdir -p $(DEPTH_SCHEDULES)
	cp formal/depth_gating_miter.sv $(DEPTH_GATING)/depth_gold_enables.sv $(DEPTH_GATING)/evp_depth_enables.sv $(DEPTH_SCHEDULES)/
	python3 formal/depth_schedules.py --folder $(DEPTH_SCHEDULES) --jobs 2
