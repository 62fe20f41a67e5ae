# ==========================================================================
# Makefile: evp synthesis, layout flow and checks
# ==========================================================================

BLOCK   := evp
TOP     := evp_top
LANES   ?= 8
THREADS := 8

# Configurations of the block: the release layout (evp) and the compact
# derivative (evp_compact), which takes evp's netlist
CONFIG  ?= evp
CONFIGS := evp evp_compact
BUILD   := build/$(CONFIG)
SYNTH_BUILD := $(if $(filter $(BLOCK),$(CONFIG)),$(BUILD),build/$(BLOCK))
ifeq ($(filter $(CONFIG),$(CONFIGS)),)
$(error CONFIG=$(CONFIG) is none of $(CONFIGS))
endif

# A configuration's own flow file, else the block's
flow_file = $(firstword $(wildcard flow/$(CONFIG)/$(1)) flow/$(BLOCK)/$(1))

RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_LIB    := flow/lib.tcl flow/scan.tcl $(sort flow/$(BLOCK)/config.tcl $(call flow_file,config.tcl)) \
               $(call flow_file,setup.tcl)

SYNTH_NETLIST := $(SYNTH_BUILD)/synth/evp.v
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
SIGNOFF_EARLY := build/signoff/$(CONFIG).early
SIGNOFF_CONFIG ?= signoff/$(CONFIG).toml

# Released layout of each configuration, held as digests
RELEASE_evp         := 1.7
RELEASE_evp_compact := 1.7
RELEASE        := $(RELEASE_$(CONFIG))
RELEASE_BUILD  ?= $(BUILD)
RELEASE_SOURCE := the release $(RELEASE) layout of $(CONFIG)
BASE_DIGEST    := signoff/$(CONFIG)_release_$(RELEASE).digest
PLACE_DIGEST   := signoff/$(CONFIG)_release_$(RELEASE)_place.digest
GDS_DIGEST     := signoff/$(CONFIG)_release_$(RELEASE)_gds.digest

.PHONY: all synth units floorplan place cts groute route eco trunks finish gds views ci-flow check-floorplan congestion-picture \
        check-floorplan-fault check-floorplan-bands-fault spares-placed equivalence early picture final-picture \
        spare-picture closeup frozen-extract frozen-extract-1.5 clean FORCE
all: gds

# --------------------------------------------------------------------------
# Stage stamps
# --------------------------------------------------------------------------
# Stamps hash a stage's inputs, so a new date alone reruns nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

$(SYNTH_BUILD)/synth.stamp: $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl FORCE
	$(call stamp,top=$(TOP) lanes=$(LANES) files=$(RTL_FILES))

$(BUILD)/floorplan.stamp: $(SYNTH_NETLIST) $(CONSTRAINTS) $(FLOW_LIB) flow/stages/floorplan.tcl \
                          $(call flow_file,floorplan.tcl) $(call flow_file,pdn.tcl) $(wildcard flow/$(CONFIG)/outline.tcl) FORCE
	$(call stamp,floorplan)

$(BUILD)/place.stamp: $(FLOORPLAN_DB) $(CONSTRAINTS) $(FLOW_LIB) flow/stages/place.tcl $(call flow_file,spares.tcl) \
                      $(call flow_file,region.tcl) scripts/spare_reach.py FORCE
	$(call stamp,place)

# evp stops before its clock tree where its placement is not its release's.
# A build that is meant to differ passes PLACE_COMPARE= to make.
PLACE_COMPARE := $(if $(filter evp,$(CONFIG)),$(BUILD)/reports/place_digest.txt)

$(BUILD)/cts.stamp: $(PLACED_DB) $(PLACE_COMPARE) $(CONSTRAINTS) $(FLOW_LIB) flow/stages/cts.tcl $(call flow_file,clock.tcl) FORCE
	$(call stamp,cts)

$(BUILD)/groute.stamp: $(CTS_DB) $(CONSTRAINTS) $(FLOW_LIB) flow/stages/groute.tcl FORCE
	$(call stamp,groute)

$(BUILD)/route.stamp: $(GROUTE_DB) $(CONSTRAINTS) $(FLOW_LIB) flow/stages/route.tcl FORCE
	$(call stamp,route)

$(BUILD)/eco.stamp: $(ROUTED_DB) $(CONSTRAINTS) $(FLOW_LIB) $(call flow_file,eco.tcl) FORCE
	$(call stamp,eco)

