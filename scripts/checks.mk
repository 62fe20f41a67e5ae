# ==========================================================================
# checks.mk: the project's own sign-off checks
# ==========================================================================

# Makefile for recursive runs
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS_MAKE      = $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE)

include tools/checks_sim.mk

# --------------------------------------------------------------------------
# Layout under check
# --------------------------------------------------------------------------
CHECK_DIR            ?= build/evp
CHECK_STAGE          ?= final
CHECK_OUT            ?= $(CHECK_DIR)/checks
CHECK_TOP            ?= evp_top
CHECK_DEF            ?= $(CHECK_DIR)/$(CHECK_STAGE).def
CHECK_FLOORPLAN_DEF  ?= $(CHECK_DIR)/1_floorplan.def
CHECK_NETLIST        ?= $(CHECK_DIR)/$(CHECK_STAGE).v
CHECK_GDS            ?= $(CHECK_DIR)/$(CHECK_STAGE).gds
CHECK_CHAIN_FILE     ?= $(CHECK_DIR)/scan_chains.txt
CHECK_FLOW           ?= flow/evp
CHECK_THREADS        ?= 4
CHECK_PYTHON         ?= python3
CHECK_KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# --------------------------------------------------------------------------
# Kit views
# --------------------------------------------------------------------------
KIT_ROOT  ?= $(PDK_ROOT)/ihp-sg13g2
KIT_VIEWS ?= $(KIT_ROOT)/libs.ref
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAMS    ?= RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

