source flow/settings.tcl
source $::env(OUTLINE_TCL)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set top $::env(TOP)

# The handed-off functional view, on this corner's libraries and parasitics alone, as the chip
# will read them.
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $::env(DB_IN)
read_spef $views/${top}_$corner.spef
read_sdc $views/${top}_func.sdc
set report [open $::env(INTEGRATION_DIR)/timing_$corner.txt w]
puts $report "corner $corner, [file tail $::env(DB_IN)] of outline $::env(OUTLINE), [file tail $views]/${top}_func.sdc"

# SLACK
puts $report [format "slack setup %.3f ns hold %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# CLOCK INSERTION DELAY
# The latency of a pin is the mean of the early and late arrival of the rising edge, from the
# clock's port. The SRAM clock pins are listed apart from the flip-flops.
foreach clock {core_clk apb_clk} {
    set flops {}
    set srams {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        with_output_to_variable text { report_arrival -digits 4 $pin }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising $clock arrival at $name"
        }
        set latency [expr {($early + $late) / 2}]
        if {[string match */A_CLK $name]} {
            lappend srams $latency
        } else {
            lappend flops $latency
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set earliest [tcl::mathfunc::min {*}$flops]
    set latest [tcl::mathfunc::max {*}$flops]
    puts $report [format "clock %s flip-flops %d latency mean %.3f earliest %.3f latest %.3f spread %.3f ns" \
        $clock [llength $flops] $mean $earliest $latest [expr {$latest - $earliest}]]
    if {[llength $srams]} {
        set first [tcl::mathfunc::min {*}$srams]
        set last [tcl::mathfunc::max {*}$srams]
        puts $report [format "clock %s srams %d latency earliest %.3f latest %.3f spread %.3f ns, %.3f to %.3f ns ahead of the flip-flops' mean" \
            $clock [llength $srams] $first $last [expr {$last - $first}] [expr {$mean - $last}] [expr {$mean - $first}]]
    }
}

# PORTS
# Times count from the clock's edge at the block's clock pin. An input's budget starts at the
# reference register's clock arrival, so the latest accepted arrival is the external delay's
# time plus the setup slack, and the earliest is the minimum external delay's time less the
# hold slack. An output gives its data arrival, with the port's 20 fF load.
proc path {ports side field} {
    with_output_to_variable text { report_checks -path_delay $side {*}$ports -digits 4 }
    set found [dict create]
    foreach {name pattern} {
        slack {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)}
        external {[-0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+input external delay}
        arrival {(-?[0-9.]+)\s+data arrival time}
    } {
        if {[regexp $pattern $text -> value]} { dict set found $name $value }
    }
    if {![dict exists $found $field] || ![dict exists $found slack]} {
        error "no $side path with $field for $ports"
    }
    list [dict get $found $field] [dict get $found slack]
}

foreach {group ports} {
    lane_inputs {in_valid[*] in_data[*]}
    apb_inputs {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}
} {
    lassign [path [list -from [get_ports $ports]] max external] external setup
    set latest [expr {$external + $setup}]
    lassign [path [list -from [get_ports $ports]] min external] external hold
    set earliest [expr {$external - $hold}]
    puts $report [format "input %s latest arrival %.3f ns (setup slack %.3f) earliest arrival %.3f ns (hold slack %.3f)" \
        $group $latest $setup $earliest $hold]
}

foreach {group ports} {
    lane_outputs {out_valid[*] out_data[*] status_*}
    apb_outputs {apb_prdata[*] apb_pready apb_pslverr irq_conflict}
} {
    lassign [path [list -to [get_ports $ports]] max arrival] latest setup
    lassign [path [list -to [get_ports $ports]] min arrival] earliest hold
    puts $report [format "output %s valid after %.3f ns (setup slack %.3f) held until %.3f ns (hold slack %.3f)" \
        $group $latest $setup $earliest $hold]
}

lassign [path [list -from [get_ports {core_rst_n apb_rst_n}]] max arrival] arrival slack
puts $report [format "reset pins to their clears %.3f ns (slack %.3f against the bound)" $arrival $slack]

# FILL MARGIN
# Metal fill adds capacitance to the signal wires. At the sign-off corners the parasitics are
# read again with 5, 10 and 20% more capacitance, by the SPEF's capacitance unit.
if {$corner in {slow fast}} {
    set scaled $::env(INTEGRATION_DIR)/fill_$corner.spef
    foreach more {5 10 20} {
        set source [open $views/${top}_$corner.spef]
        set target [open $scaled w]
        set unit ""
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT (\S+) PF$} $line -> unit]} {
                puts $target [format "*C_UNIT %.4f PF" [expr {$unit * (1 + $more / 100.0)}]]
                break
            }
            puts $target $line
        }
        if {$unit eq ""} { error "the SPEF has no *C_UNIT line" }
        fcopy $source $target
        close $source
        close $target
        read_spef $scaled
        puts $report [format "fill %d%% more capacitance, %.4f times nominal: slack setup %.3f ns hold %.3f ns" \
            $more [expr {$unit * (1 + $more / 100.0)}] \
            [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
    }
    file delete $scaled
}
close $report
