source flow/open.tcl

set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH
# We expect about 0.11 W (0.09 A at 1.2 V): some 60 mW of logic and up to 5.8 mW for each SRAM
# access. The block is fed over its TopMetal1 straps, so the drop is in what lies below them.
# A Metal1 rail (0.44 um, 0.31 ohm/um) carries at most 0.1 uA/um, and halfway between straps
# of its net 150 um apart it drops 0.1 uA/um * 0.31 ohm/um * (150 um)^2 / 8, about 0.1 mV.
# An SRAM write (4.9 mA over 784 um) on a 3 um Metal5 strap (0.034 ohm/um) fed every 150 um
# drops about 0.6 mV. Both are far inside the 36 mV limit, so the pitch is set by the signal
# tracks that each via stack costs: 4 um straps every 75 um take about 5% of Metal2 to Metal4.

# CORE GRID
# TopMetal1 straps run north-south and are the block's supply pins. The rails reach them through
# via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 150.0 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# LOGIC BAND STRAPS
# Metal5 straps run west-east over the logic band every 40 rows, VDD and VSS 19 rows apart,
# from the first row above the keep-out to below the SRAM block. Each is 1 um wide and lies
# midway between two followpins. A strap over a rail, or close beside one, leaves that rail
# without its via stack to TopMetal1, which pdngen reports as a channel it cannot repair
# (PDN-0179). A Metal1 to Metal5 connection along a rail would instead stack vias over its whole
# length and close Metal2 to Metal4 across the die.
set sram_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    expr {[[$inst getBBox] yMin] / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}]]
set band_pitch [expr {40 * $row_height}]
set band_spacing [expr {19 * $row_height - 1.0}]
set first_row [expr {int(ceil(([lindex $keepout 3] + $keepout_margin - $core_margin_y) / $row_height)) + 1}]
set band_offset [expr {($first_row + 0.5) * $row_height}]
set band_straps [expr {int(($sram_bottom - $sram_halo - $core_margin_y - $band_offset - $band_spacing - 1.0) / $band_pitch) + 1}]
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch $band_pitch -spacing $band_spacing \
    -offset $band_offset -starts_with POWER -number_of_straps $band_straps
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM pins VDD!, VDDARRAY! and VSS! run north-south on Metal4. Three pairs of Metal5 straps
# every 20 um cross each SRAM, so that in either orientation one VDD strap lies over VDDARRAY!
# and two over VDD!. Metal5 is the only signal layer across the SRAMs, so no more are drawn.
define_pdn_grid -name sram -macro -cells $sram_cell -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# VIA STACKS BESIDE THE SRAM COLUMNS
# The words of the channels' mouths run north-south along the sides of the two SRAM columns and
# on south to the accumulators and the readout. Each rail's via stack under a TopMetal1 strap
# closes about 8 Metal4 and 4 Metal2 tracks of the gcell column that the strap crosses, and the
# last global routes of this release overflowed by 2 to 6 tracks in the gcell columns beside
# the east column's east edge, the strap's among them (x = 2,109.6 to 2,145.6 um). A strap
# whose centre lies within stack_free_width of a column's side, and not over an SRAM, loses its
# via stacks to the rails along its whole length. The rails are fed by the other straps of
# their net that they cross, which adds well under 1 mV of drop; every rail keeps at least one
# stack, which is checked here.
set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
set stack_free_width [expr {round(40.0 * $dbu_per_um)}]
set column_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend column_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
set column_edges [lsort -integer -unique $column_edges]
set removed 0
set freed_straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach edge $column_edges {
                # Straps over an SRAM feed it through the SRAM grid and are left alone.
                set inside 0
                foreach inst [$block getInsts] {
                    if {[[$inst getMaster] isBlock] && $centre > [[$inst getBBox] xMin] && $centre < [[$inst getBBox] xMax]} {
                        set inside 1
                        break
                    }
                }
                if {!$inside && abs($centre - $edge) <= $stack_free_width} {
                    lappend straps [list [$box xMin] [$box xMax]]
                    break
                }
            }
        }
    }
    foreach strap [lsort -unique $straps] {
        lassign $strap x1 x2
        lappend freed_straps [format "%s at %.2f um" [$net getName] [expr {($x1 + $x2) / 2.0 / $dbu_per_um}]]
        set doomed {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$x < $x1 || $x > $x2} continue
                # Only the rails' stacks go: vias that pdngen names by the strap's and the rail's
                # widths (4 and 0.44 um), and the Metal5 pads that it adds to them for the
                # minimum area. The vias from Metal5 straps to TopMetal1 stay.
                if {[$box isVia]} {
                    if {![string match via*_4000_440_* [[$box getBlockVia] getName]]} continue
                } elseif {[$box getWireShapeType] ne "DRCFILL"} {
                    continue
                }
                lappend doomed $box
            }
        }
        foreach box $doomed {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "grid: $removed shapes of rail stacks removed under [llength $freed_straps] straps beside the SRAM columns: [join $freed_straps {, }]"

source flow/rail_stacks.tcl
check_rail_stacks $block

# KEEP-OUT
# The straps above Metal4 may cross the keep-out, but no other shape and no via may enter it.
lassign [lmap value $keepout { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }] x1 y1 x2 y2
set intruders {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
            if {![$box isVia] && [[$box getTechLayer] getName] in {Metal5 TopMetal1}} continue
            lappend intruders [list [$net getName] [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}] \
                                   [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[llength $intruders]} { error "grid shapes in the keep-out: [lrange $intruders 0 9]" }

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
