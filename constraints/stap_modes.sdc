# STAP mode pins, sourced by stap_common.sdc with mode set
#
# The layout flow also sources this file alone to put back each mode's case
# analysis after a repair that freed the mode pins (flow/timing.tcl,
# repair_limits).
# Case analysis: test_mode and mbist_mode change only while both resets are
# asserted, so each mode holds them constant. scan_en is held low outside
# shift, where it is timed instead. The layout mode holds none of them.
switch $mode {
  func {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_mode]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports mbist_mode]
  }
  mbist {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports mbist_mode]
  }
}
