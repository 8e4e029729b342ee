source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/stage.tcl

# One corner a session, as sign-off times it. With both corners loaded, the
# port budgets' reference register is chosen for the two together, which
# moved the outputs' hold at the fast corner by 0.13 ns (run W44).
set corner $::env(ENDS_CORNER)
set corners [list $corner]
read_physical_libraries
read_timing_libraries
read_def $::env(ENDS_DEF)
set ::clock_tree_built 1
read_sdc $::env(ENDS_SDC)
read_spef -corner $corner $::env(ENDS_SPEF)

set side [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $side -group_path_count 500 -endpoint_path_count 1 -format end -digits 4 \
  > $::env(ENDS_OUT)
