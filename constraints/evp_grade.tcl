# ==========================================================================
# evp_grade.tcl: long-life timing grade values
# ==========================================================================
# Read by both modes' constraints and by the flow's setup, which checks
# every value against the kit before it is used.

namespace eval ::grade {
    # Derates: 5% variation plus 6% end-of-life aging on late cell delays
    variable late_cell       1.11
    variable late_net        1.05
    variable early_cell      0.95
    variable early_net       0.95

    # Transition limits in ns
    variable data_transition  0.9
    variable clock_transition 0.35

    # Clock trunk rule on these layers, as multiples of the kit's minimum
    variable trunk_layers    {Metal4 Metal5}
    variable trunk_width     2
    variable trunk_spacing   2
    variable trunk_rule      evp_clock_trunk
}
