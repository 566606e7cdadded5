# ============================================================================
# path_classes.tcl: setup endpoints under a slack bound, with startpoints
# ============================================================================

source $::env(FLOW_LOAD)
open_stage
set ::clock_tree_built 1
read_mode $::env(MODE)
read_spef $::env(SPEF)

# One line an endpoint: endpoint, startpoint, slack (ps), logic delay and
# the launch and capture clock arrivals of its worst path
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(SLACK_BOUND)]
set file [open $::env(REPORT) w]
puts $file "# endpoints of mode $::env(MODE) with setup slack under $::env(SLACK_BOUND) ps"
foreach path $paths {
    set points [get_property $path points]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set end [get_full_name [get_property $path endpoint]]
    puts $file [format "%s\t%s\t%.1f" $end $start [get_property $path slack]]
}
close $file
puts "path classes: [llength $paths] endpoints under $::env(SLACK_BOUND) ps"
