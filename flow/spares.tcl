# SPARE ISLANDS
# The base outline creates the spare cells and both outlines place them on their own rows, so the
# narrow outline, which reads the base outline's stitched netlist, carries the same spares.
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($spare_distance * $units)}]

# ROWS
set segments {}
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
    set site_width [[$row getSite] getWidth]
    set row_pitch [$box dy]
}
set row_ys [lsort -integer [dict keys $segments]]
dict for {y list} $segments { dict set segments $y [lsort -integer -index 0 $list] }

# ISLAND LAYOUT
# One tie cell drives at most max_fanout pins. Logic inputs and the flops' D are tied low, the
# flops' RESET_B and the gate's GATE high.
set members {}
set low_pins 2
foreach {kind master count} $spare_cells {
    for {set n 0} {$n < $count} {incr n} { lappend members $kind$n $master }
    if {$kind in {flop diode}} continue
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr low_pins $count }
    }
}
set ties {}
for {set n 0} {$n < ($low_pins + $max_fanout - 1) / $max_fanout} {incr n} { lappend ties tielo$n sg13g2_tielo }
lappend ties tiehi0 sg13g2_tiehi
set members [concat [lrange $members 0 3] [list gate $spare_gate] $ties [lrange $members 4 end]]

# The cells fill three rows, each with a free site on either side for pin access, as placement
# pads the logic. The width is the narrowest that fits them in three rows, and the island's centre
# is that of its cells.
proc pack {members limit} {
    set offsets {}
    set width 0
    set row 0
    set x 0
    foreach {name master} $members {
        set size [expr {[[[ord::get_db] findMaster $master] getWidth] + 2 * $::site_width}]
        if {$x > 0 && $x + $size > $limit} {
            incr row
            set x 0
        }
        dict set offsets $name [list [expr {$x + $::site_width}] $row]
        incr x $size
        set width [expr {max($width, $x)}]
    }
    list [expr {$row + 1}] $offsets $width
}
set island_width 0
foreach {name master} $members {
    incr island_width [expr {[[$db findMaster $master] getWidth] + 2 * $site_width}]
}
set island_width [expr {($island_width / 3 / $site_width) * $site_width}]
while {[lindex [pack $members $island_width] 0] > 3} { incr island_width $site_width }
lassign [pack $members $island_width] count offsets island_width
set island_height [expr {3 * $row_pitch}]

