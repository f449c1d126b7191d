source flow/open.tcl

# GLOBAL PLACEMENT
# The cells take about a third of the free core. Each cell is padded by one site on either side
# to leave room for pin access on Metal2, and the target density is the padded fill plus ten
# points for the tree, repair and routing, so the logic spreads over the whole free core rather
# than packing under the SRAM block.
set padding 1
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area + 2.0 * $padding * $site_width * [$master getHeight]}]
    }
}
set core [$block getCoreArea]
lassign $keepout x1 y1 x2 y2
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout_area [expr {($x2 - $x1) * ($y2 - $y1) * $units * $units}]
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area - $keepout_area}]
set density [expr {round(100.0 * ($cell_area / $free_area + 0.10)) / 100.0}]
puts [format "placement: padded cells fill %.1f%% of the free core, target density %.2f" \
    [expr {100.0 * $cell_area / $free_area}] $density]
global_placement -timing_driven -routability_driven -density $density -pad_left $padding -pad_right $padding
global_connect

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v

# CHECKS
# The scan inputs stay open until the chains are stitched.
set open_scan_inputs 1
source flow/checks.tcl
