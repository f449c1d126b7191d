# Libraries, the previous stage's database and the constraints.
source flow/settings.tcl
source $::env(OUTLINE_TCL)

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(DB_IN)

# Queries in the constraints that find nothing are kept for the checks after placement.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::sdc_COMMAND {*}$args]
        if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ""
    rename ::sdc_$command $command
}

source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
