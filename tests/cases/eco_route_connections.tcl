# ==========================================================================
# eco_route_connections.tcl: spare-cell test change for ECO routing
# ==========================================================================

# Group g019 lies 14 um from the core's centre. The inverter reads
# u_correct.stage_valid[11], whose nearest pin is 18 um away (5 loads).
set eco_connections {
    {spare_g019_inv_0   A {u_correct.stage_valid\[11\]}}
    {spare_g019_inv_0   Y eco_test_inverted}
    {spare_g019_nand2_0 A eco_test_inverted}
    {spare_g019_nand2_0 Y eco_test_out}
    {spare_g019_buf_0   A eco_test_out}
}