CHECK_LEFS ?= $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
              $(foreach sram,$(CHECK_SRAMS),$(KIT_VIEWS)/sg13g2_sram/lef/$(sram).lef)

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
LIBS_slow ?= $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach sram,$(CHECK_SRAMS),$(KIT_VIEWS)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
LIBS_fast ?= $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(foreach sram,$(CHECK_SRAMS),$(KIT_VIEWS)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
LIBS_typ  ?= $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(foreach sram,$(CHECK_SRAMS),$(KIT_VIEWS)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

GATE_MODELS ?= $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(foreach sram,$(CHECK_SRAMS),$(KIT_VIEWS)/sg13g2_sram/verilog/$(sram).v)

# --------------------------------------------------------------------------
# Modes, corners and parasitics
# --------------------------------------------------------------------------
CHECK_MODES   ?= func shift
CHECK_CORNERS ?= slow fast typ
SDC_func      ?= constraints/evp_func.sdc
SDC_shift     ?= constraints/evp_shift.sdc

# Files that the SDCs source
CHECK_SDC_SOURCES ?= $(wildcard constraints/*.sdc constraints/*.tcl)

# These factors are the kit's own corner ratios, not the sign-off's, so the
# own checks read less setup at slow and more hold at fast (run r07).
RCX_RULES ?= $(KIT_ROOT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_slow   ?= 1.17 1.10 1.15
RC_fast   ?= 0.83 0.90 0.85
RC_typ    ?= 1.00 1.00 1.00

SPEF_slow ?= $(CHECK_OUT)/spef/slow.spef
SPEF_fast ?= $(CHECK_OUT)/spef/fast.spef
SPEF_typ  ?= $(CHECK_OUT)/spef/typ.spef

CHECK_SESSIONS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_OUT)/timing/$(mode)-$(corner).tsv))

# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------
CLOCK_SLEW_NS      ?= 0.35
CLOCK_TREE_CLOCK   ?= clk_core
CLOCK_TREE_MODE    ?= func
INSERTION_NS       ?= 3.0
SKEW_NS            ?= 0.6
SRAM_WINDOW_NS     ?= 0.15
SRAM_COUNT         ?= 10
TRUNK_CLOCKS       ?= clk_core clk_link clk_apb
TRUNK_LAYERS       ?= Metal4 Metal5
UTILIZATION_PCT    ?= 52
UTILIZATION_BAND   ?= 2
SCAN_CHAIN_COUNT   ?= 16
RESET_NS           ?= 200

# The tree and its trunk padding exist from the clock stage on
SPARES_STAGE       ?= $(if $(filter %place,$(CHECK_STAGE)),placed,final)
SPARES_EDITS       ?=
CHECK_SPARE_PLACES ?= $(CHECK_DIR)/spare_places.txt

# Four-state reset bench (an ECO's patched copy adds its reads)
RESET_X_BENCH      ?= tb/evp_reset_x_tb.sv

# Spares that a metal-only change connects (instance, then its pins)
CHECK_SPARES_USED  ?=

# --------------------------------------------------------------------------
# Recipes
# --------------------------------------------------------------------------
# $(call keep,REPORT,COMMAND) prints the command's report, keeps it, and
# ends with the command's status.
keep = mkdir -p $(dir $(1)); $(2) > $(1) 2>&1; status=$$?; cat $(1); exit $$status

# $(call expect_miss,REPORT,PATTERN,COMMAND) passes only where the command
# fails and its report holds the pattern.
expect_miss = mkdir -p $(dir $(1)); if $(3) > $(1) 2>&1; then cat $(1); echo "selftest: $(1) passed a bad input"; exit 1; fi; \
              cat $(1); grep -q -e '$(2)' $(1) || { echo "selftest: $(1) failed, but not on '$(2)'"; exit 1; }; \
              echo "selftest: failed on the bad input as expected"

# --------------------------------------------------------------------------
# Parasitics and timing sessions
# --------------------------------------------------------------------------
$(CHECK_OUT)/spef/%.spef: $(CHECK_DEF) scripts/extract_spef.tcl
	@mkdir -p $(@D)
	@CHECK_LAYOUT=$(CHECK_DEF) CHECK_LEFS="$(CHECK_LEFS)" CHECK_RULES=$(RCX_RULES) CHECK_RC_FACTORS="$(RC_$*)" \
	CHECK_SPEF=$@ openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/extract_spef.tcl > $(@:.spef=.log) 2>&1 \
	  || { tail -5 $(@:.spef=.log); exit 1; }

# A failed timing run leaves no table, so the check that reads it fails.
$(CHECK_OUT)/timing/%.tsv: $(CHECK_NETLIST) $(foreach corner,$(CHECK_CORNERS),$(SPEF_$(corner))) \
                           $(foreach mode,$(CHECK_MODES),$(SDC_$(mode))) $(CHECK_SDC_SOURCES) scripts/timing_session.tcl
	@mkdir -p $(@D)
	@CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	CHECK_LIBS="$(LIBS_$(word 2,$(subst -, ,$*)))" CHECK_NETLIST=$(CHECK_NETLIST) CHECK_TOP=$(CHECK_TOP) \
	CHECK_SPEF=$(SPEF_$(word 2,$(subst -, ,$*))) CHECK_SDC="$(SDC_$(word 1,$(subst -, ,$*)))" CHECK_TABLE=$@ \
	sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/timing_session.tcl > $(@:.tsv=.log) 2>&1 \
	  || echo "timing session $* failed: $$(grep -m1 '^Error' $(@:.tsv=.log))"

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
OWN_CHECKS = clock-slew trunk-rule clock-tree utilization tm2-spacing timing-summary scan-shift reset-xcheck spares

.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS))

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(CHECKS_MAKE) own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS: all $(words $(OWN_CHECKS)) checks"

own-clock-slew: $(CHECK_SESSIONS)
	@$(call keep,$(CHECK_OUT)/clock_slew.txt,$(CHECK_PYTHON) scripts/clock_slew.py $(CHECK_SESSIONS) --limit-ns $(CLOCK_SLEW_NS))

own-trunk-rule:
	@$(call keep,$(CHECK_OUT)/trunk_rule.txt,$(CHECK_PYTHON) scripts/trunk_rule.py $(CHECK_DEF) --lef $(CHECK_LEFS) \
	  --liberty $(firstword $(LIBS_typ)) --clocks $(TRUNK_CLOCKS) --layers $(TRUNK_LAYERS))

own-clock-tree: $(CHECK_OUT)/timing/$(CLOCK_TREE_MODE)-slow.tsv $(CHECK_OUT)/timing/$(CLOCK_TREE_MODE)-fast.tsv
	@$(call keep,$(CHECK_OUT)/clock_tree.txt,$(CHECK_PYTHON) scripts/clock_tree.py $^ --clock $(CLOCK_TREE_CLOCK) \
	  --max-insertion-ns $(INSERTION_NS) --max-skew-ns $(SKEW_NS) --sram-window-ns $(SRAM_WINDOW_NS) --srams $(SRAM_COUNT))

own-utilization:
	@$(call keep,$(CHECK_OUT)/utilization.txt,$(CHECK_PYTHON) scripts/utilization.py --floorplan $(CHECK_FLOORPLAN_DEF) \
	  --final $(CHECK_DEF) --lef $(CHECK_LEFS) --target-pct $(UTILIZATION_PCT) --tolerance-pct $(UTILIZATION_BAND))

own-tm2-spacing:
	@$(call keep,$(CHECK_OUT)/tm2_spacing.txt,$(CHECK_KLAYOUT_PYTHON) scripts/tm2_spacing.py $(CHECK_GDS) --top $(CHECK_TOP) \
	  --layer-map $(KIT_ROOT)/libs.tech/klayout/tech/sg13g2.map)

own-timing-summary: $(CHECK_SESSIONS)
	@$(call keep,$(CHECK_OUT)/timing_summary.txt,$(CHECK_PYTHON) scripts/timing_summary.py $(CHECK_SESSIONS))

own-scan-shift:
	@$(call keep,$(CHECK_OUT)/scan/chains.txt,$(CHECK_PYTHON) scripts/scan_chains.py $(CHECK_NETLIST) --top $(CHECK_TOP) \
	  --lef $(CHECK_LEFS) --liberty $(firstword $(LIBS_typ)) --chains $(SCAN_CHAIN_COUNT) --chain-file $(CHECK_CHAIN_FILE) \
	  --hold scan_mode=1 scan_en=1 --table $(CHECK_OUT)/scan/lengths.txt)
	@printf '%s\n' $(GATE_MODELS) $(CHECK_NETLIST) tb/evp_scan_shift_tb.sv > $(CHECK_OUT)/scan/files.f
	@$(call keep,$(CHECK_OUT)/scan/shift.txt,$(call gate_sim,evp_scan_shift_tb,$(CHECK_OUT)/scan/files.f,+chains=$(CHECK_OUT)/scan/lengths.txt))
	@grep -q '^scan_shift: PASS' $(CHECK_OUT)/scan/shift.txt

own-reset-xcheck:
	@mkdir -p $(CHECK_OUT)/reset
	@printf '%s\n' $(GATE_MODELS) $(CHECK_NETLIST) $(RESET_X_BENCH) > $(CHECK_OUT)/reset/files.f
	@$(call keep,$(CHECK_OUT)/reset/reset_x.txt,$(call gate_sim,evp_reset_x_tb,$(CHECK_OUT)/reset/files.f,+reset_ns=$(RESET_NS)))
	@grep -q '^reset_xcheck: PASS' $(CHECK_OUT)/reset/reset_x.txt

# Reach of each spare type first, from the slow Liberty and the grade
own-spares:
	@$(call keep,$(CHECK_OUT)/spare_reach.txt,$(CHECK_PYTHON) scripts/spare_reach.py \
	  --lib $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --rc $(CHECK_PLATFORM)/setRC.tcl \
	  --grade constraints/evp_grade.tcl --json $(CHECK_OUT)/spare_reach.json)
	@$(call keep,$(CHECK_OUT)/spares.txt,$(CHECK_PYTHON) scripts/check_spares.py $(CHECK_DEF) --lef $(CHECK_LEFS) \
	  --chains $(CHECK_CHAIN_FILE) --reach $(CHECK_OUT)/spare_reach.json --places $(CHECK_SPARE_PLACES) \
	  --flow $(CHECK_FLOW) --stage $(SPARES_STAGE) \
	  $(if $(SPARES_EDITS),--edits $(SPARES_EDITS)) $(if $(CHECK_SPARES_USED),--used $(CHECK_SPARES_USED)))

# --------------------------------------------------------------------------
# Release digests
# --------------------------------------------------------------------------
# The released layout that the digests are written from (the Makefile sets
# these for each configuration)
RELEASE_BUILD      ?= build/evp
RELEASE_SOURCE     ?= the release 1.7 layout of evp
BASE_DIGEST        ?= signoff/evp_release_1.7.digest
PLACE_DIGEST       ?= signoff/evp_release_1.7_place.digest
GDS_DIGEST         ?= signoff/evp_release_1.7_gds.digest
GDS_DIGEST_THREADS ?= 4

.PHONY: release-digests base-digest place-digest gds-digest check-place-digest-fault check-gds-digest check-gds-digest-fault

release-digests: base-digest place-digest gds-digest

base-digest:
	$(CHECK_PYTHON) scripts/base_digest.py write $(RELEASE_BUILD)/6_final.def $(BASE_DIGEST) \
	    --source "$(RELEASE_SOURCE)" --command "make base-digest, from $(RELEASE_BUILD)/6_final.def"

place-digest:
	$(CHECK_PYTHON) scripts/base_digest.py write $(RELEASE_BUILD)/2_place.def $(PLACE_DIGEST) \
	    --source "$(RELEASE_SOURCE) after placement" --command "make place-digest, from $(RELEASE_BUILD)/2_place.def"

gds-digest:
	$(CHECK_KLAYOUT_PYTHON) scripts/gds_digest.py write $(RELEASE_BUILD)/6_final.gds $(GDS_DIGEST) --top $(CHECK_TOP) \
	    --threads $(GDS_DIGEST_THREADS) --source "$(RELEASE_SOURCE)" \
	    --command "make gds-digest, from $(RELEASE_BUILD)/6_final.gds"

check-place-digest-fault:
	@$(call expect_miss,$(SELFTEST_OUT)/place_digest.txt,^base_digest: FAIL: .* 2 rows differ,\
	  $(CHECK_PYTHON) scripts/base_digest.py compare $(RELEASE_BUILD)/2_place.def $(PLACE_DIGEST) \
	  --reference $(RELEASE_BUILD)/2_place.def --edits $(CASES)/place_digest_bad.txt)

# The released GDS, where it lies apart from the one under check, names the
# cells and shapes that differ
check-gds-digest:
	@$(call keep,$(CHECK_OUT)/gds_digest.txt,$(CHECK_KLAYOUT_PYTHON) scripts/gds_digest.py compare $(CHECK_GDS) $(GDS_DIGEST) \
	  --top $(CHECK_TOP) --threads $(GDS_DIGEST_THREADS) \
	  $(if $(filter-out $(CHECK_GDS),$(wildcard $(RELEASE_BUILD)/6_final.gds)),--reference $(RELEASE_BUILD)/6_final.gds))

# A Metal2 wire and a spare buffer moved, at places of each configuration's
# own layout
GDS_DIGEST_CASE ?= $(firstword $(wildcard $(CASES)/$(CONFIG)_gds_digest_bad.txt) $(CASES)/gds_digest_bad.txt)

check-gds-digest-fault:
	@$(call expect_miss,$(SELFTEST_OUT)/gds_digest.txt,^gds_digest: FAIL: .* 1 of [0-9]* layers differ (10/0),\
	  $(CHECK_KLAYOUT_PYTHON) scripts/gds_digest.py compare $(RELEASE_BUILD)/6_final.gds $(GDS_DIGEST) --top $(CHECK_TOP) \
	  --threads $(GDS_DIGEST_THREADS) --edits $(GDS_DIGEST_CASE))
	@grep -q '^  differs: instances ' $(SELFTEST_OUT)/gds_digest.txt \
	  || { echo "selftest: the moved instance did not fail"; exit 1; }

# --------------------------------------------------------------------------
# Base layers of the release under a metal-only change
# --------------------------------------------------------------------------
BASE_DEF           ?= $(RELEASE_BUILD)/6_final.def
BASE_CHECK_DEF     ?= $(CHECK_DIR)/6_final.def
BASE_XOR_GDS       ?= build/evp_eco/6_final.gds
BASE_XOR_REFERENCE ?= $(CHECK_DIR)/6_final.gds
BASE_XOR_THREADS   ?= 4

.PHONY: check-base-digest check-base-digest-fault check-base-xor check-base-xor-fault

# The release layout, where it is built, names the instances that differ
check-base-digest:
	@$(call keep,$(CHECK_OUT)/base_digest.txt,$(CHECK_PYTHON) scripts/base_digest.py compare $(BASE_CHECK_DEF) $(BASE_DIGEST) \
	  $(if $(wildcard $(BASE_DEF)),--reference $(BASE_DEF)))

check-base-digest-fault:
	@$(call expect_miss,$(SELFTEST_OUT)/base_digest.txt,^base_digest: FAIL: .* 3 rows differ,\
	  $(CHECK_PYTHON) scripts/base_digest.py compare $(BASE_DEF) $(BASE_DIGEST) --reference $(BASE_DEF) \
	  --edits $(CASES)/digest_bad.txt)

# Layers below Metal1, flattened from the top cell
check-base-xor:
	@$(call keep,$(CHECK_OUT)/base_xor.txt,$(CHECK_KLAYOUT_PYTHON) scripts/gds_xor.py $(BASE_XOR_GDS) $(BASE_XOR_REFERENCE) \
	  --top $(CHECK_TOP) --map $(CHECK_PLATFORM)/sg13g2.map --threads $(BASE_XOR_THREADS))

check-base-xor-fault:
	@$(call expect_miss,$(SELFTEST_OUT)/base_xor.txt,^  differs: 1/0: ,\
	  $(CHECK_KLAYOUT_PYTHON) scripts/gds_xor.py $(BASE_XOR_REFERENCE) $(BASE_XOR_REFERENCE) --top $(CHECK_TOP) \
	  --map $(CHECK_PLATFORM)/sg13g2.map --threads $(BASE_XOR_THREADS) --edits $(CASES)/xor_bad.txt)

# --------------------------------------------------------------------------
# Self-tests on bad inputs
# --------------------------------------------------------------------------
SELFTEST_OUT ?= build/checks_selftest
CASES        = tests/cases

# Bad clock tree case
CLOCK_CASE = CHECK_OUT=$(SELFTEST_OUT)/clock_case CHECK_NETLIST=$(CASES)/clock_case.v CHECK_TOP=clock_case \
             CHECK_CORNERS="slow fast" SPEF_slow=$(CASES)/clock_case.spef SPEF_fast=$(CASES)/clock_case.spef \
             CLOCK_TREE_MODE=func SRAM_COUNT=1

.PHONY: own-checks-selftest own-clock-slew-selftest own-trunk-rule-selftest own-clock-tree-selftest \
        own-utilization-selftest own-tm2-spacing-selftest own-timing-summary-selftest own-scan-shift-selftest \
        own-scan-chains-selftest own-reset-xcheck-selftest own-spares-selftest own-spares-used-selftest \
        own-spare-reach-selftest

own-checks-selftest: own-clock-slew-selftest own-trunk-rule-selftest own-clock-tree-selftest own-utilization-selftest \
                     own-tm2-spacing-selftest own-timing-summary-selftest own-scan-shift-selftest own-scan-chains-selftest \
                     own-reset-xcheck-selftest own-spares-selftest own-spares-used-selftest own-spare-reach-selftest
	@echo "own-checks-selftest: PASS: every check failed on its bad input"

own-clock-slew-selftest:
	@$(call expect_miss,$(SELFTEST_OUT)/clock_slew.txt,^clock_slew: FAIL: worst,\
	  $(CHECKS_MAKE) own-clock-slew $(CLOCK_CASE) CHECK_MODES=func SDC_func=$(CASES)/clock_case.sdc)

own-clock-tree-selftest:
	@$(call expect_miss,$(SELFTEST_OUT)/clock_tree.txt,^clock_tree: FAIL: clk_core insertion,\
	  $(CHECKS_MAKE) own-clock-tree $(CLOCK_CASE) CHECK_MODES=func SDC_func=$(CASES)/clock_case.sdc)

own-timing-summary-selftest:
	@$(call expect_miss,$(SELFTEST_OUT)/timing_summary.txt,not timed: no table .*unclocked,\
	  $(CHECKS_MAKE) own-timing-summary $(CLOCK_CASE) CHECK_MODES="func unclocked" \
	  SDC_func=$(CASES)/clock_case.sdc SDC_unclocked=$(CASES)/clock_case_unclocked.sdc)

own-trunk-rule-selftest:
	@$(call expect_miss,$(SELFTEST_OUT)/trunk_rule.txt,off the rule: clk_trunk wire on Metal2,\
	  $(CHECKS_MAKE) own-trunk-rule CHECK_OUT=$(SELFTEST_OUT)/trunk_case CHECK_DEF=$(CASES)/trunk_case.def \
	  TRUNK_CLOCKS=clk)

own-utilization-selftest:
	@$(call expect_miss,$(SELFTEST_OUT)/utilization.txt,^utilization: FAIL: [0-9.]*% at the floorplan,\
	  $(CHECKS_MAKE) own-utilization CHECK_OUT=$(SELFTEST_OUT)/trunk_case \
	  CHECK_FLOORPLAN_DEF=$(CASES)/trunk_case.def CHECK_DEF=$(CASES)/trunk_case.def)

own-tm2-spacing-selftest:
	@$(call expect_miss,$(SELFTEST_OUT)/tm2_spacing.txt,TM2.bR at,\
	  $(CHECKS_MAKE) own-tm2-spacing CHECK_OUT=$(SELFTEST_OUT)/tm2_case \
	  CHECK_GDS=$(CASES)/tm2_close_lines.txt CHECK_TOP=tm2_close_lines)

own-scan-shift-selftest:
	@$(call expect_miss,$(SELFTEST_OUT)/scan_shift.txt,chain  3 .* broken,\
	  $(CHECKS_MAKE) own-scan-shift CHECK_OUT=$(SELFTEST_OUT)/gate_case CHECK_NETLIST=$(CASES)/gate_case.v \
	  CHECK_CHAIN_FILE=$(CASES)/gate_case_chains.txt)

# The trace must end as a miss (its FAIL line), not as a run that could not start.
own-scan-chains-selftest:
	@$(call expect_miss,$(SELFTEST_OUT)/scan_chains.txt,off every chain: flop_1_1,\
	  $(CHECKS_MAKE) own-scan-shift CHECK_OUT=$(SELFTEST_OUT)/scan_case CHECK_NETLIST=$(CASES)/scan_skip.v \
	  CHECK_TOP=scan_skip SCAN_CHAIN_COUNT=4 CHECK_CHAIN_FILE=$(CASES)/scan_skip_chains.txt)
	@grep -q '^scan_chains: FAIL' $(SELFTEST_OUT)/scan_chains.txt || { echo "selftest: scan_chains did not end as a miss"; exit 1; }

own-reset-xcheck-selftest:
	@$(call expect_miss,$(SELFTEST_OUT)/reset_x.txt,dig_ready: X at,\
	  $(CHECKS_MAKE) own-reset-xcheck CHECK_OUT=$(SELFTEST_OUT)/gate_case CHECK_NETLIST=$(CASES)/gate_case.v)

# The layout under check with the groups of the dense tiles removed and an
# input untied, with a tie shared by two inputs and a tie moved away from
# its input, and with flops beyond the power budget
own-spares-selftest:
	@$(call expect_miss,$(SELFTEST_OUT)/spares.txt,nand2: [0-9]* cells beyond its reach,\
	  $(CHECKS_MAKE) own-spares CHECK_OUT=$(SELFTEST_OUT)/spares_case SPARES_EDITS=$(CASES)/spares_bad.txt)
	@grep -q 'spare_g000_nand2_0/A is on no net' $(SELFTEST_OUT)/spares.txt \
	  || { echo "selftest: the untied input did not fail"; exit 1; }
	@$(call expect_miss,$(SELFTEST_OUT)/spares_stub.txt,spare_g000_low_0 of spare_g000_tielo_0 has 2 loads,\
	  $(CHECKS_MAKE) own-spares CHECK_OUT=$(SELFTEST_OUT)/spares_stub_case SPARES_EDITS=$(CASES)/spares_bad_stub.txt)
	@grep -q 'spare_g001_buf_0/A lies [0-9.]* um from its tie spare_g001_tielo_0' $(SELFTEST_OUT)/spares_stub.txt \
	  || { echo "selftest: the moved tie did not fail"; exit 1; }
	@$(call expect_miss,$(SELFTEST_OUT)/spares_budget.txt,over the budget of 600 uW,\
	  $(CHECKS_MAKE) own-spares CHECK_OUT=$(SELFTEST_OUT)/spares_budget_case SPARES_EDITS=$(CASES)/spares_bad_budget.txt)

# Two spares of group 0 connected to scan_en, and a used list that names the
# buffer alone. The edits stay with the recipe because they only make sense
# with that list.
own-spares-used-selftest:
	@mkdir -p $(SELFTEST_OUT)/spares_used_case
	@printf '%s\n' 'connect spare_g000_buf_0 A scan_en' 'connect spare_g000_nand2_0 A scan_en' \
	  > $(SELFTEST_OUT)/spares_used_case/edits.txt
	@$(call expect_miss,$(SELFTEST_OUT)/spares_used.txt,spare_g000_nand2_0 is connected .* but not in the used list,\
	  $(CHECKS_MAKE) own-spares CHECK_OUT=$(SELFTEST_OUT)/spares_used_case \
	  SPARES_EDITS=$(SELFTEST_OUT)/spares_used_case/edits.txt CHECK_SPARES_USED=$(CASES)/spares_used_bad.txt)

own-spare-reach-selftest:
	@$(call expect_miss,$(SELFTEST_OUT)/spare_reach.txt,^spare_reach: FAIL: sg13g2_nand2_1 Y from A has no cell_fall table,\
	  $(CHECK_PYTHON) scripts/spare_reach.py --lib $(CASES)/spare_no_table.lib --rc $(CHECK_PLATFORM)/setRC.tcl \
	  --grade constraints/evp_grade.tcl --json $(SELFTEST_OUT)/spare_reach_case.json)
