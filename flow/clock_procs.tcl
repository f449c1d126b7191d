proc microns {value} { expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Nets of a clock tree below a net, with the parity of the inverters passed, through buffers and
# inverters only.
proc tree_nets {net parity} {
    set found [list [list $net $parity]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend found {*}[tree_nets [[$inst findITerm X] getNet] $parity]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend found {*}[tree_nets [[$inst findITerm Y] getNet] [expr {!$parity}]]
        }
    }
    return $found
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

# Late arrival of the rising core_clk edge at a pin, in ns.
proc clock_arrival {pin scene {clock core_clk}} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r\\s+(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no $clock arrival at $pin in $scene"
    }
    return $late
}

# Count, mean, earliest and latest latency at the flip-flop clock pins of a clock, in ns. The
# SRAM clock pins are left out.
proc register_latencies {clock scene} {
    set latencies {}
    dict for {pin latency} [dict get [::clock_arrival::sinks $clock] $scene] {
        if {[string match */A_CLK [get_full_name $pin]]} continue
        lappend latencies $latency
    }
    list [llength $latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]
}

# The repair keeps 0.05 ns more hold at the SRAM inputs than elsewhere, 0.1 ns over the
# constraints with the general margin, since their hold window is wide and moves with the corner.
# This margin lives only in the flow, not in the constraints.
proc sram_hold_margin {} {
    set clock_pins [get_pins */A_CLK]
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold 0.10 $clock_pins
    }
    set_scene func_slow
}

# Output net of a tree cell: a buffer, an inverter, a delay cell or a clock gate.
proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc is_tree_cell {inst} {
    regexp {^sg13g2_(buf|inv|dlygate4sd[1-3])_} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
    string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

# Latency of each flip-flop clock pin of core_clk at the slow corner, keyed by the pin's
# database handle, midway between early and late as the port budgets count it.
proc register_arrivals {} {
    set found {}
    dict for {pin latency} [dict get [::clock_arrival::sinks core_clk] func_slow] {
        if {[string match */A_CLK [get_full_name $pin]]} continue
        dict set found [sta::sta_to_db_pin $pin] $latency
    }
    return $found
}

# Earliest and latest register latency behind a tree pin, or nothing where no register is
# behind it.
proc branch_span {iterm arrivals} {
    if {[dict exists $arrivals $iterm]} {
        set latency [dict get $arrivals $iterm]
        return [list $latency $latency]
    }
    set inst [$iterm getInst]
    if {![is_tree_cell $inst] && ![is_clock_gate $inst]} { return {} }
    set net [tree_output $inst]
    if {$net eq "NULL"} { return {} }
    set low ""
    set high ""
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set span [branch_span $load $arrivals]
        if {$span eq ""} continue
        lassign $span load_low load_high
        if {$low eq "" || $load_low < $low} { set low $load_low }
        if {$high eq "" || $load_high > $high} { set high $load_high }
    }
    if {$low eq ""} { return {} }
    return [list $low $high]
}

# Clock buffers by size, and the size that a tree net of its length needs at least. The
# router's detours slow a long net with a weak driver far more than the estimates foresee.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc needed_size {net} {
    set box [$net getTermBBox]
    set length [microns [expr {[$box getDX] + [$box getDY]}]]
    expr {$length > 600 ? 4 : $length > 300 ? 3 : $length > 100 ? 2 : 0}
}

# Tree pins whose whole branch ends early, each with the delay cells that bring the branch into
# the window from low to high. The choices are lists of a delay and its cells, shortest first.
# A buffer on a short net whose branch needs less than the shortest choice, and has room for
# 0.06 ns below the window's end, comes with no cells, to be made smaller. Other branches that no
# choice brings into the window are searched below, and so are those of buffers of size 8 and 16,
# whose input slows a delay cell by up to half its own delay.
proc early_branches {net low high arrivals choices} {
    set found {}
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set span [branch_span $load $arrivals]
        if {$span eq ""} continue
        lassign $span first last
        if {$first >= $low} continue
        set cells ""
        foreach choice $choices {
            lassign $choice delay names
            if {$delay >= $low - $first - 0.01 && $delay <= $high - $last - 0.01} {
                set cells $names
                break
            }
        }
        set master [[[$load getInst] getMaster] getName]
        set large [expr {[lsearch $::buffer_sizes $master] >= 3}]
        if {$cells ne "" && !$large} {
            lappend found [list $load $cells]
        } elseif {$low - $first < [lindex $choices 0 0] - 0.03 && $high - $last >= 0.06 &&
                  [lsearch $::buffer_sizes $master] > 1 && [needed_size [tree_output [$load getInst]]] == 0 &&
                  ![[$load getInst] isDoNotTouch]} {
            lappend found [list $load {}]
        } elseif {![dict exists $arrivals $load]} {
            lappend found {*}[early_branches [tree_output [$load getInst]] $low $high $arrivals $choices]
        }
    }
    return $found
}

# Tree pins whose whole branch ends late, each with the lateness of its earliest register
# over the high end of the window.
proc late_branches {net high arrivals} {
    set found {}
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set span [branch_span $load $arrivals]
        if {$span eq ""} continue
        lassign $span first last
        if {$last <= $high} continue
        if {$first > $high} {
            lappend found [list $load [expr {$first - $high}]]
        } elseif {![dict exists $arrivals $load]} {
            lappend found {*}[late_branches [tree_output [$load getInst]] $high $arrivals]
        }
    }
    return $found
}

# Every net of a clock tree below a net, through buffers, inverters, delay cells and clock gates.
proc clock_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![is_tree_cell $inst] && ![is_clock_gate $inst]} continue
        set output [tree_output $inst]
        if {$output ne "NULL"} { lappend found {*}[clock_nets $output] }
    }
    return $found
}

# Cells of a clock tree below a net, each with its depth from that net, through buffers, inverters,
# delay cells and clock gates.
proc tree_depths {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![is_tree_cell $inst] && ![is_clock_gate $inst]} continue
        set output [tree_output $inst]
        if {$output eq "NULL"} continue
        lappend found [list $inst $depth]
        lappend found {*}[tree_depths $output [expr {$depth + 1}]]
    }
    return $found
}

# Slowest transition at the input pins on a net, in ns, at the current scene.
proc worst_load_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set slew [get_property [get_pins [string map {[ \\[ ] \\]} [pin_name $iterm]]] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

# Delay cells of the balance with their delay at the slow corner on the placement's estimates,
# in ns, and the choices of one or two of them, shortest first.
set delay_cells {sg13g2_buf_1 0.127 sg13g2_dlygate4sd1_1 0.233 sg13g2_dlygate4sd2_1 0.311 sg13g2_dlygate4sd3_1 0.598}
proc delay_choices {} {
    set choices {}
    foreach {first first_delay} $::delay_cells {
        lappend choices [list $first_delay [list $first]]
        foreach {second second_delay} $::delay_cells {
            if {$second_delay < $first_delay} continue
            lappend choices [list [expr {$first_delay + $second_delay}] [list $first $second]]
        }
    }
    return [lsort -real -index 0 $choices]
}

# Puts delay cells in front of a tree pin, at its cell, and returns them.
proc insert_delay_cells {pin cells} {
    set location [lmap value [[$pin getInst] getLocation] { microns $value }]
    set name [string map {[ \\[ ] \\]} [pin_name $pin]]
    set added {}
    foreach cell $cells {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location $location \
            -buffer_name clkbuf_delay -net_name clknet_delay
        lappend added [[driver_pin [$pin getNet]] getInst]
    }
    return $added
}