# ZONES
# No island goes into an SRAM channel, within spare_mouth of a channel's mouth, into the gap foot
# or the keep-out. The column gap takes an island only where its own rows are out of reach of
# every other site. Rows are already cut under the SRAMs, their halo and the keep-out.
proc dbu_of {value} { expr {round($value * $::units)} }
set srams [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set sram_boxes [lmap sram $srams { set box [$sram getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set block_bottom [tcl::mathfunc::min {*}[lmap box $sram_boxes { lindex $box 1 }]]
set columns [lsort -integer -unique [lmap box $sram_boxes { lindex $box 0 }]]
set west_right [tcl::mathfunc::max {*}[lmap box $sram_boxes { if {[lindex $box 0] != [lindex $columns 0]} continue; lindex $box 2 }]]
set east_left [lindex $columns end]
set core [$block getCoreArea]
set gap_zone [list $west_right [expr {$block_bottom - [dbu_of $gap_foot_depth]}] $east_left [$core yMax]]
set foot_zone [list $west_right [expr {$block_bottom - [dbu_of $gap_foot_depth]}] $east_left \
    [expr {$block_bottom + [dbu_of $gap_foot_rows]}]]

set closed_zones [list $foot_zone]
set mouth [dbu_of $spare_mouth]
foreach low $sram_boxes {
    foreach high $sram_boxes {
        lassign $low x1 - x2 y1
        lassign $high hx1 y2
        if {$hx1 != $x1 || abs($y2 - $y1 - [dbu_of $sram_channel]) > $units} continue
        lappend closed_zones [list $x1 $y1 $x2 $y2]
        foreach x [list $x1 $x2] {
            lappend closed_zones [list [expr {$x - $mouth}] [expr {$y1 - $mouth}] [expr {$x + $mouth}] [expr {$y2 + $mouth}]]
        }
    }
}
lassign $keepout x1 y1 x2 y2
lappend closed_zones [lmap value [list $x1 $y1 [expr {$x2 + $keepout_margin}] [expr {$y2 + $keepout_margin}]] { dbu_of $value }]
puts "spare zones: [expr {[llength $closed_zones] - 2}] channels and mouths, the gap foot and the keep-out closed"

proc overlaps {box x y} {
    lassign $box x1 y1 x2 y2
    expr {$x < $x2 && $x1 < $x + $::island_width && $y < $y2 && $y1 < $y + $::island_height}
}

# ISLAND SITES
# An island needs three adjacent rows that all run under its width, clear of other islands and of
# the closed zones.
set islands {}
proc free_site {x y open_gap} {
    foreach zone $::closed_zones { if {[overlaps $zone $x $y]} { return 0 } }
    if {!$open_gap && [overlaps $::gap_zone $x $y]} { return 0 }
    foreach island $::islands {
        lassign $island ix iy
        if {$x < $ix + $::island_width + 4 * $::site_width && $ix < $x + $::island_width + 4 * $::site_width
            && $y < $iy + $::island_height && $iy < $y + $::island_height} { return 0 }
    }
    return 1
}

# The island site whose centre lies nearest to a point, as {x y distance} of its lower left
# corner. Sites slide along each span in steps of an island width to get past closed zones.
proc nearest_site {target_x target_y {open_gap 0}} {
    set best ""
    set order [lsort -real -index 0 [lmap y [lrange $::row_ys 0 end-2] {
        list [expr {abs($y + $::island_height / 2 - $target_y)}] $y
    }]]
    foreach item $order {
        lassign $item dy y
        if {$best ne "" && $dy >= [lindex $best 2]} break
        set index [lsearch -sorted -integer $::row_ys $y]
        set above [lrange $::row_ys $index [expr {$index + 2}]]
        if {[lindex $above 2] - $y != 2 * $::row_pitch} continue
        set spans {{-1000000000 1000000000}}
        foreach row_y $above {
            set next {}
            foreach span $spans {
                lassign $span a b
                foreach segment [dict get $::segments $row_y] {
                    lassign $segment c d
                    if {max($a, $c) < min($b, $d)} { lappend next [list [expr {max($a, $c)}] [expr {min($b, $d)}]] }
                }
            }
            set spans $next
        }
        foreach span $spans {
            lassign $span a b
            if {$b - $a < $::island_width} continue
            set x [expr {$target_x - $::island_width / 2}]
            set x [expr {min(max($x, $a), $b - $::island_width)}]
            set x [expr {$a + (($x - $a) / $::site_width) * $::site_width}]
            foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16} {
                set candidate [expr {$x + $step * ($::island_width + 4 * $::site_width)}]
                if {$candidate < $a || $candidate + $::island_width > $b} continue
                set distance [expr {hypot($candidate + $::island_width / 2 - $target_x, $dy)}]
                if {$best ne "" && $distance >= [lindex $best 2]} continue
                if {![free_site $candidate $y $open_gap]} continue
                set best [list $candidate $y $distance]
                break
            }
        }
    }
    return $best
}

# Distance from an island's centre to the nearest point of a row segment, whose line is the
# middle of its row.
proc segment_distance {island y x1 x2} {
    lassign $island ix iy
    set cx [expr {$ix + $::island_width / 2}]
    set cy [expr {$iy + $::island_height / 2}]
    set dx [expr {max($x1 - $cx, 0, $cx - $x2)}]
    expr {hypot($dx, $y + $::row_pitch / 2 - $cy)}
}

# Row segments farther than the reach from every island, as {y x1 x2}.
proc uncovered {} {
    set gaps {}
    foreach y $::row_ys {
        foreach segment [dict get $::segments $y] {
            lassign $segment x1 x2
            set reached 0
            foreach island $::islands {
                if {[segment_distance $island $y $x1 $x2] <= $::reach} { set reached 1; break }
            }
            if {!$reached} { lappend gaps [list $y $x1 $x2] }
        }
    }
    return $gaps
}

# COVERING
# Islands first take the sites nearest to the points of a staggered lattice over the core, with
# a pitch that gives about the wanted count. Points with no open site within half a pitch are
# dropped. Islands are then added for each row segment still out of reach, on the site that
# leaves the fewest segments uncovered, the column gap being opened only for its own rows.
proc lattice {pitch} {
    set ::islands {}
    set core [[ord::get_db_block] getCoreArea]
    set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
    set lines [expr {max(1, round(double([$core dy]) / $pitch))}]
    set step_x [expr {double([$core dx]) / $columns}]
    set step_y [expr {double([$core dy]) / $lines}]
    for {set j 0} {$j < $lines} {incr j} {
        set shift [expr {$j % 2 ? 0.25 : 0.75}]
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {round([$core xMin] + ($i + $shift) * $step_x)}]
            set y [expr {round([$core yMin] + ($j + 0.5) * $step_y)}]
            set site [nearest_site $x $y]
            if {$site ne "" && [lindex $site 2] <= $pitch / 2} { lappend ::islands [lrange $site 0 1] }
        }
    }
    return [llength $::islands]
}

proc fill_in {} {
    set added 0
    while {[llength [set gaps [uncovered]]]} {
        lassign [lindex $gaps 0] y x1 x2
        set in_gap [expr {$x1 >= [lindex $::gap_zone 0] && $x2 <= [lindex $::gap_zone 2]}]
        set middle [expr {($x1 + $x2) / 2}]
        set best ""
        foreach dy [list [expr {$::reach * 0.9}] [expr {$::reach / 2}] 0 [expr {-$::reach / 2}]] {
            foreach target_x [list $middle $x1 $x2] {
                set site [nearest_site $target_x [expr {$y + $dy}] $in_gap]
                if {$site eq ""} continue
                if {[segment_distance [lrange $site 0 1] $y $x1 $x2] > $::reach} continue
                lappend ::islands [lrange $site 0 1]
                set left [llength [uncovered]]
                set ::islands [lrange $::islands 0 end-1]
                if {$best eq "" || $left < [lindex $best 0]} { set best [list $left {*}[lrange $site 0 1]] }
            }
        }
        if {$best eq ""} {
            error [format "no spare island site within reach of the row at y %.2f um, x %.2f to %.2f um" \
                [microns $y] [microns $x1] [microns $x2]]
        }
        lappend ::islands [lrange $best 1 2]
        incr added
    }
    return $added
}

# The pitch is searched for the largest lattice that, with the islands added after it, stays
# within the count.
proc cover {count} {
    set core [[ord::get_db_block] getCoreArea]
    set low [expr {sqrt(double([$core dx]) * [$core dy] / ($count * 4))}]
    set high [expr {sqrt(double([$core dx]) * [$core dy])}]
    set best ""
    for {set n 0} {$n < 14} {incr n} {
        set pitch [expr {($low + $high) / 2}]
        lattice $pitch
        fill_in
        if {[llength $::islands] <= $count} {
            set high $pitch
            if {$best eq "" || [llength $::islands] > [llength $best]} { set best $::islands }
        } else {
            set low $pitch
        }
    }
    if {$best eq ""} { error "no covering with $count spare islands or fewer" }
    set ::islands $best
}

# Islands left over go where a row point lies farthest from every island.
proc spread_rest {count} {
    while {[llength $::islands] < $count} {
        set best ""
        foreach y [lrange $::row_ys 0 end-2] {
            if {([lsearch -sorted -integer $::row_ys $y]) % 4} continue
            foreach segment [dict get $::segments $y] {
                lassign $segment start end
                for {set x $start} {$x <= $end} {incr x [expr {$::reach / 8}]} {
                    set nearest 1e12
                    foreach island $::islands {
                        set nearest [expr {min($nearest, [segment_distance $island $y $x $x])}]
                    }
                    if {$best eq "" || $nearest > [lindex $best 0]} { set best [list $nearest $x $y] }
                }
            }
        }
        set site [nearest_site [lindex $best 1] [lindex $best 2]]
        if {$site eq ""} { error "no site left for a spare island" }
        lappend ::islands [lrange $site 0 1]
    }
}

if {!$::env(KEEP_CHAINS)} {
    cover $spare_islands
    spread_rest $spare_islands
}

# Islands sort by row and then from west to east.
set islands [lsort -integer -index 1 [lsort -integer -index 0 $islands]]

# SPARE CELLS
proc spare_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

if {!$::env(KEEP_CHAINS)} {
    if {[llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]]} {
        error "the netlist already holds spare cells"
    }
    set clock [[$block findBTerm core_clk] getNet]
    set scan_enable [[$block findBTerm scan_en] getNet]
    foreach island $islands index [lsearch -all $islands *] {
        set prefix spare_$index
        foreach {name master} $members {
            odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name
        }
        set low {}
        foreach {name master} $members {
            set inst [$block findInst ${prefix}_$name]
            if {$name eq "gate"} {
                [$inst findITerm CLK] connect $clock
                [$inst findITerm SCE] connect $scan_enable
                [$inst findITerm GCLK] connect [spare_net ${prefix}_clock]
                [$inst findITerm GATE] connect [spare_net ${prefix}_high0]
            } elseif {[string match flop* $name]} {
                [$inst findITerm CLK] connect [spare_net ${prefix}_clock]
                [$inst findITerm SCE] connect $scan_enable
                [$inst findITerm Q] connect [spare_net ${prefix}_${name}_q]
                [$inst findITerm RESET_B] connect [spare_net ${prefix}_high0]
                lappend low [$inst findITerm D]
            } elseif {![string match tie* $name] && ![string match diode* $name]} {
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} { lappend low $iterm }
                }
            }
        }
        foreach iterm $low index [lsearch -all $low *] {
            $iterm connect [spare_net ${prefix}_low[expr {$index / $max_fanout}]]
        }
        foreach {name master} $ties {
            set level [string range $name 3 4]
            set port [expr {$level eq "lo" ? "L_LO" : "L_HI"}]
            set net ${prefix}_[expr {$level eq "lo" ? "low" : "high"}][string range $name 5 end]
            [[$block findInst ${prefix}_$name] findITerm $port] connect [$block findNet $net]
        }
    }
} else {
    # The narrow outline gives each island of the netlist the site nearest to where global
    # placement put its flops, so that the kept chains stay short.
    set count [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_*_gate]]
    if {$count == 0} { error "the kept netlist holds no spare islands" }
    cover $count
    spread_rest $count

    set pairs {}
    for {set index 0} {$index < $count} {incr index} {
        set flops [lmap name {flop0 flop1} { $block findInst spare_${index}_$name }]
        if {"NULL" in $flops} { error "spare island $index has no flops flop0 and flop1" }
        set x [expr {([lindex [[lindex $flops 0] getLocation] 0] + [lindex [[lindex $flops 1] getLocation] 0]) / 2}]
        set y [expr {([lindex [[lindex $flops 0] getLocation] 1] + [lindex [[lindex $flops 1] getLocation] 1]) / 2}]
        foreach island $islands site [lsearch -all $islands *] {
            lassign $island ix iy
            lappend pairs [list [expr {hypot($ix + $island_width / 2 - $x, $iy + $island_height / 2 - $y)}] $index $site]
        }
    }
    set given {}
    set taken {}
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair distance index site
        if {[dict exists $given $index] || [dict exists $taken $site]} continue
        dict set given $index $site
        dict set taken $site 1
    }
    set islands [lmap index [lsort -integer [dict keys $given]] { lindex $islands [dict get $given $index] }]
}

