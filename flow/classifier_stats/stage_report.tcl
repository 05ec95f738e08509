# ============================================================================
# stage_report.tcl -- slack and limits of an ECO checkpoint
# ============================================================================
# Timing figures of a stage come from a session of their own: read in the
# stage that edited the nets, the release extraction left the control
# engine's reads 520 ps short where a fresh session found them met.
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/classifier/settings.tcl
source flow/classifier_stats/eco_common.tcl

set stage [flow_setting ECO_REPORT_STAGE]
eco_stage_session [eco_checkpoint $stage] [flow_setting ECO_REPORT_SPEF [flow_setting ECO_START_SPEF]]

report_stage_slack $stage
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_reports/${stage}_limits.txt
set in [open $flow_reports/${stage}_limits.txt]
set violations [regexp -all -line {\(VIOLATED\)} [read $in]]
close $in
puts "ECO $stage limits $violations pins over a slew, load or fanout limit"
report_changes $stage
report_figures $stage
