# The route runs in a scratch session read from the DEF. Every net whose pins did not change keeps
# its wires as special wires, which the router neither moves nor reroutes, and only the changed
# nets' wires are written out for flow/metal_splice.py.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
source $rc_script

# CHANGED NETS
set changed {}
set file [open $::env(CHANGED_NETS)]
foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    lassign [regexp -all -inline {\S+} $line] name kind
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the database" }
    if {$kind ni {new gained lost}} { error "unknown kind of change $kind of net $name" }
    dict set changed $name $net
}
close $file

# GLOBAL ROUTE
# Every net is routed globally with release 1.2's layer adjustments (read from flow/groute.tcl), so
# that the changed nets' guides follow the room that the other nets leave. A global route of the
# changed nets alone saw the held wires as free tracks, and the router then ran their wires up to
# five times their length on Metal2 around the held Metal3 in the narrow outline.
set file [open flow/groute.tcl]
foreach line [regexp -all -inline -line {^set_global_routing_layer_adjustment \S+ \S+$} [read $file]] { eval $line }
close $file
set_routing_layers -signal Metal2-Metal5
foreach name [dict keys $changed] {
    set wire [[dict get $changed $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set_net_routing -layers Metal2-Metal4 $name
}
global_route -critical_nets_percentage 0 -congestion_report_file $reports/congestion.rpt -verbose

# HELD WIRES
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $changed [$net getName]]} continue
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special_wire [$shape getTechVia] $x $y NONE
        } else {
            odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "held [llength $held] nets with $shapes shapes as special wires, [dict size $changed] nets to route"

# DETAILED ROUTE
# The changed nets have no wires from Via4 up in release 1.2 (flow/eco_taps.py and
# flow/metal_connect.tcl choose them so) and stay on Metal2 to Metal4. Antennas on their new wires
# are cured by bridges of metal, which add no cell.
detailed_route -no_timing -bridge_antennas -output_drc $reports/route_drc.rpt -droute_time_limit 1800 -verbose 1
drt::check_drc -output_file $reports/drc.rpt
set violations 0
if {[file exists $reports/drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/drc.rpt]]]
}
puts "router violations $violations"

# CHANGED NETS' WIRES
# The held nets' special wires are dropped again, so that the DEF carries only the new wires.
foreach net $held {
    odb::dbNet_destroySWires $net
}
write_def $::env(STAGE_DIR)/routed.def
if {$violations} { error "$violations router violations" }
