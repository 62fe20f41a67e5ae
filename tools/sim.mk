# ==========================================================================
# sim.mk: testbench builds and runs in Poppy and Verilator
# ==========================================================================

SIM_BUILD   ?= build/sim
SIM_THREADS := 4
SIM_SEED    ?= 1
CORE_PERIOD := 7.142857

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------
# Kit models
SIM_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

TB_TOP   := evp_tb
TB_FILES := tb/evp_model.sv \
            tb/evp_tb_pkg.sv \
            tb/evp_tb_stimulus_pkg.sv \
            tb/evp_tb_digitizer.sv \
            tb/evp_tb_serializer.sv \
            tb/evp_tb_apb.sv \
            tb/evp_tb.sv \
            tb/evp_tb_grid_timing.sv

# The sign-off takes twelve runs at most, so status_dropped runs here only.
BENCH_RUNS := workload backpressure malformed tables faces reset_core reset_link reset_apb \
              reset_min apb_reset fifo_reset contention status_dropped

# Random start for reset_min
RAND_START_VERILATOR := +verilator+rand+reset+2 +verilator+seed+7
RAND_START_POPPY     := --two-state=random:7 --two-state-module $(TOP)

$(SIM_BUILD)/bench.f: $(SIM_MODELS) $(RTL_FILES) $(TB_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL $(SIM_MODELS) $(RTL_FILES) $(TB_FILES) > $@

# --------------------------------------------------------------------------
# Verilator
# --------------------------------------------------------------------------
VERILATOR_DIR := $(SIM_BUILD)/verilator
VERILATOR_BIN := $(VERILATOR_DIR)/obj/V$(TB_TOP)

# Build in a fresh folder, because stale precompiled headers can stop the
# compiler. The bench builds at -O0, because optimizing its one large
# coroutine takes over five minutes.
$(VERILATOR_BIN): $(SIM_BUILD)/bench.f
	rm -rf $(VERILATOR_DIR)/obj && mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    --x-initial unique --x-assign unique \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    --top-module $(TB_TOP) -f $< -Mdir $(VERILATOR_DIR)/obj -j $(SIM_THREADS) \
	    > $(VERILATOR_DIR)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(VERILATOR_DIR)/build.log; exit 1; }

.PHONY: bench bench-verilator model-test $(addprefix bench-verilator-,$(BENCH_RUNS)) \
        $(addprefix bench-poppy-,$(BENCH_RUNS))

# Pass on BENCH PASS with no assertion error. Poppy reports a failed
# assertion and still ends the run, so its logs are searched for errors too.
define bench_verdict
	@failed=0; for run in $(BENCH_RUNS); do \
	    last=$$(grep -v '^- ' $(1)/$$run.log | tail -1); \
	    errors=$$(grep -c -e '^ERROR' -e '%Error' $(1)/$$run.log); \
	    printf '%-14s %s\n' $$run "$$last$$([ $$errors -eq 0 ] || echo ", $$errors simulator errors")"; \
	    [ "$$last" = "BENCH PASS" ] && [ $$errors -eq 0 ] || failed=1; \
	done; exit $$failed
endef

bench-verilator: $(addprefix bench-verilator-,$(BENCH_RUNS))
	$(call bench_verdict,$(VERILATOR_DIR))

$(addprefix bench-verilator-,$(BENCH_RUNS)): bench-verilator-%: $(VERILATOR_BIN)
	-@$(VERILATOR_BIN) +test=$* $(if $(filter reset_min,$*),$(RAND_START_VERILATOR)) \
	    +seed=$(SIM_SEED) +period_ns=$(CORE_PERIOD) \
	    > $(VERILATOR_DIR)/$*.log 2> $(VERILATOR_DIR)/$*.err

# --------------------------------------------------------------------------
# Poppy
# --------------------------------------------------------------------------
POPPY_DIR := $(SIM_BUILD)/poppy

bench: $(addprefix bench-poppy-,$(BENCH_RUNS))
	$(call bench_verdict,$(POPPY_DIR))

$(addprefix bench-poppy-,$(BENCH_RUNS)): bench-poppy-%: $(SIM_BUILD)/bench.f
	@mkdir -p $(POPPY_DIR)
	-@poppy sim -f $< --top $(TB_TOP) --seed $(SIM_SEED) --threads 1 --build-threads 1 \
	    --cache $(POPPY_DIR)/cache $(if $(filter reset_min,$*),$(RAND_START_POPPY)) \
	    +test=$* +seed=$(SIM_SEED) +period_ns=$(CORE_PERIOD) \
	    > $(POPPY_DIR)/$*.log 2> $(POPPY_DIR)/$*.err

# --------------------------------------------------------------------------
# Reference model
# --------------------------------------------------------------------------
MODEL_DIR := $(SIM_BUILD)/model

