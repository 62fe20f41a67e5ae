# ==========================================================================
# flow.mk: synthesis, layout and equivalence command lines
# ==========================================================================

LOGS := $(BUILD)/logs

# --------------------------------------------------------------------------
# Synthesis (gatesyn)
# --------------------------------------------------------------------------
$(SYNTH_NETLIST): $(SYNTH_BUILD)/synth.stamp
	@mkdir -p $(SYNTH_BUILD)/logs $(@D)
	rm -rf $(@D)/stages
	gatesyn tools/synth.tcl $(@D) $(LANES) $(RTL_FILES) > $(SYNTH_BUILD)/logs/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_BUILD)/logs/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_BUILD)/logs/synth.log

# Cell counts per unit
units: $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS)
	@mkdir -p $(LOGS) $(BUILD)/units_$(LANES)
	gatesyn tools/synth.tcl $(BUILD)/units_$(LANES) $(LANES) -units $(RTL_FILES) > $(LOGS)/units_$(LANES).log 2>&1 \
	    || { tail -20 $(LOGS)/units_$(LANES).log; exit 1; }
	@cat $(BUILD)/units_$(LANES)/units.tsv

# --------------------------------------------------------------------------
# Layout stages (laypnr)
# --------------------------------------------------------------------------
PNR = FLOW_BLOCK=$(BLOCK) FLOW_CONFIG=$(CONFIG) FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(SYNTH_NETLIST) \
      laypnr -threads $(THREADS) -no_init -exit

ifdef ECO
# --------------------------------------------------------------------------
# Metal-only ECO on the frozen layout
# --------------------------------------------------------------------------
ECO_TIMING = FLOW_FROZEN=$(FROZEN_BUILD) $(PNR)

# Slack of the nets that the change may tap, on the placement estimate
$(ECO_SLACKS): $(BUILD)/slacks.stamp
	@mkdir -p $(LOGS)
	FLOW_CANDIDATES=$(ECO_CANDIDATES) FLOW_SLACKS=$@ $(ECO_TIMING) -log $(LOGS)/eco_slacks.log \
	    flow/$(BLOCK)/eco_timing.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/eco_slacks.log; exit 1; }
	@grep '^eco_timing:' $(LOGS)/eco_slacks.log

# $(call eco_proof,NETLIST,FOLDER,LOG) proves a changed netlist equal to the
# patched RTL; eqcheck needs a real folder with its inputs one level below.
# The patched synthesis guides the search, or the frozen one where a dry run
# patches nothing.
define eco_proof
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL_FILES) > $(3:.log=_ref.log) 2>&1 \
	    || { tail -20 $(3:.log=_ref.log); exit 1; }
	EQ_THREADS=$(THREADS) tclsh tools/eqcheck_job.tcl $(2) $(1) $(SYNTH_BUILD)/synth/stages $(TOP) $(EQ_LIBS) > /dev/null
	cd $(2) && eqcheck --config job.yaml > $(3) 2>&1
endef

# Before any routing, the changed netlist is proved equal to the patched RTL
ECO_PROOF_DIR = $(realpath $(BUILD))/proof
$(ECO_WORK)/proof.txt: $(BUILD)/proof.stamp
	@test -n "$(realpath $(BUILD))" || { echo "no build folder"; exit 1; }
	$(call eco_proof,$(realpath $(ECO_NETLIST)),$(ECO_PROOF_DIR),$(realpath $(LOGS))/proof.log) \
	    || { tail -12 $(LOGS)/proof.log; exit 1; }
	@grep 'Verdict' $(LOGS)/proof.log | sed 's/^\(\[[^]]*\] \)*//' | tee $@

# The change with one term left out must fail the proof
ECO_BAD_WORK = $(realpath $(BUILD))/eco_bad
.PHONY: eco-proof-fault
eco-proof-fault: $(ECO_SLACKS) $(ECO_REACH) $(SYNTH_NETLIST)
	@mkdir -p $(ECO_BAD_WORK)
	python3 scripts/eco_spare.py --change $(ECO_BAD_CHANGE) --netlist $(FROZEN_BUILD)/6_final.v \
	    --def $(FROZEN_BUILD)/6_final.def --lef $(GDS_LEFS) --lib $(firstword $(VIEW_LIBS_slow)) --reach $(ECO_REACH) \
	    --slacks $(ECO_SLACKS) --out-netlist $(ECO_BAD_WORK)/changed.v --out-connections $(ECO_BAD_WORK)/connections.tcl \
	    --out-used $(ECO_BAD_WORK)/used_spares.txt --out-json $(ECO_BAD_WORK)/change.json > $(ECO_BAD_WORK)/map.txt
	-$(call eco_proof,$(ECO_BAD_WORK)/changed.v,$(ECO_BAD_WORK)/proof,$(ECO_BAD_WORK)/proof.log)
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(ECO_BAD_WORK)/proof.log \
	    || { tail -5 $(ECO_BAD_WORK)/proof.log; echo "eco-proof-fault: FAIL: the proof did not find the missing term"; exit 1; }
	@grep -m1 'Found difference' $(ECO_BAD_WORK)/proof.log | sed 's/^\(\[[^]]*\] \)*/eco-proof-fault: /'
	@echo "eco-proof-fault: PASS: the change without its write term is not equal to the patched RTL"