# PLACEMENT
# The islands are fixed, so legalisation and the repairs place the logic around them. The logic
# spares and their ties are kept from the repairs now, the flops and gates only once the clock
# tree is built, since the tree builder does not touch a cell marked so.
foreach island $islands index [lsearch -all $islands *] {
    lassign $island x y
    foreach {name master} $members {
        set inst [$block findInst spare_${index}_$name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            error "spare island $index has no $master named spare_${index}_$name"
        }
        lassign [dict get $offsets $name] dx row
        set row_y [lindex $row_ys [expr {[lsearch -sorted -integer $row_ys $y] + $row}]]
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation [expr {$x + $dx}] $row_y
        $inst setPlacementStatus FIRM
        if {[string match flop* $name] || $name eq "gate"} continue
        $inst setDoNotTouch 1
        if {[string match tie* $name]} {
            [[lindex [lmap iterm [$inst getITerms] { if {[$iterm getIoType] ne "OUTPUT"} continue; set iterm }] 0] getNet] setDoNotTouch 1
        }
    }
}
set placed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill* [[$inst getMaster] getName]]} { incr placed }
}
set spares [expr {[llength $islands] * [llength $members] / 2}]
puts [format "spare cells: %d islands of %d cells, %.1f x %.1f um, %d cells, %.2f%% of %d" \
    [llength $islands] [expr {[llength $members] / 2}] [microns $island_width] [microns $island_height] \
    $spares [expr {100.0 * $spares / $placed}] $placed]
if {[llength [uncovered]]} { error "rows left farther than $spare_distance um from a spare island" }

set worst 0
foreach y $row_ys {
    foreach segment [dict get $segments $y] {
        set nearest [tcl::mathfunc::min {*}[lmap island $islands { segment_distance $island $y {*}$segment }]]
        set worst [expr {max($worst, $nearest)}]
    }
}
set in_gap [llength [lmap island $islands { if {![overlaps $gap_zone {*}$island]} continue; set island }]]
puts [format "spare spread: worst row segment %.1f um from an island, %d islands in the column gap" \
    [microns $worst] $in_gap]
