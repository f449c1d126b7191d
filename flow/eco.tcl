set ::clock_tree_built 1
source flow/open.tcl
source flow/clock_procs.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
sram_hold_margin
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# LIMIT MARGINS
# The flow's extraction is nominal, and sign-off reads the slow corner with 1.12 times its
# capacitance, so the routed database keeps 12% of every capacitance limit and 10% of every slew
# limit in hand.
set cap_margin 12
set slew_margin 10

# Worst value over limit of one kind of check, from the report's worst line.
proc limit_ratio {kind} {
    with_output_to_variable text { report_check_types -$kind -digits 5 }
    foreach line [split $text "\n"] {
        if {[regexp {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> limit value] && $limit > 0} {
            return [expr {$value / $limit}]
        }
    }
    error "no $kind check in the report"
}

# PARASITICS
# Setup is judged and repaired on the extracted capacitance times 1.232: sign-off reads the slow
# corner with 1.12 times the nominal capacitance, and the chip's fill may add 10% to that. A
# weak cell on a long wire loses far more than the nominal margin there (0.87 ns on one S3
# path of the narrow outline, run r16). Hold is judged on the nominal extraction.
set setup_cap_scale 1.232
proc extract {} {
    set work $::env(STAGE_DIR)/parasitics
    file mkdir $work
    extract_parasitics -ext_model_file $::rules
    write_spef $work/nominal.spef
    set source [open $work/nominal.spef]
    set target [open $work/late.spef w]
    set unit ""
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT (\S+) PF$} $line -> unit]} {
            puts $target [format "*C_UNIT %.4f PF" [expr {$unit * $::setup_cap_scale}]]
            break
        }
        puts $target $line
    }
    if {$unit eq ""} { error "the SPEF has no *C_UNIT line" }
    fcopy $source $target
    close $source
    close $target
    read_spef -min $work/nominal.spef
    read_spef -max $work/late.spef
}

# CLOCK BALANCE ON THE ROUTED DATABASE
# The tree stage balances on the placement's estimates, and branches whose delay lies mostly in
# their wires come out later on the routed extraction than those padded with delay cells: the
# narrow outline's sign-off skew was 0.261 ns where the estimates spread 0.145 ns, and sign-off's
# arrivals followed the routed extraction timed here within 0.017 ns (one standard deviation,
# r23). Where the flip-flops spread more than 0.02 ns over routed_window, a branch that ends
# wholly more than routed_window before the latest flip-flops gets delay cells at its highest
# tree pin, as in the tree stage. Sign-off's skew came out 0.00 to 0.04 ns above the spread
# timed here; a window of 0.16 ns gave 0.185 and 0.184 ns but took two rounds and 188 delay
# cells in the narrow outline, whose power then went over its target (r23), so the window is 0.19 ns.
set routed_window 0.19
proc clock_spread {} {
    set values [dict values [register_arrivals]]
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}
proc balance_routed {} {
    set arrivals [register_arrivals]
    set high [tcl::mathfunc::max {*}[dict values $arrivals]]
    set low [expr {$high - $::routed_window}]
    set added 0
    foreach item [early_branches [[[ord::get_db_block] findBTerm core_clk] getNet] $low $high $arrivals [delay_choices]] {
        lassign $item pin cells
        if {$cells eq ""} continue
        set inst [$pin getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach cell [insert_delay_cells $pin $cells] {
            $cell setDoNotTouch 1
            incr added
        }
        $inst setDoNotTouch $kept
    }
    puts [format "core_clk on the routed database: flip-flops from %.3f to %.3f ns, %d delay cells added" \
        [tcl::mathfunc::min {*}[dict values $arrivals]] $high $added]
}

# FAILURES ON THE ROUTED DATABASE
proc failures {} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set limit_lines [llength [regexp -all -inline -line {VIOLATED} $limits]]
    set cap_ratio [limit_ratio max_capacitance]
    set slew_ratio [limit_ratio max_slew]
    set spread [clock_spread]
    puts [format "setup %.3f ns, hold %.3f ns, limit violations %d, worst capacitance %.3f and slew %.3f of their limits, core_clk spread %.3f ns" \
        [expr {$setup * 1e9}] [expr {$hold * 1e9}] $limit_lines $cap_ratio $slew_ratio $spread]
    return [expr {$setup < $::setup_margin * 1e-9 || $hold < $::hold_margin * 1e-9 || $limit_lines > 0 ||
                  $cap_ratio > 1.0 - $::cap_margin / 100.0 || $slew_ratio > 1.0 - $::slew_margin / 100.0 ||
                  $spread > $::routed_window + 0.02}]
}

# The database is saved before every extraction, which drops the router's patches.
proc save {} {
    write_db $::env(STAGE_DIR)/$::env(TOP).odb
    write_def $::env(STAGE_DIR)/$::env(TOP).def
    write_verilog $::env(STAGE_DIR)/$::env(TOP).v
}

save
extract
set round 0
set file [open $reports/eco.rpt w]
set failing [failures]
puts $file "routed: [expr {$failing ? "fails setup, hold or the limits" : "meets setup, hold and the limits"}]"

# REPAIR ROUNDS
# Each round repairs on extracted wires, legalises only the cells that it added or resized, and
# routes the touched nets again. Two rounds at most are run.
while {$failing && $round < 2} {
    incr round
    remove_fillers
    global_route -start_incremental
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        dict set kept $inst [$inst getMaster]
    }
    if {[clock_spread] > $routed_window + 0.02} { balance_routed }
    repair_design -cap_margin $cap_margin -slew_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    dict for {inst master} $kept {
        if {[$inst getMaster] ne $master} { $inst setPlacementStatus PLACED }
    }
    detailed_placement
    dict for {inst master} $kept { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit 1800 -verbose 1
    filler_placement $fill_cells
    global_connect
    save
    extract
    set failing [failures]
    puts $file "after round $round: [expr {$failing ? "fails setup, hold or the limits" : "meets setup, hold and the limits"}]"
}
if {$round == 0} { puts $file "nothing to repair: the routed database meets setup, hold and the limits" }
close $file

# SRAM PIN NOTCHES
# After the last route, gaps under 0.21 um between a wire and the SRAM's Metal2 that the abstract
# leaves out are filled with patches of the wire's net (flow/sram_notches.tcl), and the database
# is saved again.
source flow/sram_notches.tcl
if {[sram_pin_notches $::env(SRAM_PIN_METAL) $reports/sram_notches.rpt] > 0} { save }

# REPORTS
source flow/reports.tcl

set cells_legal 1
source flow/checks.tcl
