# ==========================================================================
# divider_gating_wrong_enable.sed : stage 1 gate misses issue 0
# ==========================================================================

# The stage 1 gate opens on issue_phase alone, so CX enters on a closed clock
s/assign load         = issue_valid;/assign load         = |issue_phase;/
