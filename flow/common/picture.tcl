# ============================================================================
# picture.tcl -- layout picture of a DEF
# ============================================================================
source flow/common/setup.tcl

read_lef [flow_setting FLOW_TECH_LEF]
foreach lef [flow_setting FLOW_CELL_LEFS] { read_lef $lef }
foreach lef [flow_setting FLOW_MACRO_LEFS] { read_lef $lef }
read_def [flow_setting PICTURE_DEF]

save_image -resolution 0.05 [flow_setting PICTURE_PNG]
