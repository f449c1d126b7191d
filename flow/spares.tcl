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

# ISLAND SITES
# An island needs three adjacent rows that all run under its width, clear of other islands.
set islands {}
proc free_site {x y} {
    foreach island $::islands {
        lassign $island ix iy
        if {$x < $ix + $::island_width + 4 * $::site_width && $ix < $x + $::island_width + 4 * $::site_width
            && $y < $iy + $::island_height && $iy < $y + $::island_height} { return 0 }
    }
    return 1
}

# The island site nearest to a point, as {x y distance} of its lower left corner, with the
# distance taken from its centre.
proc nearest_site {target_x target_y} {
    set best ""
    set order [lsort -integer -index 0 [lmap y [lrange $::row_ys 0 end-2] {
        list [expr {abs($y + $::island_height / 2 - $target_y)}] $y
    }]]
    foreach item $order {
        lassign $item dy y
        if {$best ne "" && $dy >= [lindex $best 2]} break
        set index [lsearch -sorted -integer $::row_ys $y]
        set above [lrange $::row_ys $index [expr {$index + 2}]]
        if {[lindex $above 2] - $y != 2 * $::row_pitch} continue
        set spans {{-1e12 1e12}}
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
            if {![free_site $x $y]} continue
            set distance [expr {abs($x + $::island_width / 2 - $target_x) + $dy}]
            if {$best eq "" || $distance < [lindex $best 2]} { set best [list $x $y $distance] }
        }
    }
    return $best
}

# Parts of rows farther than the reach from every island centre, as {y x1 x2}, for the rows whose
# middle lies between low and high.
proc uncovered {{low -1e12} {high 1e12}} {
    set gaps {}
    set half [expr {$::row_pitch / 2}]
    foreach y $::row_ys {
        set middle [expr {$y + $half}]
        if {$middle < $low || $middle > $high} continue
        set spans {}
        foreach island $::islands {
            lassign $island ix iy
            set cx [expr {$ix + $::island_width / 2}]
            set left [expr {$::reach - abs($iy + $::island_height / 2 - $middle)}]
            if {$left >= 0} { lappend spans [list [expr {$cx - $left}] [expr {$cx + $left}]] }
        }
        set spans [lsort -integer -index 0 $spans]
        foreach segment [dict get $::segments $y] {
            lassign $segment start end
            set x $start
            foreach span $spans {
                lassign $span a b
                if {$a > $x} {
                    if {$a >= $end} break
                    lappend gaps [list $middle $x $a]
                }
                set x [expr {max($x, $b)}]
                if {$x >= $end} break
            }
            if {$x < $end} { lappend gaps [list $middle $x $end] }
        }
    }
    return $gaps
}

proc add_island {x y} {
    lappend ::islands [list $x $y]
}

# COVERING
# A lattice of island centres, one reach apart on a checkerboard, tiles the plane with diamonds
# of that radius. Each lattice point takes the nearest island site, and points over the SRAMs or
# the keep-out are dropped. Islands are then added where rows remain uncovered, each at the site
# that covers most of them, and removed where their neighbours cover their rows. The lattice is
# drawn a little tighter than the reach, to leave room for the sites, and several pitches and
# offsets are tried for the fewest islands.
proc uncovered_length {x y} {
    set total 0
    foreach gap [uncovered [expr {$y - $::reach}] [expr {$y + $::reach}]] {
        incr total [expr {[lindex $gap 2] - [lindex $gap 1]}]
    }
    return $total
}

