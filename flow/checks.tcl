# Run at the end of global placement, stitching and detailed placement: any finding stops the flow.
set block [ord::get_db_block]
foreach {flag default} {open_scan_inputs 0 cells_legal 0} {
    if {![info exists ::$flag]} { set ::$flag $default }
}
set failures {}

# CONSTRAINTS
if {[llength $::unmatched]} {
    lappend failures "constraints that match nothing: [join $::unmatched {; }]"
}

with_output_to_variable setup {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
# Before stitching, the open scan inputs are the only endpoints allowed to be unconstrained.
if {$::open_scan_inputs} {
    set kept {}
    foreach line [split $setup "\n"] {
        if {[regexp {^\s+(\S+)/SCD$} $line -> name] && [[[$block findInst $name] findITerm SCD] getNet] eq "NULL"} continue
        if {[regexp {unconstrained endpoints} $line]} continue
        lappend kept $line
    }
    set setup [join $kept "\n"]
}
# Input ports that nothing reads (reserved lane bits, unused address and data bits) have no
# endpoint to constrain, and are left out.
set kept {}
foreach line [split $setup "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name] && [set port [$block findBTerm $name]] ne "NULL"
        && [llength [[$port getNet] getITerms]] == 0} continue
    lappend kept $line
}
if {[llength [lsearch -all -regexp $kept {^\s+\S}]] == 0} {
    set kept [lsearch -all -inline -not -regexp $kept {unconstrained endpoints}]
}
set setup [join $kept "\n"]
if {[string trim $setup] ne ""} { lappend failures "check_setup:\n$setup" }


# MACROS
# Every SRAM is fixed in its orientation, on the manufacturing grid, inside the core, clear of
# the keep-out and of every other SRAM.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
lassign [lmap value $keepout { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }] kx1 ky1 kx2 ky2
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM FIXED LOCKED}} { lappend failures "$name is not fixed" }
    if {[$macro getOrient] ni {R0 MX}} { lappend failures "$name has orientation [$macro getOrient]" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "$name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMax] > $kx1 && [$box xMin] < $kx2 && [$box yMax] > $ky1 && [$box yMin] < $ky2} {
        lappend failures "$name enters the keep-out"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set obox [$other getBBox]
        if {[$box xMax] > [$obox xMin] && [$box xMin] < [$obox xMax] && [$box yMax] > [$obox yMin] && [$box yMin] < [$obox yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 16} { lappend failures "[llength $macros] macros, expected 16" }

# SUPPLIES
global_connect
# Cells are only on their rails once legalised, so before that the grid is checked with the
# macros alone.
set grid_options [expr {$::cells_legal ? "" : "-floorplanning"}]
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net {*}$grid_options } message]} { lappend failures "check_power_grid $net: $message" }
}
set unsupplied {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unsupplied]} {
    lappend failures "[llength $unsupplied] supply pins not on their net, such as [lrange $unsupplied 0 4]"
}

# PLACEMENT
if {$::cells_legal} {
    if {[catch { check_placement -verbose } message]} { lappend failures "check_placement: $message" }
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $kx1 && [$box xMin] < $kx2 && [$box yMax] > $ky1 && [$box yMin] < $ky2} {
            lappend inside [$inst getName]
        }
    }
    if {[llength $inside]} { lappend failures "cells in the keep-out: [lrange $inside 0 9]" }
}

if {[llength $failures]} {
    foreach failure $failures { puts "CHECK FAILED: $failure" }
    error "[llength $failures] checks failed"
}
puts "checks passed: constraints, macros, supplies"
