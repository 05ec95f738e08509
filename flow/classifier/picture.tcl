# ============================================================================
# picture.tcl -- placed top with the supply mesh hidden
# ============================================================================
source flow/common/setup.tcl

read_lef [flow_setting FLOW_TECH_LEF]
foreach lef [flow_setting FLOW_CELL_LEFS] { read_lef $lef }
foreach lef [flow_setting FLOW_MACRO_LEFS] { read_lef $lef }
read_def [flow_setting PICTURE_DEF]

# The supply mesh covers the whole die: supply nets and every layer above M1
# stay out of view, so that the cells show.
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden [flow_setting PICTURE_PNG]