proc cover {pitch offset_x offset_y} {
    set ::islands {}
    set core [[ord::get_db_block] getCoreArea]
    set start_x [expr {[$core xMin] + $offset_x}]
    set start_y [expr {[$core yMin] + $offset_y}]
    for {set b -1} {$start_y + $b * $pitch <= [$core yMax] + $pitch} {incr b} {
        for {set a [expr {$b % 2 ? -1 : -2}]} {$start_x + $a * $pitch <= [$core xMax] + $pitch} {incr a 2} {
            set target_x [expr {$start_x + $a * $pitch}]
            set target_y [expr {$start_y + $b * $pitch}]
            set site [nearest_site $target_x $target_y]
            if {$site ne "" && [lindex $site 2] <= $::reach - $pitch + $pitch / 4} { add_island {*}[lrange $site 0 1] }
        }
    }

    set shift [expr {$::reach / 2}]
    while {[llength [set gaps [uncovered]]]} {
        lassign [lindex $gaps 0] y x1 x2
        set before [uncovered_length $x1 $y]
        set best ""
        foreach {dx dy} [list $shift $shift 0 $shift -$shift $shift $shift 0 0 0 $shift -$shift] {
            set site [nearest_site [expr {$x1 + $dx}] [expr {$y + $dy}]]
            if {$site eq ""} continue
            lassign $site x y0
            if {abs($x + $::island_width / 2 - $x1) + abs($y0 + $::island_height / 2 - $y) > $::reach} continue
            add_island $x $y0
            set gain [expr {$before - [uncovered_length $x1 $y]}]
            set ::islands [lrange $::islands 0 end-1]
            if {$best eq "" || $gain > [lindex $best 0]} { set best [list $gain $x $y0] }
        }
        if {$best eq ""} {
            error [format "no spare island site within reach of the row at y %.2f um, x %.2f um" [microns $y] [microns $x1]]
        }
        add_island {*}[lrange $best 1 2]
    }

    foreach island [lreverse $::islands] {
        set kept $::islands
        set ::islands [lsearch -all -inline -not -exact $::islands $island]
        set middle [expr {[lindex $island 1] + $::island_height / 2}]
        if {[llength [uncovered [expr {$middle - $::reach}] [expr {$middle + $::reach}]]]} { set ::islands $kept }
    }
    return $::islands
}

set best ""
foreach scale {1.0 0.95 0.9 0.85} {
    set pitch [expr {round($reach * $scale)}]
    foreach offset_x {0 0.25 0.5 0.75} {
        foreach offset_y {0 0.25} {
            set found [cover $pitch [expr {round($offset_x * 2 * $pitch)}] [expr {round($offset_y * 2 * $pitch)}]]
            if {$best eq "" || [llength $found] < [llength $best]} { set best $found }
        }
    }
}
set islands $best
puts "spare islands: [llength $islands] cover every row"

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
    if {[llength $islands] > $count} {
        error "this outline needs [llength $islands] spare islands, the netlist holds $count"
    }

    # Islands left over go where the rows are farthest from an island.
    while {[llength $islands] < $count} {
        set best ""
        foreach y [lrange $row_ys 0 end-2] {
            if {([lsearch -sorted -integer $row_ys $y]) % 4} continue
            foreach segment [dict get $segments $y] {
                lassign $segment start end
                for {set x $start} {$x < $end} {incr x [expr {$reach / 8}]} {
                    set nearest 1e12
                    foreach island $islands {
                        lassign $island ix iy
                        set nearest [expr {min($nearest, abs($ix + $island_width / 2 - $x) + abs($iy - $y))}]
                    }
                    if {$best eq "" || $nearest > [lindex $best 0]} { set best [list $nearest $x $y] }
                }
            }
        }
        set site [nearest_site [lindex $best 1] [lindex $best 2]]
        if {$site eq ""} { error "no site left for a spare island" }
        add_island {*}[lrange $site 0 1]
    }

    set pairs {}
    for {set index 0} {$index < $count} {incr index} {
        set flops [lmap name {flop0 flop1} { $block findInst spare_${index}_$name }]
        if {"NULL" in $flops} { error "spare island $index has no flops flop0 and flop1" }
        set x [expr {([lindex [[lindex $flops 0] getLocation] 0] + [lindex [[lindex $flops 1] getLocation] 0]) / 2}]
        set y [expr {([lindex [[lindex $flops 0] getLocation] 1] + [lindex [[lindex $flops 1] getLocation] 1]) / 2}]
        foreach island $islands site [lsearch -all $islands *] {
            lassign $island ix iy
            lappend pairs [list [expr {abs($ix + $island_width / 2 - $x) + abs($iy + $island_height / 2 - $y)}] $index $site]
        }
    }
    set given {}
    set taken {}
    foreach pair [lsort -integer -index 0 $pairs] {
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
