# ==========================================================================
# checks_sim.mk: simulator command of the gate-level checks
# ==========================================================================

# Four-state netlist simulation from all-X
gate_sim = poppy sim -f $(2) --top $(1) --seed 1 --threads 1 -nospecify +define+FUNCTIONAL $(3)