$(BUILD)/trunks.stamp: $(ECO_DB) $(CONSTRAINTS) $(FLOW_LIB) flow/stages/trunks_alone.tcl flow/stages/trunks_held.tcl \
                       flow/stages/trunks.tcl flow/stages/trunks_repair.tcl scripts/wire_lengths.py scripts/trunk_hold.py scripts/trunk_access.py scripts/trunk_widen.py \
                       scripts/layout.py FORCE
	$(call stamp,trunks)

$(BUILD)/finish.stamp: $(TRUNKS_DB) $(CONSTRAINTS) $(FLOW_LIB) flow/stages/finish.tcl FORCE
	$(call stamp,finish)

$(BUILD)/gds.stamp: $(FINAL_DEF) flow/merge_gds.py FORCE
	$(call stamp,gds)

# Metal-only ECO on the spare cells of a configuration's released layout
FROZEN_BUILD    := build/$(CONFIG)
ECO_CHANGE      := $(firstword $(wildcard eco/*.change))
ECO_WORK        := $(BUILD)/eco
ECO_DIGEST      := $(BASE_DIGEST)
ECO_REACH       := $(ECO_WORK)/spare_reach.json
ECO_CANDIDATES  := $(ECO_WORK)/candidates.txt
ECO_SLACKS      := $(ECO_WORK)/slacks.txt
ECO_CONNECTIONS := $(ECO_WORK)/connections.tcl
ECO_USED        := $(ECO_WORK)/used_spares.txt
ECO_NETLIST     := $(ECO_WORK)/changed.v
ECO_PLAN        := $(ECO_WORK)/change.json

$(BUILD)/base.stamp: $(FROZEN_BUILD)/6_final.def $(ECO_DIGEST) scripts/base_digest.py FORCE
	$(call stamp,base)

$(BUILD)/candidates.stamp: $(BUILD)/base.stamp $(ECO_CHANGE) $(FROZEN_BUILD)/6_final.v scripts/eco_spare.py FORCE
	$(call stamp,candidates)

$(BUILD)/slacks.stamp: $(ECO_CANDIDATES) $(FROZEN_BUILD)/6_final.odb $(CONSTRAINTS) $(FLOW_LIB) flow/$(BLOCK)/eco_timing.tcl FORCE
	$(call stamp,slacks)

$(BUILD)/map.stamp: $(ECO_SLACKS) $(ECO_REACH) $(ECO_CHANGE) $(FROZEN_BUILD)/6_final.def scripts/eco_spare.py \
                    scripts/layout.py FORCE
	$(call stamp,map)

$(BUILD)/proof.stamp: $(ECO_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) tools/eqcheck_job.tcl FORCE
	$(call stamp,proof)

$(BUILD)/timing.stamp: $(ECO_CONNECTIONS) $(FROZEN_BUILD)/6_final.odb $(CONSTRAINTS) $(FLOW_LIB) \
                       flow/$(BLOCK)/eco_timing.tcl FORCE
	$(call stamp,timing)

$(BUILD)/change.stamp: $(ECO_CONNECTIONS) $(ECO_WORK)/proof.txt $(ECO_WORK)/timing.txt $(FROZEN_BUILD)/6_final.def \
                       $(FLOW_LIB) flow/$(BLOCK)/eco_route.tcl scripts/eco_route.py FORCE
	$(call stamp,change)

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
# Placement with its checks, and evp's against its release
ci-flow: place equivalence early check-floorplan check-floorplan-fault spares-placed \
         $(if $(filter evp,$(CONFIG)),check-place-digest check-place-digest-fault)

# Spare check on the placed design, and on its bad input
spares-placed: $(PLACED_DEF)
	$(MAKE) --no-print-directory own-spares own-spares-selftest CHECK_DIR=$(BUILD) CHECK_STAGE=2_place \
	    CHECK_OUT=$(BUILD)/checks_placed SELFTEST_OUT=$(BUILD)/checks_placed/selftest

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --flow flow/$(CONFIG) \
	    --report $(BUILD)/reports/floorplan_check.rpt

# Floorplan check on a damaged layout, and on one with an overfilled band
check-floorplan-fault: $(PLACED_DEF) check-floorplan-bands-fault
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --flow flow/$(CONFIG) --edits tests/cases/floorplan_bad.txt \
	    --report $(BUILD)/reports/floorplan_check_bad.rpt

check-floorplan-bands-fault: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --flow flow/$(CONFIG) --edits tests/cases/floorplan_bad_bands.txt \
	    --report $(BUILD)/reports/floorplan_check_bad_bands.rpt

# Placement against the release's digest, with the released placement, where
# it lies apart, naming the instances that differ
PLACE_REFERENCE = $(if $(filter-out $(PLACED_DEF),$(wildcard $(RELEASE_BUILD)/2_place.def)),--reference $(RELEASE_BUILD)/2_place.def)

.PHONY: check-place-digest
check-place-digest: $(BUILD)/reports/place_digest.txt

$(BUILD)/reports/place_digest.txt: $(PLACED_DEF) $(PLACE_DIGEST) scripts/base_digest.py
	@mkdir -p $(@D)
	python3 scripts/base_digest.py compare $(PLACED_DEF) $(PLACE_DIGEST) $(PLACE_REFERENCE) > $@.new \
	    || { cat $@.new; rm -f $@.new $@; exit 1; }
	@mv $@.new $@ && tail -1 $@

# Outline of the compact derivative at 60%, from evp's scan-swapped netlist
# and the cells that each band of evp's placement holds, and the same
# derivation at 52% on evp as a report against its fixed values
OUTLINE_ARGS = --floorplan build/evp/1_floorplan.def --placed build/evp/2_place.def --reference flow/evp/floorplan.tcl \
               --lef $(GDS_LEFS) --lanes-band 299.26
.PHONY: outline outline-report
outline:
	python3 scripts/outline.py $(OUTLINE_ARGS) --utilization 0.60 --write flow/evp_compact/outline.tcl \
	    --command "make outline"

outline-report:
	@mkdir -p build/evp/reports
	python3 scripts/outline.py $(OUTLINE_ARGS) --utilization 0.52 --compare | tee build/evp/reports/outline.rpt

# Outline, macros and pins of release 1.4 for the sign-off's frozen table,
# from its final DEF (make eco-gds at commit a4afa9c builds it)
RELEASE_1_4_DEF ?= build/evp_eco/6_final.def
frozen-extract:
	python3 scripts/frozen_extract.py $(RELEASE_1_4_DEF) signoff/evp_release_1.4.def \
	    --source "the release 1.4 layout (run r23)" --macro 'RM_IHPSG13_*'

# Ports and pin order of release 1.5 for the compact's frozen table, from
# its final DEF (make gds at commit 4b48cba builds it)
frozen-extract-1.5:
	@test -n "$(RELEASE_1_5_DEF)" || { echo "frozen-extract-1.5: give RELEASE_1_5_DEF, the release 1.5 final DEF"; exit 1; }
	python3 scripts/frozen_extract.py $(RELEASE_1_5_DEF) signoff/evp_release_1.5.def \
	    --source "the release 1.5 layout (run r26)" --macro 'RM_IHPSG13_*'

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------
# GDS merge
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
	QT_QPA_PLATFORM=offscreen FLOW_CONFIG=$(CONFIG) FLOW_BUILD=$(BUILD) FLOW_STAGE=2_place FLOW_PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/picture.log; exit 1; }
	@echo "picture in $(BUILD)/reports/2_place.png"

PICTURE_WIDTH ?= 1600

# Close-up of the final layout's trunks (CLOSEUP_AREA in um: x1 y1 x2 y2)
CLOSEUP_AREA ?= 448.6 595.5 468.6 607.5
closeup: $(FINAL_DEF)
	python3 scripts/trunk_hold.py pictured $(FINAL_DEF) $(BUILD)/6_final_trunks.def --rule evp_clock_trunk
	QT_QPA_PLATFORM=offscreen FLOW_CONFIG=$(CONFIG) FLOW_BUILD=$(BUILD) FLOW_STAGE=6_final_trunks FLOW_PICTURE_WIDTH=800 \
	    FLOW_PICTURE_AREA="$(CLOSEUP_AREA)" openroad -no_init -exit flow/picture.tcl > $(BUILD)/logs/closeup.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/closeup.log; exit 1; }
	@echo "picture in $(BUILD)/reports/6_final_trunks_closeup.png"

# Spare cells over the final layout, and a close-up of one group
# (SPARE_CELLS: a pattern of their names)
SPARE_CELLS  ?= spare_g000_
SPARE_MARGIN ?= 15
spare-picture: $(FINAL_GDS)
	klayout -zz -rd design=$(FINAL_DEF) -rd gds=$(FINAL_GDS) -rd lefs="$(GDS_LEFS)" -rd cells=spare_ -rd margin=30 \
	    -rd width=1200 -rd props=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	    -rd out=$(BUILD)/reports/spares.png -r flow/eco_closeup.py
	klayout -zz -rd design=$(FINAL_DEF) -rd gds=$(FINAL_GDS) -rd lefs="$(GDS_LEFS)" -rd cells="$(SPARE_CELLS)" \
	    -rd margin=$(SPARE_MARGIN) -rd width=800 -rd props=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	    -rd out=$(BUILD)/reports/spare_closeup.png -r flow/eco_closeup.py

# Gcells over the adjusted capacity after global routing
congestion-picture: $(GROUTE_DB)
	klayout -zz -rd design=$(BUILD)/4_groute.def -rd lefs="$(GDS_LEFS)" -rd congestion=$(BUILD)/reports/4_groute_congestion.rpt \
	    -rd width=1200 -rd out=$(BUILD)/reports/4_groute_congestion.png -r flow/congestion_picture.py 2>&1 \
	    | grep '^congestion_picture:'

final-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_CONFIG=$(CONFIG) FLOW_BUILD=$(BUILD) FLOW_STAGE=6_final FLOW_PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/logs/final_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/final_picture.log; exit 1; }
	@echo "picture in $(BUILD)/reports/6_final.png"

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# The parasitics scale the nominal extraction by the sign-off's factors
# (resistance, coupling, ground), not by the kit's corner rules.
VIEW_CORNERS := slow fast typ
VIEW_RC_slow := 1.00 1.12 1.12
VIEW_RC_fast := 1.00 0.88 0.88
VIEW_RC_typ  := 1.00 1.00 1.00

VIEW_MODES   := func shift
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(BLOCK)_$(mode).sdc)
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).spef)
VIEW_MODELS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).lib)
VIEW_TIMING  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/timing/$(mode)_$(corner).txt))

views: $(VIEWS)/$(BLOCK).gds $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK)_pg.v \
       $(VIEW_SDCS) $(VIEW_SPEFS) $(VIEW_MODELS) $(VIEWS)/$(BLOCK)_timing.txt
	@ls -l $(filter-out eco-views,$^)

# GDS moved to the die origin
$(VIEWS)/$(BLOCK).gds: $(FINAL_GDS) $(FINAL_DEF) flow/stages/gds_view.py
	@mkdir -p $(@D) $(BUILD)/logs
	klayout -zz -rd gds=$(FINAL_GDS) -rd design=$(FINAL_DEF) -rd top=$(TOP) -rd out=$@ -r flow/stages/gds_view.py \
	    > $(BUILD)/logs/gds_view.log 2>&1 || { tail -10 $(BUILD)/logs/gds_view.log; exit 1; }
	@grep '^gds_view:' $(BUILD)/logs/gds_view.log

$(VIEWS)/$(BLOCK)_%.spef: $(FINAL_DEF) scripts/extract_spef.tcl
	@mkdir -p $(@D)
	CHECK_LAYOUT=$(FINAL_DEF) CHECK_LEFS="$(GDS_LEFS)" CHECK_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	CHECK_RC_FACTORS="$(VIEW_RC_$*)" CHECK_SPEF=$@ openroad -no_init -no_splash -threads $(THREADS) -exit \
	    scripts/extract_spef.tcl > $(BUILD)/logs/spef_$*.log 2>&1 || { tail -10 $(BUILD)/logs/spef_$*.log; exit 1; }

# The model is written without input driving cells, because the chip adds
# its own driver and the arcs would count it twice.
$(VIEWS)/$(BLOCK)_func_model.sdc: $(VIEWS)/$(BLOCK)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEW_TIMING): $(VIEW_SDCS) $(VIEW_SPEFS)

$(VIEWS)/$(BLOCK)_timing.txt: $(VIEW_TIMING)
	cat $^ > $@
	@grep -h '^setup' $^ | sort -k4 -g | head -1

# --------------------------------------------------------------------------
# Read-back of the views
# --------------------------------------------------------------------------
VIEW_CHECKS       := $(BUILD)/reports/views
VIEW_TOLERANCE_NS := 0.020
VIEW_MACROS       := RM_IHPSG13_1P_256x32_c2_bm_bist=8 RM_IHPSG13_2P_256x32_c2_bm_bist=2
VIEW_CELL_LEFS    := $(filter-out %_tech.lef,$(GDS_LEFS))
VIEW_LIBS_slow    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
VIEW_LIBS_fast    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
VIEW_LIBS_typ     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                     $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

# $(call check_model,CORNER,MODEL,OUT) times the ports with MODEL against the
# flat netlist at CORNER.
check_model = python3 scripts/check_model.py --corner $(1) --model $(2) --libs $(VIEW_LIBS_$(1)) \
              --spef $(VIEWS)/$(BLOCK)_$(1).spef --netlist $(VIEWS)/$(BLOCK).v --top $(TOP) \
              --sdc $(VIEWS)/$(BLOCK)_func.sdc --out $(3) --tolerance-ns $(VIEW_TOLERANCE_NS)

.PHONY: check-views check-views-abstract check-views-gds check-views-read check-views-models check-views-fault

check-views:
	@failed=""; \
	for check in abstract gds read models; do \
	  $(MAKE) --no-print-directory check-views-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views: FAIL:$$failed"; exit 1; fi; \
	echo "check-views: PASS: abstract, GDS, netlists, SDC and models"

check-views-abstract: $(VIEWS)/$(BLOCK).lef $(FINAL_DEF)
	@mkdir -p $(VIEW_CHECKS)
	python3 scripts/check_floorplan.py --lef $(VIEWS)/$(BLOCK).lef --def $(FINAL_DEF) --flow flow/$(CONFIG) \
	    --ports doc/interface.rst --top $(TOP) --report $(VIEW_CHECKS)/abstract.rpt

check-views-gds: $(VIEWS)/$(BLOCK).gds $(VIEWS)/$(BLOCK).lef $(FINAL_DEF)
	@mkdir -p $(VIEW_CHECKS)
	@$(call keep,$(VIEW_CHECKS)/gds.rpt,$(CHECK_KLAYOUT_PYTHON) scripts/check_gds.py $(VIEWS)/$(BLOCK).gds --top $(TOP) \
	  --def $(FINAL_DEF) --lef $(VIEWS)/$(BLOCK).lef --map $(PLATFORM_DIR)/sg13g2.map --macros $(VIEW_MACROS))

# Kit Liberty, slow and fast
check-views-read: $(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK)_pg.v $(VIEW_SDCS)
	@$(call keep,$(VIEW_CHECKS)/read_slow.rpt,python3 scripts/check_views.py --netlist $(VIEWS)/$(BLOCK).v \
	  --pg-netlist $(VIEWS)/$(BLOCK)_pg.v --top $(TOP) --libs $(LIBS_slow) --lefs $(VIEW_CELL_LEFS) \
	  --sdc $(VIEW_SDCS) --out $(VIEW_CHECKS)/read_slow)
	@$(call keep,$(VIEW_CHECKS)/read_fast.rpt,python3 scripts/check_views.py --netlist $(VIEWS)/$(BLOCK).v \
	  --top $(TOP) --libs $(LIBS_fast) --sdc $(VIEW_SDCS) --out $(VIEW_CHECKS)/read_fast)

check-views-models: $(VIEW_MODELS) $(VIEW_SPEFS) $(VIEWS)/$(BLOCK).v $(VIEWS)/$(BLOCK)_func.sdc
	@mkdir -p $(VIEW_CHECKS)
	@failed=""; for corner in $(VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory check-views-model-$$corner || failed="$$failed $$corner"; \
	done; \
	cat $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/model_$(corner).rpt) > $(VIEW_CHECKS)/models.rpt; \
	if [ -n "$$failed" ]; then echo "check-views-models: FAIL:$$failed"; exit 1; fi

check-views-model-%:
	@$(call keep,$(VIEW_CHECKS)/model_$*.rpt,$(call check_model,$*,$(VIEWS)/$(BLOCK)_$*.lib,$(VIEW_CHECKS)/model_$*))

# Each read-back on its bad input
check-views-fault: $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).gds $(VIEWS)/$(BLOCK).v $(VIEW_MODELS) $(VIEW_SPEFS)
	@mkdir -p $(VIEW_CHECKS)/bad
	python3 scripts/check_floorplan.py --lef $(VIEWS)/$(BLOCK).lef --def $(FINAL_DEF) --flow flow/$(CONFIG) \
	    --ports doc/interface.rst --top $(TOP) --edits tests/cases/abstract_bad.txt --report $(VIEW_CHECKS)/bad/abstract.rpt
	$(CHECK_KLAYOUT_PYTHON) scripts/check_gds.py $(VIEWS)/$(BLOCK).gds --top $(TOP) --def $(FINAL_DEF) \
	    --lef $(VIEWS)/$(BLOCK).lef --map $(PLATFORM_DIR)/sg13g2.map --macros $(VIEW_MACROS) --edits tests/cases/gds_bad.txt
	@$(call expect_miss,$(VIEW_CHECKS)/bad/sdc.rpt,uses a helper or file: source,\
	  python3 scripts/check_views.py --netlist $(VIEWS)/$(BLOCK).v --top $(TOP) --libs $(LIBS_slow) \
	  --sdc tests/cases/views_bad.sdc --out $(VIEW_CHECKS)/bad/sdc)
	@$(call expect_miss,$(VIEW_CHECKS)/bad/netlist_pg.rpt,supply pins not on their rail,\
	  python3 scripts/check_views.py --netlist $(VIEWS)/$(BLOCK).v --pg-netlist $(VIEWS)/$(BLOCK).v --top $(TOP) \
	  --libs $(LIBS_slow) --lefs $(VIEW_CELL_LEFS) --out $(VIEW_CHECKS)/bad/netlist_pg)
	@$(call expect_miss,$(VIEW_CHECKS)/bad/model.rpt,clock-to-output late .* over,\
	  $(call check_model,fast,$(VIEWS)/$(BLOCK)_slow.lib,$(VIEW_CHECKS)/bad/model))

# --------------------------------------------------------------------------
# Bench
# --------------------------------------------------------------------------
# Simulation targets
-include tools/sim.mk

# --------------------------------------------------------------------------
# Own checks of the final layout
# --------------------------------------------------------------------------
CHECK_STAGE  := 6_final
CHECK_DIR    := $(BUILD)
CHECK_FLOW   := flow/$(CONFIG)
SELFTEST_OUT ?= build/checks_selftest/$(CONFIG)
ifeq ($(CONFIG),evp_compact)
UTILIZATION_PCT := 60
endif
include scripts/checks.mk
include formal/formal.mk
include scripts/power.mk

# --------------------------------------------------------------------------
# Functional ECO on the final layout
# --------------------------------------------------------------------------
# A change after the base layers are frozen is a patch in eco/, applied to a
# copy of the sources, which the ECO's own make runs synthesize, simulate and
# sign off with signoff/$(BLOCK)_eco.toml. The layout above stays as built.
ECO_BUILD   := build/$(CONFIG)_eco
ECO_SOURCE  := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG  := signoff/$(BLOCK)_eco.toml
ECO_MAKE     = $(MAKE) --no-print-directory ECO=1 BUILD=$(ECO_BUILD) SIGNOFF_CONFIG=$(ECO_CONFIG) \
               RTL_FILES="$(addprefix $(ECO_SOURCE)/,$(RTL_FILES))" TB_FILES="$(addprefix $(ECO_SOURCE)/,$(TB_FILES))" \
               SIM_BUILD=$(ECO_BUILD)/sim CHECK_FLOORPLAN_DEF=$(BUILD)/1_floorplan.def \
               CHECK_CHAIN_FILE=$(BUILD)/scan_chains.txt CHECK_SPARE_PLACES=$(BUILD)/spare_places.txt \
               CHECK_SPARES_USED=$(ECO_BUILD)/eco/used_spares.txt RESET_X_BENCH=$(ECO_SOURCE)/tb/evp_reset_x_tb.sv

# The ECO's own make runs synthesize the patched copy alone. A dry run
# (ECO_DRY) patches nothing and takes the frozen build's synthesis.
ifdef ECO
ifndef ECO_DRY
ifneq ($(filter-out $(ECO_SOURCE)/%,$(RTL_FILES)),)
$(error ECO=1 needs RTL_FILES from $(ECO_SOURCE); run the eco-* targets)
endif
endif
endif

.PHONY: eco-source eco-gds eco-views eco-check-views eco-check-views-fault eco-signoff eco-bench eco-closeup eco-own-checks eco-picture
.PHONY: ci-eco eco-record eco-dry-run

ifndef ECO
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv) design.json
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: eco/ holds no patch"; exit 1; }
	@test -f $(ECO_CONFIG) || { echo "eco-source: $(ECO_CONFIG) is missing"; exit 1; }
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	tar -cf - rtl tb design.json | tar -xf - -C $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SOURCE) > $@

eco-gds: gds eco-source
	$(ECO_MAKE) gds

eco-views: eco-gds
	$(ECO_MAKE) views

eco-check-views: eco-views
	$(ECO_MAKE) check-views

eco-check-views-fault: eco-views
	$(ECO_MAKE) check-views-fault

# The ECO's bench on the patched sources, and the model's hand-worked cases
eco-bench: eco-source
	$(ECO_MAKE) bench
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f $(CURDIR)/tools/sim.mk SIM_BUILD=$(CURDIR)/$(ECO_BUILD)/sim \
	    model-test

# The ECO's sources, and its lock, design and bench checks
ci-eco: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 4 --out build/signoff/eco_function

# Close-up of the used spares (ECO_CELLS: a pattern of their names) on the
# ECO layout and on the released layout
ECO_CELLS  ?= spare_g000_(buf_0|buf_1|nand2_0)
ECO_MARGIN ?= 8
eco-closeup: eco-gds
	for layout in $(ECO_BUILD) $(BUILD); do \
	  klayout -zz -rd design=$$layout/6_final.def -rd gds=$$layout/6_final.gds -rd lefs="$(GDS_LEFS)" \
	      -rd cells="$(ECO_CELLS)" -rd margin=$(ECO_MARGIN) -rd width=800 \
	      -rd props=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	      -rd out=$(ECO_BUILD)/reports/closeup_$$(basename $$layout).png -r flow/eco_closeup.py || exit 1; \
	done

eco-picture: eco-gds
	$(ECO_MAKE) final-picture PICTURE_WIDTH=800

eco-own-checks: eco-gds
	$(ECO_MAKE) own-checks

# The ECO's sign-off and own checks, its base layers against the release
# (digest of the rebuild, XOR of the GDS below Metal1), and the proof's and
# the checks' bad inputs
eco-signoff: eco-gds
	@failed=""; \
	for target in signoff-run own-checks eco-proof-fault $(ECO_BUILD)/eco/timing_routed.txt; do \
	  $(ECO_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	for target in check-base-digest check-base-xor check-base-digest-fault check-base-xor-fault; do \
	  $(MAKE) --no-print-directory $$target CHECK_OUT=$(ECO_BUILD)/checks BASE_XOR_GDS=$(ECO_BUILD)/6_final.gds \
	      || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-signoff: FAIL:$$failed"; exit 1; fi; \
	echo "eco-signoff: PASS: sign-off run, own checks, base layers, bad inputs and mutants"

# Spares of the change with their distances and slacks, for the run record
eco-record: eco-gds
	$(ECO_MAKE) $(ECO_BUILD)/eco/timing_routed.txt
	python3 scripts/eco_record.py --plan $(ECO_BUILD)/eco/change.json --def $(ECO_BUILD)/6_final.def --lef $(GDS_LEFS) \
	    --before $(ECO_BUILD)/eco/timing.txt --after $(ECO_BUILD)/eco/timing_routed.txt > $(ECO_BUILD)/reports/spares_used.txt
	@cat $(ECO_BUILD)/reports/spares_used.txt

# Dry run: the flow with a change that connects nothing, on the rebuilt
# release, whose result must match the release's base and GDS digests
DRY_BUILD   := build/$(CONFIG)_dry
DRY_CHANGE  := tests/cases/eco_empty.change
DRY_THREADS ?= $(THREADS)
DRY_MAKE     = $(MAKE) --no-print-directory ECO=1 ECO_DRY=1 BUILD=$(DRY_BUILD) SYNTH_BUILD=$(SYNTH_BUILD) \
               ECO_CHANGE=$(DRY_CHANGE) THREADS=$(DRY_THREADS)

eco-dry-run:
	@for digest in $(BASE_DIGEST) $(GDS_DIGEST); do \
	  test -f $$digest || { echo "eco-dry-run: $$digest does not exist yet; once $(FROZEN_BUILD) holds release" \
	    "$(RELEASE) of $(CONFIG), make release-digests CONFIG=$(CONFIG) writes it"; exit 1; }; \
	done
	$(MAKE) --no-print-directory gds
	$(DRY_MAKE) gds
	@failed=""; \
	$(MAKE) --no-print-directory check-base-digest BASE_CHECK_DEF=$(DRY_BUILD)/6_final.def \
	    CHECK_OUT=$(DRY_BUILD)/checks || failed="$$failed base"; \
	$(MAKE) --no-print-directory check-gds-digest CHECK_GDS=$(DRY_BUILD)/6_final.gds \
	    CHECK_OUT=$(DRY_BUILD)/checks || failed="$$failed GDS"; \
	if [ -n "$$failed" ]; then echo "eco-dry-run: FAIL: the layout of the empty change differs from release" \
	    "$(RELEASE) in its digest:$$failed"; exit 1; fi; \
	echo "eco-dry-run: PASS: the empty change keeps release $(RELEASE) of $(CONFIG), base layers and GDS"

endif

ifdef ECO
# The rebuilt release's base layers against their committed digest, first
$(ECO_WORK)/base.txt: $(BUILD)/base.stamp
	@mkdir -p $(@D)
	python3 scripts/base_digest.py compare $(FROZEN_BUILD)/6_final.def $(ECO_DIGEST) > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@ && tail -1 $@

# Reach of each spare type
$(ECO_REACH): scripts/spare_reach.py constraints/$(BLOCK)_grade.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	python3 scripts/spare_reach.py --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --rc $(PLATFORM_DIR)/setRC.tcl --grade constraints/$(BLOCK)_grade.tcl --json $@ > $(ECO_WORK)/spare_reach.txt

# Nets of the frozen netlist that the change may tap
$(ECO_CANDIDATES): $(BUILD)/candidates.stamp $(ECO_WORK)/base.txt
	python3 scripts/eco_spare.py --change $(ECO_CHANGE) --netlist $(FROZEN_BUILD)/6_final.v \
	    --lib $(firstword $(VIEW_LIBS_slow)) --candidates $@

# Spares of the change, its connections and the changed netlist
$(ECO_CONNECTIONS) $(ECO_USED) $(ECO_NETLIST) $(ECO_PLAN) &: $(BUILD)/map.stamp
	python3 scripts/eco_spare.py --change $(ECO_CHANGE) --netlist $(FROZEN_BUILD)/6_final.v \
	    --def $(FROZEN_BUILD)/6_final.def --lef $(GDS_LEFS) --lib $(firstword $(VIEW_LIBS_slow)) --reach $(ECO_REACH) \
	    --slacks $(ECO_SLACKS) --out-netlist $(ECO_NETLIST) --out-connections $(ECO_CONNECTIONS) \
	    --out-used $(ECO_USED) --out-json $(ECO_PLAN) > $(ECO_WORK)/map.txt || { cat $(ECO_WORK)/map.txt; exit 1; }
	@cat $(ECO_WORK)/map.txt

# The change with one term left out must fail the proof
ECO_BAD_CHANGE := $(patsubst eco/%.change,tests/cases/%_bad.change,$(ECO_CHANGE))
endif

# --------------------------------------------------------------------------
# CI and sign-off
# --------------------------------------------------------------------------
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function signoff signoff-run signoff-config $(addprefix signoff-config-,$(CONFIGS))
ci: ci-function bench mutant-tests ci-flow ci-compact

# The compact derivative through placement with the floorplan check
.PHONY: ci-compact
ci-compact:
	$(MAKE) --no-print-directory CONFIG=evp_compact place check-floorplan check-floorplan-fault

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

# Both configurations: the layouts one after the other at the pinned thread
# count, then their sign-offs side by side on half the cores each
SIGNOFF_SIDE_JOBS := 7
signoff:
	@failed=""; \
	for config in $(CONFIGS); do $(MAKE) --no-print-directory CONFIG=$$config gds || failed="$$failed $$config-layout"; done; \
	$(MAKE) --no-print-directory $(WORKLOAD_VCD) || failed="$$failed workload"; \
	$(MAKE) --no-print-directory -k -j 2 $(addprefix signoff-config-,$(CONFIGS)) || failed="$$failed sign-off"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS: $(CONFIGS)"

# A static pattern, since make applies no implicit rule to a phony target
# Each configuration's steps run one after the other (-j 1), the two
# configurations side by side.
$(addprefix signoff-config-,$(CONFIGS)): signoff-config-%:
	$(MAKE) --no-print-directory -k -j 1 CONFIG=$* SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) signoff-config

# One configuration's sign-off run, own checks and power analysis, the
# compare of its GDS with its release's and the metal-only dry run
signoff-config: signoff-run own-checks-selftest own-checks power-analysis power-analysis-fault \
                check-gds-digest check-gds-digest-fault eco-dry-run

# SIGNOFF_FLAGS=--record rewrites runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

signoff-run: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# --------------------------------------------------------------------------
# Cleaning
# --------------------------------------------------------------------------
clean:
	rm -rf $(BUILD) $(SIGNOFF_EARLY)
