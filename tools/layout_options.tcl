# ============================================================================
# layout_options.tcl -- laypnr options beyond OpenROAD's, by command
# ============================================================================
# Sourced by flow/common/setup.tcl when FLOW_TOOL_OPTIONS names it. Values
# come from the level's settings, read when the command runs.

proc tool_options {command} {
  switch -- $command {
    repair_design {
      # scan_en sits under case analysis and would keep all its loads
      return {-case_ports}
    }
    clock_tree_synthesis {
      return [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
    }
    default {
      return {}
    }
  }
}
