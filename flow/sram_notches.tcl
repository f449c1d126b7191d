# SRAM PIN NOTCHES
# The SRAM's abstract ends each Metal2 pin 0.26 um inside the macro and leaves the band up to its
# Metal2 obstruction at 0.52 um open, while the SRAM's layout carries the pin's Metal2 on through
# that band (flow/sram_pins.py lists that metal). The router may end a wire of a pin's net in the
# band, 0.11 um beside that metal: the layout then has a Metal2 notch under the kit's space and
# notch rule (M2.b, 0.21 um), which the router cannot see. It did so twice in the narrow outline
# (runs r24 and r26).
#
# sram_pin_notches compares, at every SRAM, the Metal2 of each net joined to the SRAM (wires and
# the Metal2 of its vias) with the listed metal. Where a wire of the pin's own net lies less than
# 0.21 um beside it, the gap between them is filled with a Metal2 patch of that net, so that the
# two become one shape without a notch. Metal2 of another net that close, or a gap that is only
# diagonal, stops the stage with an error, since a patch cannot mend it. Nets that no SRAM pin joins
# are not compared, nor, where only_nets names some, the nets that it leaves out; sign-off's DRC
# reads the whole layout. The patches are written to the report.
proc sram_pin_notches {list_file report_file {only_nets ""}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set space [expr {round(0.21 * $dbu)}]
    set reach [expr {round(1.0 * $dbu)}]

    # THE LIST
    set file [open $list_file]
    set cell ""
    set entries {}
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[regexp {^macro (\S+) size (\S+) (\S+)$} $line -> cell width height]} continue
        if {[regexp {^pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> pin layer x1 y1 x2 y2]} {
        } elseif {[regexp {^obstruction (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> layer x1 y1 x2 y2]} {
            set pin ""
        } else {
            close $file
            error "sram_pin_notches: unreadable line in $list_file: $line"
        }
        if {$layer ne "Metal2"} { close $file; error "sram_pin_notches: $layer in $list_file" }
        lappend entries [list $pin {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]]
    }
    close $file
    if {$cell eq "" || [llength $entries] == 0} { error "sram_pin_notches: $list_file lists nothing" }
    set layer [$tech findLayer Metal2]
    set macro_height [expr {round($height * $dbu)}]

    set report [open $report_file w]
    puts $report "# Metal2 patches at SRAM pins (flow/sram_notches.tcl), in um"
    set patches {}
    set errors {}
    set srams 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $cell} continue
        incr srams
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX}} { error "sram_pin_notches: [$inst getName] has orientation $orient" }
        if {[$box yMax] - $y0 != $macro_height} { error "sram_pin_notches: [$inst getName] is not $height um high" }

        # The listed metal in the die's coordinates, with its net.
        set bands {}
        set nets {}
        foreach entry $entries {
            lassign $entry pin x1 y1 x2 y2
            set net ""
            if {$pin ne ""} {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || $iterm eq ""} { error "sram_pin_notches: [$inst getName] has no pin $pin" }
                set dbnet [$iterm getNet]
                if {$dbnet ne "NULL" && $dbnet ne ""} {
                    set net [$dbnet getName]
                    dict set nets $net $dbnet
                }
            }
            # The pin's metal in the layout runs from the macro's edge to the listed shape's end.
            set edge [expr {$pin eq "" ? $y1 : 0}]
            if {$orient eq "R0"} {
                set band [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
                set strip [list [expr {$x0 + $x1}] [expr {$y0 + $edge}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
            } else {
                set band [list [expr {$x0 + $x1}] [expr {$y0 + $macro_height - $y2}] \
                               [expr {$x0 + $x2}] [expr {$y0 + $macro_height - $y1}]]
                set strip [list [expr {$x0 + $x1}] [expr {$y0 + $macro_height - $y2}] \
                                [expr {$x0 + $x2}] [expr {$y0 + $macro_height - $edge}]]
            }
            lappend bands [list $net $pin {*}$band {*}$strip]
        }
        set window [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                         [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]

        # Each net's Metal2 near the SRAM against the layout's Metal2 of every pin, from the
        # macro's edge to the end of the listed metal.
        dict for {net dbnet} $nets {
            if {[llength $only_nets] && $net ni $only_nets} continue
            foreach rect [metal2_rects $dbnet $layer $window] {
                lassign $rect rx1 ry1 rx2 ry2
                foreach band $bands {
                    lassign $band bnet pin bx1 by1 bx2 by2 px1 py1 px2 py2
                    if {$px1 - $rx2 >= $space || $rx1 - $px2 >= $space ||
                        $py1 - $ry2 >= $space || $ry1 - $py2 >= $space} continue
                    set dx [expr {max($px1 - $rx2, $rx1 - $px2, 0)}]
                    set dy [expr {max($py1 - $ry2, $ry1 - $py2, 0)}]
                    if {$dx * $dx + $dy * $dy >= $space * $space} continue
                    if {$bnet ne $net} {
                        lappend errors [format "%s lies %.3f um from the Metal2 of %s pin '%s' (net '%s')" \
                            $net [expr {hypot($dx, $dy) / $dbu}] [$inst getName] $pin $bnet]
                        continue
                    }
                    # A wire of the pin's own net beside the pin's metal, with a horizontal gap that
                    # reaches into the listed band. Gaps beside the abstract's pin alone are the
                    # router's, and a gap that is only diagonal or vertical is left to sign-off.
                    if {$dx == 0 || $dy > 0} continue
                    set oy1 [expr {max($ry1, $py1)}]
                    set oy2 [expr {min($ry2, $py2)}]
                    if {$oy2 <= $oy1 || $oy2 <= $by1 || $oy1 >= $by2} continue
                    set patch [list [expr {$rx2 < $px1 ? $rx2 : $px2}] $oy1 [expr {$rx2 < $px1 ? $px1 : $rx1}] $oy2]
                    dict set patches [list $net {*}$patch] [list $dbnet [$inst getName] $pin]
                }
            }
        }
    }
    if {$srams == 0} { error "sram_pin_notches: no instance of $cell" }
    if {[llength $errors] > 0} {
        foreach line $errors { puts $report "ERROR $line" }
        close $report
        error "sram_pin_notches: [llength $errors] problems at SRAM pins, the first: [lindex $errors 0]"
    }

    # THE PATCHES
    # Each patch is a rectangle of the net's own routing, as the router writes its own patches.
    dict for {key value} $patches {
        lassign $key net x1 y1 x2 y2
        lassign $value dbnet inst pin
        set encoder [odb::dbWireEncoder]
        $encoder append [$dbnet getWire]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x1 $y1
        $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
        $encoder end
        puts $report [format "%s %s %s: Metal2 %.3f %.3f %.3f %.3f" $inst $pin $net \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    }
    puts $report "[dict size $patches] patches at $srams SRAMs"
    close $report
    puts "SRAM pin notches: [dict size $patches] patches at $srams SRAMs"
    return [dict size $patches]
}

# The Metal2 rectangles of a net's routing inside a window: wire segments and patches as they
# stand, and the Metal2 boxes of its vias.
proc metal2_rects {net layer window} {
    lassign $window wx1 wy1 wx2 wy2
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return {} }
    set rects {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape xMax] < $wx1 || [$shape xMin] > $wx2 || [$shape yMax] < $wy1 || [$shape yMin] > $wy2} continue
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || $via eq ""} { set via [$shape getVia] }
            if {$via eq "NULL" || $via eq ""} { error "metal2_rects: a via of [$net getName] has no definition" }
            lassign [$shape getViaXY] vx vy
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                lappend rects [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                                    [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
            }
        } elseif {[$shape getTechLayer] eq $layer} {
            lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $rects
}
