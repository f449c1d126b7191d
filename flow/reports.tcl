# Reports of a stage behind the clock tree, into $reports. The caller has estimated or extracted
# the parasitics.

# SLACK BY SCENE
set summary [open $reports/summary.rpt w]
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set handle [sta::find_scene $scene]
    puts $summary [format "%-11s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns" $scene \
        [expr {min(0, [sta::worst_slack_scene $handle max]) * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e9}] \
        [expr {[sta::worst_slack_scene $handle min] * 1e9}]]
    puts $summary [format "%-11s worst setup slack %7.3f ns" "" [expr {[sta::worst_slack_scene $handle max] * 1e9}]]
}

# CLOCKS
# Latency and skew go by the register clock pins. The SRAM clock pins are compared with the mean
# arrival at the core_clk flip-flops, bank by bank.
foreach scene {func_slow func_fast} {
    foreach clock {core_clk apb_clk} {
        lassign [register_latencies $clock $scene] count mean low high
        puts $summary [format "%-11s %-8s %4d flip-flops, mean latency %.3f ns, earliest %.3f ns, latest %.3f ns, spread %.3f ns" \
            $scene $clock $count $mean $low $high [expr {$high - $low}]]
    }
    set block [ord::get_db_block]
    foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_cell} continue
        $inst getName
    }]] {
        set arrival [clock_arrival "$inst/A_CLK" $scene]
        set mean [lindex [register_latencies core_clk $scene] 1]
        regexp {banks\\?\[(\d)\\?\].*srams\\?\[(\d)\\?\]} $inst -> bank index
        puts $summary [format "%-11s SRAM bank %s/%s clock %.3f ns, %.3f ns ahead of the flip-flops" \
            $scene $bank $index $arrival [expr {$mean - $arrival}]]
    }
}
close $summary
report_clock_skew -setup -digits 3 > $reports/clock_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/clock_skew.rpt

# WORST PATHS
foreach scene {func_slow shift_slow} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end > $reports/${scene}_setup_endpoints.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew capacitance fanout} \
        > $reports/${scene}_setup_paths.rpt
}
foreach scene {func_fast shift_fast func_slow shift_slow} {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end > $reports/${scene}_hold_endpoints.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# The layout tool's own breakdown of the worst paths into logic, wire and skew, where it has one.
if {[info exists ::env(REPORT_HOOK)] && $::env(REPORT_HOOK) ne ""} { source $::env(REPORT_HOOK) }

source flow/utilisation.tcl
puts [exec cat $reports/summary.rpt]
