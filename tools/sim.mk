# ==========================================================================
# sim.mk: testbench builds and runs in Poppy and Verilator
# ==========================================================================

SIM_BUILD   := build/sim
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
            tb/evp_tb.sv

BENCH_RUNS := workload backpressure malformed tables faces reset_core reset_link reset_apb \
              reset_min apb_reset fifo_reset contention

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

# Pass on BENCH PASS
define bench_verdict
	@failed=0; for run in $(BENCH_RUNS); do \
	    last=$$(grep -v '^- ' $(1)/$$run.log | tail -1); \
	    printf '%-14s %s\n' $$run "$$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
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
