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
