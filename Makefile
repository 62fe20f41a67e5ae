# ==========================================================================
# Makefile: evp synthesis, layout flow and checks
# ==========================================================================
# The command lines of the synthesis, layout and equivalence tools are in
# tools/flow.mk.

BLOCK   := evp
TOP     := evp_top
LANES   ?= 8
BUILD   := build/$(BLOCK)
THREADS := 8

RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_LIB    := flow/lib.tcl flow/scan.tcl flow/$(BLOCK)/config.tcl flow/$(BLOCK)/setup.tcl

SYNTH_NETLIST := $(BUILD)/synth/evp.v
FLOORPLAN_DB  := $(BUILD)/1_floorplan.odb
PLACED_DB     := $(BUILD)/2_place.odb
PLACED_DEF    := $(BUILD)/2_place.def
CTS_DB        := $(BUILD)/3_cts.odb
GROUTE_DB     := $(BUILD)/4_groute.odb
ROUTED_DB     := $(BUILD)/5_route.odb
ECO_DB        := $(BUILD)/5_eco.odb
TRUNKS_DB     := $(BUILD)/5_trunks.odb
FINAL_DB      := $(BUILD)/6_final.odb
FINAL_DEF     := $(BUILD)/6_final.def
FINAL_GDS     := $(BUILD)/6_final.gds
VIEWS         := $(BUILD)/views
SIGNOFF_EARLY := build/signoff/$(BLOCK).early
SIGNOFF_CONFIG ?= signoff/$(BLOCK).toml

.PHONY: all synth units floorplan place cts groute route eco trunks finish gds views ci-flow check-floorplan \
        check-floorplan-fault equivalence early picture final-picture clean FORCE
all: gds

# --------------------------------------------------------------------------
# Stage stamps
# --------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

$(BUILD)/synth.stamp: $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl FORCE
	$(call stamp,top=$(TOP) lanes=$(LANES) files=$(RTL_FILES))

$(BUILD)/floorplan.stamp: $(SYNTH_NETLIST) $(CONSTRAINTS) $(FLOW_LIB) flow/stages/floorplan.tcl \
                          flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl FORCE
	$(call stamp,floorplan)

$(BUILD)/place.stamp: $(FLOORPLAN_DB) $(CONSTRAINTS) $(FLOW_LIB) flow/stages/place.tcl FORCE
	$(call stamp,place)

$(BUILD)/cts.stamp: $(PLACED_DB) $(CONSTRAINTS) $(FLOW_LIB) flow/stages/cts.tcl flow/$(BLOCK)/clock.tcl FORCE
	$(call stamp,cts)

$(BUILD)/groute.stamp: $(CTS_DB) $(CONSTRAINTS) $(FLOW_LIB) flow/stages/groute.tcl FORCE
	$(call stamp,groute)

$(BUILD)/route.stamp: $(GROUTE_DB) $(CONSTRAINTS) $(FLOW_LIB) flow/stages/route.tcl FORCE
	$(call stamp,route)

$(BUILD)/eco.stamp: $(ROUTED_DB) $(CONSTRAINTS) $(FLOW_LIB) flow/$(BLOCK)/eco.tcl FORCE
	$(call stamp,eco)

$(BUILD)/trunks.stamp: $(ECO_DB) $(CONSTRAINTS) $(FLOW_LIB) flow/stages/trunks.tcl scripts/trunk_widen.py \
                       scripts/layout.py FORCE
	$(call stamp,trunks)

$(BUILD)/finish.stamp: $(TRUNKS_DB) $(CONSTRAINTS) $(FLOW_LIB) flow/stages/finish.tcl FORCE
	$(call stamp,finish)

$(BUILD)/gds.stamp: $(FINAL_DEF) flow/merge_gds.py FORCE
	$(call stamp,gds)

FORCE:

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
include tools/flow.mk

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DB)
cts: $(CTS_DB)
groute: $(GROUTE_DB)
route: $(ROUTED_DB)
eco: $(ECO_DB)
trunks: $(TRUNKS_DB)
finish: $(FINAL_DB)
gds: $(FINAL_GDS)