model-test:
	rm -rf $(MODEL_DIR) && mkdir -p $(MODEL_DIR)
	verilator --binary -Wno-fatal -Wno-lint -Wno-style --top-module evp_model_test \
	    tb/evp_model.sv tb/evp_model_test.sv -Mdir $(MODEL_DIR)/obj -j $(SIM_THREADS) \
	    > $(MODEL_DIR)/build.log 2>&1
	$(MODEL_DIR)/obj/Vevp_model_test > $(MODEL_DIR)/verilator.log
	grep -x 'MODEL PASS.*' $(MODEL_DIR)/verilator.log
	poppy sim tb/evp_model.sv tb/evp_model_test.sv --top evp_model_test --seed $(SIM_SEED) \
	    > $(MODEL_DIR)/poppy.log
	grep -x 'MODEL PASS.*' $(MODEL_DIR)/poppy.log

# --------------------------------------------------------------------------
# Runs on edited copies of the RTL
# --------------------------------------------------------------------------
# LANES = 16 and the mutants are elaborated from copies, because rtl/ is
# frozen, the bench may not override parameters, and Verilator takes no
# defparam below the first level. Every edit must change exactly one line.
COPY_DIR := $(SIM_BUILD)/copies

.PHONY: sim-lanes16 mutant-93 mutant-110 mutant-tests

# $(call copy_rtl,NAME) copies rtl/ into NAME
define copy_rtl
	rm -rf $(COPY_DIR)/$(1) && mkdir -p $(COPY_DIR)/$(1)/rtl
	cp $(RTL_FILES) $(COPY_DIR)/$(1)/rtl/
endef

# $(call edit_line,NAME,FILE,SED) edits one line of FILE in copy NAME
define edit_line
	sed -i '$(3)' $(COPY_DIR)/$(1)/rtl/$(2)
	@test "$$(diff rtl/$(2) $(COPY_DIR)/$(1)/rtl/$(2) | grep -c '^>')" = 1 \
	    || { echo "$(1): the edit of $(2) did not change exactly one line"; exit 1; }
endef

