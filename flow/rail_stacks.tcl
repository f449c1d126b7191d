# RAIL STACK CHECK
# Every rail segment must still reach TopMetal1 through a stack of its own net.
proc check_rail_stacks {block} {
    set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
    set orphans {}
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        set stacks {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal1"} {
                    lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
                set fed 0
                foreach stack $stacks {
                    lassign $stack x y
                    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set fed 1; break }
                }
                if {!$fed} { lappend orphans [format "%s rail (%.2f %.2f)-(%.2f %.2f)" [$net getName] \
                    [expr {[$box xMin] / double($dbu_per_um)}] [expr {[$box yMin] / double($dbu_per_um)}] \
                    [expr {[$box xMax] / double($dbu_per_um)}] [expr {[$box yMax] / double($dbu_per_um)}]] }
            }
        }
    }
    if {[llength $orphans]} { error "[llength $orphans] rails without a via stack, such as [lrange $orphans 0 4]" }
}

# LOGIC BAND STACKS
# At every strap column the rails' stacks take two to four tracks of Metal3 and of Metal5 in each
# gcell, and in a logic band as short as the narrow outline's the crossbar's west-east words
# overflow there. Every second strap of each net then keeps its rails' stacks only above the
# band, so a rail of the band is fed every 300 um, which adds well under 1 mV of drop. The stacks
# are taken off at the global route, so that placement and the clock tree see the full grid.
proc thin_band_stacks {block step band_top} {
    set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
    set thinned 0
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        set centres {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
        set centres [lsort -integer -unique $centres]
        set doomed {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box yMax] > $band_top * $dbu_per_um} continue
                # The rails' stacks are the vias that pdngen names by the strap's and the rail's
                # widths (4 and 0.44 um), with the Metal5 pads that it adds to them.
                if {[$box isVia]} {
                    if {![string match via*_4000_440_* [[$box getBlockVia] getName]]} continue
                } elseif {[$box getWireShapeType] ne "DRCFILL"} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set index 0
                foreach centre $centres {
                    if {abs($centre - $x) <= 2 * $dbu_per_um} break
                    incr index
                }
                if {$index < [llength $centres] && $index % $step} { lappend doomed $box }
            }
        }
        foreach box $doomed {
            odb::dbSBox_destroy $box
            incr thinned
        }
    }
    puts [format "rail stacks: %d shapes removed below %.2f um, one strap in %d of each net keeps them" $thinned $band_top $step]
}
