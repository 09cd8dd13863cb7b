# rcs placed timing report

source flow/common.tcl
load_stage detail_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set out [open $reports/placed_timing.txt w]

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# count a path's cell stages after its start point
proc stages {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && $inst ne "" && [lsearch -exact $cells $inst] < 0} { lappend cells $inst }
    }
    return [expr {max(0, [llength $cells] - 1)}]
}

# summarize the slow corner
puts $out "rcs placed timing, slow corner (SS, 0.63 V, 100 C), ideal clocks, placement wire estimate"
puts $out ""
puts $out [format "%-12s %12s" group "setup ps"]
foreach setup [find_timing_paths -path_delay max -group_path_count 1] {
    puts $out [format "%-12s %12s" [$setup path_group] [ps [$setup slack]]]
}
puts $out ""
puts $out [format "worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts $out ""

# list the worst setup paths on clk
puts $out "worst setup paths on clk"
puts $out [format "%9s %7s  %-50s %s" "slack ps" stages start end]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack -path_group clk] {
    puts $out [format "%9s %7d  %-50s %s" [ps [$path_end slack]] [stages $path_end] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
puts $out ""
close $out

# add full paths, design rules and area
report_checks -path_delay max -path_group clk -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports/placed_timing.txt
report_checks -path_delay max -group_path_count 1 -format end >> $reports/placed_timing.txt
report_checks -path_delay min -group_path_count 1 -format end >> $reports/placed_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/placed_timing.txt
report_design_area >> $reports/placed_timing.txt