# The sign-off's mutant check reads the RTL without its assertions, so the
# mutant copies drop them too and only the bench can catch the mutant.
define strip_assertions
	for file in $(COPY_DIR)/$(1)/rtl/*.sv; do \
	    awk '/assert property \(/ { skip = 1 } skip { if (/\);/) skip = 0; next } { print }' $$file > $$file.new \
	    && mv $$file.new $$file; \
	done
	@! grep -l 'assert property' $(COPY_DIR)/$(1)/rtl/*.sv
endef

# $(call copy_run,NAME,RUN) runs RUN of the bench on copy NAME, with every
# bench error printed
define copy_run
	@printf '%s\n' -DFUNCTIONAL $(SIM_MODELS) $(addprefix $(COPY_DIR)/$(1)/rtl/,$(notdir $(RTL_FILES))) \
	    $(TB_FILES) > $(COPY_DIR)/$(1)/bench.f
	poppy sim -f $(COPY_DIR)/$(1)/bench.f --top $(TB_TOP) --seed $(SIM_SEED) --threads 1 --build-threads 1 \
	    --cache $(COPY_DIR)/$(1)/cache +test=$(2) +seed=$(SIM_SEED) +period_ns=$(CORE_PERIOD) +errors=100000 \
	    > $(COPY_DIR)/$(1)/$(2).log 2> $(COPY_DIR)/$(1)/$(2).err; echo $$? > $(COPY_DIR)/$(1)/$(2).status
endef

LANES16_EDIT := s/^\(    parameter int LANES = \)8$$/\116/
LANES16_LOG  := $(COPY_DIR)/lanes16/workload.log
WRITE_TIME   := ser_valid rose at .* write due at

# $(call record_errors,LOG) counts the bench errors other than write times
record_errors = $$(grep 'BENCH ERROR' $(1) | grep -vc '$(WRITE_TIME)')

# Workload at LANES = 16
$(LANES16_LOG): $(RTL_FILES) $(TB_FILES)
	$(call copy_rtl,lanes16)
	$(call edit_line,lanes16,evp_top.sv,$(LANES16_EDIT))
	$(call copy_run,lanes16,workload)

# The records are judged apart from their write time, so that a mutant that
# corrupts records is told from a miss of the write time.
sim-lanes16: $(LANES16_LOG)
	@last=$$(grep -v '^- ' $< | tail -1); \
	spacing=$$(grep -c 'LANES = 16, event period P = 5 cycles' $<); \
	rate=$$(grep -o 'cycles_per_event [0-9.]*' $<); \
	late=$$(grep 'BENCH ERROR' $< | grep -c '$(WRITE_TIME)'); \
	errors=$$(grep -c '^ERROR' $<); \
	echo "sim-lanes16: LANES = 16 and P = 5 seen $$spacing, $$rate"; \
	echo "sim-lanes16: $(call record_errors,$<) record errors against the model, $$late write-time errors, $$errors simulator errors"; \
	echo "sim-lanes16: $$last"; \
	[ $$spacing -eq 1 ] && [ "$$last" = "BENCH PASS" ] && [ $$errors -eq 0 ]

# Mutant 93, grid_busy inverted in 'grid_busy & grid_req'
# It must fail on grid_access_in_time alone, with the bench's own checks
# passing, where the same run on rtl/ passes.
mutant-93: bench-poppy-contention
	$(call copy_rtl,mutant93)
	$(call edit_line,mutant93,evp_correct.sv,s/(grid_busy & grid_req)/(~grid_busy \& grid_req)/)
	$(call strip_assertions,mutant93)
	$(call copy_run,mutant93,contention)
	@log=$(COPY_DIR)/mutant93/contention.log; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	caught=$$(grep -c '^ERROR: .*grid_access_in_time' $$log); \
	other=$$(grep '^ERROR' $$log | grep -vc 'grid_access_in_time'); \
	status=$$(cat $(COPY_DIR)/mutant93/contention.status); \
	unmutated=$$(grep -v '^- ' $(POPPY_DIR)/contention.log | tail -1); \
	unmutated_errors=$$(grep -c '^ERROR' $(POPPY_DIR)/contention.log); \
	echo "mutant-93: unmutated $$unmutated, $$unmutated_errors simulator errors"; \
	echo "mutant-93: $$caught failures of grid_access_in_time, $$other other simulator errors, exit $$status"; \
	echo "mutant-93: $$last"; \
	if [ "$$unmutated" = "BENCH PASS" ] && [ $$unmutated_errors -eq 0 ] && [ $$caught -gt 0 ] && [ $$other -eq 0 ] \
	   && [ $$status -ne 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "mutant-93: PASS, caught by grid_access_in_time"; \
	else echo "mutant-93: FAIL"; exit 1; fi

# Mutant 110, stage_valid[4] inverted as the enable of the gate of the holds
# and the x step, at LANES = 16
# It must fail on records against the model, where the unmutated run at
# LANES = 16 has no record error.
mutant-110: $(LANES16_LOG)
	$(call copy_rtl,mutant110)
	$(call edit_line,mutant110,evp_top.sv,$(LANES16_EDIT))
	$(call edit_line,mutant110,evp_correct.sv,s/\.enable      (stage_valid\[4\])/.enable      (!stage_valid[4])/)
	$(call strip_assertions,mutant110)
	$(call copy_run,mutant110,workload)
	@log=$(COPY_DIR)/mutant110/workload.log; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	spacing=$$(grep -c 'LANES = 16, event period P = 5 cycles' $$log); \
	records=$(call record_errors,$$log); \
	unmutated=$(call record_errors,$(LANES16_LOG)); \
	spacing=$$((spacing + $$(grep -c 'LANES = 16, event period P = 5 cycles' $(LANES16_LOG)))); \
	errors=$$(grep -c '^ERROR' $$log); \
	echo "mutant-110: LANES = 16 and P = 5 seen $$spacing of 2, $$records record errors against the model" \
	     "($$unmutated unmutated), $$errors simulator errors"; \
	echo "mutant-110: $$(echo "$$last" | cut -c 1-100)"; \
	if [ $$spacing -eq 2 ] && [ $$records -gt 0 ] && [ $$unmutated -eq 0 ] && [ $$errors -eq 0 ]; then \
	    echo "mutant-110: PASS, caught by the record check"; \
	else echo "mutant-110: FAIL"; exit 1; fi

mutant-tests: mutant-93 mutant-110 dropped-mutant-tests

# --------------------------------------------------------------------------
# Mutants of the STATUS.DROPPED flag
# --------------------------------------------------------------------------
# Each mutant edits one line of evp_regs.sv in a copy of the RTL and runs the
# bench's status_dropped case on it. A target passes when the case fails on
# STATUS.DROPPED, where the unmutated copy passes it.
DROPPED_MUTANTS := clear-wins bit0-clears never-cleared read-clears reset-keeps

# A clear of bit 1 wins over a drop in its cycle
DROPPED_MUTANT_clear-wins    := s/end else if (count_dropped) begin/end else if (count_dropped \&\& !clear_dropped) begin/
# COUNT_CLEAR bit 0 clears the flag as well
DROPPED_MUTANT_bit0-clears   := s/ADDR_COUNT_CLEAR && command_wdata\[1\];/ADDR_COUNT_CLEAR \&\& |command_wdata[1:0];/
# The flag is never cleared
DROPPED_MUTANT_never-cleared := s/end else if (clear_dropped) begin/end else if (clear_dropped \&\& 1 == 0) begin/
# A STATUS read clears the flag, and a COUNT_CLEAR of bit 1 still does
DROPPED_MUTANT_read-clears   := s/^\(    assign clear_dropped = \).*;$$/\1state == REGS_EXECUTE \&\& (command_write ? command_addr == ADDR_COUNT_CLEAR \&\& command_wdata[1] : command_addr == ADDR_STATUS);/
# The core reset leaves the flag as it was
DROPPED_MUTANT_reset-keeps   := 0,/dropped <= 1.b0;/s//dropped <= dropped;/

DROPPED_CASE := status_dropped

.PHONY: dropped-mutant-tests dropped-mutant-none $(addprefix dropped-mutant-,$(DROPPED_MUTANTS))

# $(call dropped_mutant_run,NAME,SED) copies the RTL into NAME, edits one line
# of evp_regs.sv with SED (none with SED empty), drops the assertions and runs
# the case with every bench error printed
define dropped_mutant_run
	$(call copy_rtl,$(1))
	$(if $(2),sed -i '$(2)' $(COPY_DIR)/$(1)/rtl/evp_regs.sv)
	@test "$$(diff rtl/evp_regs.sv $(COPY_DIR)/$(1)/rtl/evp_regs.sv | grep -c '^>')" = $(if $(2),1,0) \
	    || { echo "$(1): the edit of evp_regs.sv did not change exactly $(if $(2),one line,no line)"; exit 1; }
	$(call strip_assertions,$(1))
	$(call copy_run,$(1),$(DROPPED_CASE))
endef

# The unmutated copy, with its assertions dropped as well, passes the case
dropped-mutant-none:
	$(call dropped_mutant_run,dropped-none,)
	@log=$(COPY_DIR)/dropped-none/$(DROPPED_CASE).log; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	errors=$$(grep -c -e '^ERROR' -e '%Error' $$log); \
	echo "dropped-mutant-none: $$last, $$errors simulator errors"; \
	[ "$$last" = "BENCH PASS" ] && [ $$errors -eq 0 ] || { echo "dropped-mutant-none: FAIL"; exit 1; }

$(addprefix dropped-mutant-,$(DROPPED_MUTANTS)): dropped-mutant-%: dropped-mutant-none
	$(call dropped_mutant_run,dropped-$*,$(DROPPED_MUTANT_$*))
	@log=$(COPY_DIR)/dropped-$*/$(DROPPED_CASE).log; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	caught=$$(grep -c 'BENCH ERROR: STATUS.DROPPED' $$log); \
	other=$$(grep 'BENCH ERROR' $$log | grep -vc 'BENCH ERROR: STATUS.DROPPED'); \
	echo "dropped-mutant-$*: $$caught STATUS.DROPPED errors, $$other other bench errors"; \
	[ $$caught -eq 0 ] || echo "dropped-mutant-$*: first: $$(grep -m 1 'BENCH ERROR: STATUS.DROPPED' $$log | cut -d' ' -f 2-)"; \
	echo "dropped-mutant-$*: $$(echo "$$last" | cut -c 1-60)"; \
	if [ $$caught -gt 0 ] && echo "$$last" | grep -q '^BENCH FAIL'; then \
	    echo "dropped-mutant-$*: PASS, caught by the STATUS.DROPPED checks"; \
	else echo "dropped-mutant-$*: FAIL, not caught"; exit 1; fi

