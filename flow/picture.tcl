# ==========================================================================
# picture.tcl: layout picture of a saved stage
# ==========================================================================

source flow/$::env(FLOW_CONFIG)/config.tcl
foreach lef $::design(lef) { read_lef $lef }
read_def $::env(FLOW_BUILD)/$::env(FLOW_STAGE).def

gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Instances/Macro" visible true

# Close-up of a region, without the cells' own Metal1
if {[info exists ::env(FLOW_PICTURE_AREA)] && $::env(FLOW_PICTURE_AREA) ne ""} {
    gui::set_display_controls "Layers/Metal1" visible false
    save_image -area $::env(FLOW_PICTURE_AREA) -width $::env(FLOW_PICTURE_WIDTH) \
        $::env(FLOW_BUILD)/reports/$::env(FLOW_STAGE)_closeup.png
} else {
    save_image -width $::env(FLOW_PICTURE_WIDTH) $::env(FLOW_BUILD)/reports/$::env(FLOW_STAGE).png
}
