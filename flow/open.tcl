# Libraries, the previous stage's database and the constraints.
source flow/settings.tcl
source $::env(OUTLINE_TCL)

# From the clock tree on, both modes are timed at the slow and the fast corner.
set all_scenes [expr {[info exists ::env(SDC_SHIFT)] && $::env(SDC_SHIFT) ne ""}]
set libs [expr {$all_scenes ? [concat $slow_libs $fast_libs] : $slow_libs}]
foreach lib $libs { read_liberty $lib }
read_db $::env(DB_IN)
if {[info exists ::env(OPT_HOOK)] && $::env(OPT_HOOK) ne ""} { source $::env(OPT_HOOK) }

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
proc read_constraints {} {
    if {$::all_scenes} {
        read_sdc -mode func $::env(SDC)
        read_sdc -mode shift $::env(SDC_SHIFT)
    } else {
        read_sdc $::env(SDC)
    }
}
read_constraints
if {$all_scenes} {
    define_scene func_slow -mode func -liberty $slow_libs
    define_scene func_fast -mode func -liberty $fast_libs
    define_scene shift_slow -mode shift -liberty $slow_libs
    define_scene shift_fast -mode shift -liberty $fast_libs
    set_scene func_slow
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ""
    rename ::sdc_$command $command
}

source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