dropped-mutant-tests: $(addprefix dropped-mutant-,$(DROPPED_MUTANTS))
	@echo "dropped-mutant-tests: PASS, $(words $(DROPPED_MUTANTS)) of $(words $(DROPPED_MUTANTS)) mutants caught"

# --------------------------------------------------------------------------
# Workload dump for the power analysis
# --------------------------------------------------------------------------
# The whole bench is dumped with its arrays, because the register groups
# include the ingest's buffers and queue, which are unpacked arrays.
WORKLOAD_VCD := $(SIM_BUILD)/workload_dump/workload.vcd

$(WORKLOAD_VCD): $(SIM_BUILD)/bench.f
	@mkdir -p $(@D)
	poppy sim -f $< --top $(TB_TOP) --seed $(SIM_SEED) --threads 1 --build-threads 1 --cache $(@D)/cache \
	    -vcd $@.part +vcd_arrays +test=workload +seed=$(SIM_SEED) +period_ns=$(CORE_PERIOD) > $(@D)/workload.log 2>&1
	@last=$$(grep -v '^- ' $(@D)/workload.log | tail -1); \
	[ "$$last" = "BENCH PASS" ] && ! grep -q -e '^ERROR' -e '%Error' $(@D)/workload.log \
	    || { tail -5 $(@D)/workload.log; exit 1; }
	mv $@.part $@
