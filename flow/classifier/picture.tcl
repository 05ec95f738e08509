# ============================================================================
# picture.tcl -- top layout with the supply mesh hidden
# ============================================================================
source flow/common/setup.tcl

read_lef [flow_setting FLOW_TECH_LEF]
foreach lef [flow_setting FLOW_CELL_LEFS] { read_lef $lef }
foreach lef [flow_setting FLOW_MACRO_LEFS] { read_lef $lef }
read_def [flow_setting PICTURE_DEF]

# The supply mesh covers the whole die and stays out of view. A placed layout
# also hides every layer above M1, so that the cells show; a routed one shows
# its signal wires.
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
set layers {M8 M9 V7 V8}
if {[flow_setting PICTURE_WIRES 0] == 0} {
    set layers {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
}
foreach layer $layers {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution [flow_setting PICTURE_RESOLUTION 0.25] {*}$hidden [flow_setting PICTURE_PNG]