# --------------------------------------------------------------------------
# CI: the flow through global placement and its checks
# --------------------------------------------------------------------------
# The placement stage itself stops on an unconstrained endpoint, a name in
# the constraints that matches nothing, an illegal macro or an open supply.
ci-flow: place equivalence early check-floorplan check-floorplan-fault

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --flow flow/$(BLOCK) \
	    --report $(BUILD)/reports/floorplan_check.rpt

# The same check on the placed design damaged as the case file says: it
# passes only if every check named there fails.
check-floorplan-fault: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --flow flow/$(BLOCK) --edits tests/cases/floorplan_bad.txt \
	    --report $(BUILD)/reports/floorplan_check_bad.rpt

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------
# The final DEF is streamed with the kit's own cell and SRAM layouts, which
# are read where they lie.
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS        := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)
GDS_CELLS    := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)

$(FINAL_GDS): $(BUILD)/gds.stamp
	klayout -zz -rd design=$(FINAL_DEF) -rd out=$@ -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    -rd map=$(PLATFORM_DIR)/sg13g2.map -r flow/merge_gds.py > $(BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@grep '^merge_gds:' $(BUILD)/logs/gds.log

# --------------------------------------------------------------------------
# Layout pictures
# --------------------------------------------------------------------------
picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(BUILD) FLOW_STAGE=2_place \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/picture.log; exit 1; }
	@echo "picture in $(BUILD)/reports/2_place.png"

final-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(BUILD) FLOW_STAGE=6_final \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/logs/final_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/final_picture.log; exit 1; }
	@echo "picture in $(BUILD)/reports/6_final.png"

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# LEF abstract, the SDC of each mode, and per corner the parasitics and a
# Liberty model. Each corner's model is written in a session of its own
# and from an SDC without the driving cells, which name the slow library.
# The parasitics scale the kit's nominal extraction by the factors of the
# project's own timing checks (resistance, coupling, ground).
VIEW_CORNERS := slow fast typ
VIEW_RC_slow := 1.17 1.10 1.15
VIEW_RC_fast := 0.83 0.90 0.85
VIEW_RC_typ  := 1.00 1.00 1.00

views: $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK)_func.sdc $(VIEWS)/$(BLOCK)_shift.sdc \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).spef $(VIEWS)/$(BLOCK)_$(corner).lib)
	@ls -l $^

$(VIEWS)/$(BLOCK).v: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.v $@

$(VIEWS)/$(BLOCK)_%.spef: $(FINAL_DEF) scripts/extract_spef.tcl
	@mkdir -p $(@D)
	CHECK_LAYOUT=$(FINAL_DEF) CHECK_LEFS="$(GDS_LEFS)" CHECK_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	CHECK_RC_FACTORS="$(VIEW_RC_$*)" CHECK_SPEF=$@ openroad -no_init -no_splash -threads $(THREADS) -exit \
	    scripts/extract_spef.tcl > $(BUILD)/logs/spef_$*.log 2>&1 || { tail -10 $(BUILD)/logs/spef_$*.log; exit 1; }

# The driving cells name the slow library, which the other corners lack.
$(VIEWS)/$(BLOCK)_func_model.sdc: $(VIEWS)/$(BLOCK)_func.sdc
	grep -v '^set_driving_cell' $< > $@

# --------------------------------------------------------------------------
# Bench
# --------------------------------------------------------------------------
# Simulation targets come from their own include.
-include tools/sim.mk

# --------------------------------------------------------------------------
# Own checks of the final layout
# --------------------------------------------------------------------------
CHECK_STAGE := 6_final
include scripts/checks.mk

# --------------------------------------------------------------------------
# CI and sign-off
# --------------------------------------------------------------------------
# CI holds the RTL to its bench, coverage and mutants, then runs the flow
# through placement with its checks. Sign-off rebuilds the layout to GDS,
# runs every check of the sign-off command and then the project's own.
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function signoff signoff-run
ci: ci-function ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

signoff: signoff-run own-checks-selftest own-checks

signoff-run: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

# --------------------------------------------------------------------------
# Cleaning
# --------------------------------------------------------------------------
clean:
	rm -rf $(BUILD) $(SIGNOFF_EARLY)
