# ==========================================================================
# power.mk: workload power by unit, register group and spare
# ==========================================================================

POWER_RUN     ?= build/signoff/$(CONFIG)
POWER_NETLIST ?= $(BUILD)/6_final.v
POWER_DEF     ?= $(POWER_NETLIST:.v=.def)
POWER_GROUPS  := scripts/power_groups.txt
POWER_OUT     ?= build/power/$(notdir $(POWER_RUN))
POWER_FAULTS  := build/power/faults/$(CONFIG)

POWER_UNITS = python3 scripts/power_units.py $(POWER_RUN) --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
              --lef $(CHECK_LEFS) --liberty $(LIBS_typ) --vcd $(WORKLOAD_VCD) --top $(TOP)

SPARE_LIMIT_MW  := 0.6
SPARE_LIMIT_PCT := 3.0

.PHONY: power-analysis power-analysis-fault

# --------------------------------------------------------------------------
# Analysis
# --------------------------------------------------------------------------
power-analysis: $(WORKLOAD_VCD)
	@$(call keep,$(POWER_OUT)/power_units.log,$(POWER_UNITS) --groups $(POWER_GROUPS) --out $(POWER_OUT) \
	  --spare-limits $(SPARE_LIMIT_MW) $(SPARE_LIMIT_PCT))

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# The groups case drops u_regs.answer, so its 35 flops fall in no group.
power-analysis-fault: $(WORKLOAD_VCD)
	@$(call expect_miss,$(POWER_FAULTS)/groups.log,35 flops in no group,\
	  $(POWER_UNITS) --groups tests/cases/power_groups_bad.txt --out $(POWER_FAULTS)/groups)
	@$(call expect_miss,$(POWER_FAULTS)/instances.log,header is not instance cell internal_w,\
	  $(POWER_UNITS) --groups $(POWER_GROUPS) --instances tests/cases/power_instances_bad.tsv \
	  --out $(POWER_FAULTS)/instances)
	@$(call expect_miss,$(POWER_FAULTS)/spares.log,spare power .* over 0.001 mW,\
	  $(POWER_UNITS) --groups $(POWER_GROUPS) --out $(POWER_FAULTS)/spares --spare-limits 0.001 $(SPARE_LIMIT_PCT))