# Changed paths and the tapped nets' paths, with the spares' own delays
$(ECO_WORK)/timing.txt: $(BUILD)/timing.stamp
	@mkdir -p $(LOGS)
	FLOW_CONNECTIONS=$(ECO_CONNECTIONS) $(ECO_TIMING) -log $(LOGS)/eco_timing.log flow/$(BLOCK)/eco_timing.tcl \
	    > /dev/null 2>&1 || { sed -n '/^Paths through/,$$p' $(LOGS)/eco_timing.log | tail -60; exit 1; }
	cp $(BUILD)/reports/eco_timing.rpt $@
	@grep '^eco_timing:' $(LOGS)/eco_timing.log

# The same paths on the routed and extracted ECO layout
$(ECO_WORK)/timing_routed.txt: $(FINAL_DB) $(ECO_CONNECTIONS) flow/$(BLOCK)/eco_timing.tcl
	FLOW_ROUTED=$(FINAL_DB) FLOW_CONNECTIONS=$(ECO_CONNECTIONS) $(ECO_TIMING) -log $(LOGS)/eco_timing_routed.log \
	    flow/$(BLOCK)/eco_timing.tcl > /dev/null 2>&1 || { sed -n '/^Paths through/,$$p' $(LOGS)/eco_timing_routed.log | tail -60; exit 1; }
	cp $(BUILD)/reports/eco_timing_routed.rpt $@
	@grep '^eco_timing:' $(LOGS)/eco_timing_routed.log

# New branches on Metal1 to Metal3, every other wire held
$(FINAL_DB) $(FINAL_DEF) $(BUILD)/6_final.v &: $(BUILD)/change.stamp
	@mkdir -p $(LOGS)
	FLOW_FROZEN=$(FROZEN_BUILD) FLOW_CONNECTIONS=$(ECO_CONNECTIONS) $(PNR) -log $(LOGS)/eco_route.log \
	    flow/$(BLOCK)/eco_route.tcl > /dev/null 2>&1 || { grep -E '^eco_route|FAIL' $(LOGS)/eco_route.log | tail -20; exit 1; }
	@grep -E '^eco_route: (PASS|[0-9]+ nets to route)' $(LOGS)/eco_route.log | cut -c 1-120
else

$(FLOORPLAN_DB): $(BUILD)/floorplan.stamp
	@mkdir -p $(LOGS)
	$(PNR) -log $(LOGS)/floorplan.log flow/stages/floorplan.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@grep -E '^(floorplan|grid|grade|scan):' $(LOGS)/floorplan.log

$(PLACED_DB) $(PLACED_DEF) $(BUILD)/2_place.v &: $(BUILD)/place.stamp
	@mkdir -p $(LOGS)
	$(PNR) -log $(LOGS)/place.log flow/stages/place.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/place.log; exit 1; }
	@grep -E '^(timing|scan|grade)[ :]' $(LOGS)/place.log

$(CTS_DB) $(BUILD)/3_cts.def &: $(BUILD)/cts.stamp
	$(PNR) -log $(LOGS)/cts.log flow/stages/cts.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/cts.log; exit 1; }
	@grep -E '^(timing|hold|clock)[ :]' $(LOGS)/cts.log

$(GROUTE_DB) $(BUILD)/4_groute.def &: $(BUILD)/groute.stamp
	$(PNR) -log $(LOGS)/groute.log flow/stages/groute.tcl > /dev/null 2>&1 \
	    || { grep -E 'GRT-(0116|1285|9011)' $(LOGS)/groute.log; tail -20 $(LOGS)/groute.log; exit 1; }
	@grep -E '^(timing|hold|clock|route)[ :]|GRT-(9010|0018)' $(LOGS)/groute.log

$(ROUTED_DB) $(BUILD)/5_route.def &: $(BUILD)/route.stamp
	$(PNR) -log $(LOGS)/route.log flow/stages/route.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/route.log; exit 1; }
	@grep -E '^(timing|hold|clock|route)[ :]' $(LOGS)/route.log

$(ECO_DB) $(BUILD)/5_eco.def &: $(BUILD)/eco.stamp
	$(PNR) -log $(LOGS)/eco.log $(call flow_file,eco.tcl) > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/eco.log; exit 1; }
	@grep -E '^(timing|hold|clock|route|eco)[ :]' $(LOGS)/eco.log

