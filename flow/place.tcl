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

# CHANNEL FENCES
# The wire model of global placement does not see that the SRAMs close Metal1 to Metal4, so it
# leaves logic of other banks and of the readout in the channels, where every wire must pass a
# channel mouth. The cells in a channel that are joined to its SRAM pins are fenced into the
# channel, and placement goes on from the present places, so the rest leave. The fences are
# removed again, so that later buffers may use the channels.
proc joined {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}
set fences {}
set pairs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {^banks\\?\[(\d+)} [$inst getName] -> bank
    dict lappend pairs $bank $inst
}
dict for {bank srams} $pairs {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams] low high
    set box [list [[$low getBBox] xMin] [[$low getBBox] yMax] [[$low getBBox] xMax] [[$high getBBox] yMin]]
    lassign $box x1 y1 x2 y2
    set inside {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { dict set inside $inst 1 }
    }
    set own {}
    foreach sram $srams {
        foreach inst [joined $sram] { if {[dict exists $inside $inst]} { dict set own $inst 1 } }
    }
    # A tie cell whose every load is a pin of the pair's SRAMs is fenced wherever it was placed:
    # ties left below the block ran their nets up the block's sides to the channel (three of the
    # 20 wires across the gcell edge at the south-east corner of bank 4 that still overflowed).
    set ties 0
    foreach sram $srams {
        foreach inst [joined $sram] {
            if {![string match tie_* [$inst getName]] || [dict exists $own $inst]} continue
            set others 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach load [$net getITerms] {
                    if {[$load getInst] ne $inst && [$load getInst] ni $srams} { incr others }
                }
            }
            if {!$others} {
                dict set own $inst 1
                incr ties
            }
        }
    }
    set region [odb::dbRegion_create $block channel_$bank]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region channel_$bank]
    foreach inst [dict keys $own] { $group addInst $inst }
    puts [format "channel of bank %s: %d cells, %d joined to its SRAMs, %d tie cells of its SRAMs from outside" \
        $bank [dict size $inside] [expr {[dict size $own] - $ties}] $ties]
    lappend fences $region $group
}
global_placement -incremental -timing_driven -routability_driven -density $density -pad_left $padding -pad_right $padding
foreach {region group} $fences {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# The read registers and selects that the floorplan fixed in the channels may now be legalised
# with the rest.
set released 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "FIRM"} continue
    $inst setPlacementStatus PLACED
    incr released
}
puts "read registers and selects released: $released"
global_connect

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v

# CHECKS
# The scan inputs stay open until the chains are stitched.
set open_scan_inputs 1
source flow/checks.tcl
