# ==========================================================================
# evp_grade.tcl: long-life timing grade values
# ==========================================================================

namespace eval ::grade {
    # Late cell derate: 5% variation plus 6% aging
    variable late_cell       1.11
    variable late_net        1.05
    variable early_cell      0.95
    variable early_net       0.95

    # Transition limits in ns
    variable data_transition  0.9
    variable clock_transition 0.35

    # Trunk rule, multiples of kit minimum
    variable trunk_layers    {Metal4 Metal5}
    variable trunk_width     2
    variable trunk_spacing   2
    variable trunk_rule      evp_clock_trunk
}