$(TRUNKS_DB) $(BUILD)/5_trunks.def &: $(BUILD)/trunks.stamp
	$(PNR) -log $(LOGS)/trunks_alone.log flow/stages/trunks_alone.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/trunks_alone.log; exit 1; }
	@grep -E '^(trunk_hold|clock|route)[ :]' $(LOGS)/trunks_alone.log
	$(PNR) -log $(LOGS)/trunks_held.log flow/stages/trunks_held.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/trunks_held.log; exit 1; }
	@grep -E '^(trunk_access|trunk_widen|trunk_hold|clock)[ :]|DRT-9910' $(LOGS)/trunks_held.log
	$(PNR) -log $(LOGS)/trunks.log flow/stages/trunks.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/trunks.log; exit 1; }
	@grep -E '^(trunk_hold|timing|clock|route)[ :]' $(LOGS)/trunks.log

$(FINAL_DB) $(FINAL_DEF) $(BUILD)/6_final.v &: $(BUILD)/finish.stamp
	$(PNR) -log $(LOGS)/finish.log flow/stages/finish.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/finish.log; exit 1; }
	@grep -E '^(timing|hold|clock|route)[ :]' $(LOGS)/finish.log

endif

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
$(VIEWS)/$(BLOCK).lef: $(FINAL_DB) flow/stages/abstract.tcl
	@mkdir -p $(@D) $(LOGS)
	FLOW_VIEWS=$(VIEWS) $(PNR) -log $(LOGS)/abstract.log flow/stages/abstract.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/abstract.log; exit 1; }
	@grep '^abstract:' $(LOGS)/abstract.log

$(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK)_pg.v &: $(FINAL_DB) flow/stages/netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	FLOW_VIEWS=$(VIEWS) $(PNR) -log $(LOGS)/netlist.log flow/stages/netlist.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/netlist.log; exit 1; }

$(VIEWS)/$(BLOCK)_func.sdc $(VIEWS)/$(BLOCK)_shift.sdc: $(VIEWS)/$(BLOCK)_%.sdc: $(FINAL_DB) flow/stages/sdc.tcl $(CONSTRAINTS)
	@mkdir -p $(@D) $(LOGS)
	FLOW_VIEWS=$(VIEWS) FLOW_MODE=$* $(PNR) -log $(LOGS)/sdc_$*.log flow/stages/sdc.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/sdc_$*.log; exit 1; }

$(VIEWS)/$(BLOCK)_%.lib: $(FINAL_DB) $(VIEWS)/$(BLOCK)_%.spef $(VIEWS)/$(BLOCK)_func_model.sdc flow/stages/model.tcl
	FLOW_VIEWS=$(VIEWS) FLOW_CORNER=$* $(PNR) -log $(LOGS)/model_$*.log flow/stages/model.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/model_$*.log; exit 1; }

# Stem MODE_CORNER; the Makefile adds the SDC and SPEF views
$(VIEWS)/timing/%.txt: $(FINAL_DB) flow/stages/summary.tcl
	@mkdir -p $(@D)
	FLOW_VIEWS=$(VIEWS) FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) \
	FLOW_RC_FACTORS="$(VIEW_RC_$(word 2,$(subst _, ,$*)))" \
	    $(PNR) -log $(LOGS)/summary_$*.log flow/stages/summary.tcl > /dev/null 2>&1 \
	    || { tail -20 $(LOGS)/summary_$*.log; exit 1; }

# --------------------------------------------------------------------------
# Placed netlist equivalence
# --------------------------------------------------------------------------
# eqcheck refuses linked paths and inputs in its own folder, so the job runs
# in the real build folder with its inputs one level below.
EQ_DIR = $(realpath $(BUILD))/eqcheck
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBS := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
           $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

equivalence: $(BUILD)/2_place.v $(SYNTH_NETLIST)
	@test -n "$(realpath $(BUILD))" || { echo "no build folder"; exit 1; }
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(LOGS)/eqcheck_ref.log 2>&1 \
	    || { tail -20 $(LOGS)/eqcheck_ref.log; exit 1; }
	EQ_THREADS=$(THREADS) tclsh tools/eqcheck_job.tcl $(EQ_DIR) $(BUILD)/2_place.v $(SYNTH_BUILD)/synth/stages $(TOP) $(EQ_LIBS)
	cd $(EQ_DIR) && eqcheck --config job.yaml > $(realpath $(LOGS))/eqcheck.log 2>&1 \
	    || { tail -30 $(realpath $(LOGS))/eqcheck.log; exit 1; }
	@tail -5 $(LOGS)/eqcheck.log
