source flow/open.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# TAPPED NETS
# flow/eco_taps.py found them in the final netlist of release 1.2 by simulating its cones.
set taps {}
set file [open $::env(TAPS)]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    # Database names may hold backslashes, so the line is split as plain words, not as a list.
    set words [regexp -all -inline {\S+} $line]
    if {[string match *_option [lindex $words 0]] || [lindex $words 0] eq "address_net"} {
        dict lappend taps [lindex $words 0] [lrange $words 1 end]
    } else {
        dict set taps [lindex $words 0] [lrange $words 1 end]
    }
}
close $file
foreach role {ctrl_write decode_control irq_core_next overrun read_load read_bit2_option read_bit4_option write_data2} {
    if {![dict exists $taps $role]} { error "the taps file has no $role" }
}
if {![dict exists $taps decode_param] && ![dict exists $taps decode_param_option]} { error "the taps file has no decode_param" }

proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the database" }
    return $net
}
proc pin_of {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name in the database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
    return $iterm
}

# Centre of an instance, and the centre of the cell that drives a net.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    error "net [$net getName] has no driving cell"
}

# Whether a net has wires from Via4 up, which the change must leave as they are.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc has_upper_wires {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    $::shape_iterator begin $wire
    while {[$::shape_iterator next $::shape]} {
        if {[$::shape isVia]} {
            if {[regexp {^(Via4|TopVia)} [[$::shape getTechVia] getName]]} { return 1 }
        } elseif {[regexp {^(Metal5|TopMetal)} [[$::shape getTechLayer] getName]]} {
            return 1
        }
    }
    return 0
}

# FREE SPARES
# A spare is free while release 1.2's rules hold for it: every logic input, and a flop's D, on a
# net of a tie-low cell, a flop's RESET_B on a tie-high net, and no output load but a scan chain.
proc tie_level {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        switch [[[$iterm getInst] getMaster] getName] {
            sg13g2_tielo { return 0 }
            sg13g2_tiehi { return 1 }
        }
    }
    return ""
}
proc is_free {inst} {
    set flop [string match *flop* [$inst getName]]
    # A flop's scan chain wire gains the new loads, so it must lie below Via4.
    if {$flop && [has_upper_wires [[$inst findITerm Q] getNet]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$flop || $net eq "NULL"} continue
            if {[llength [$net getITerms]] > 1} { return 0 }
        } elseif {$flop && $pin eq "RESET_B"} {
            if {[tie_level $net] ne "1"} { return 0 }
        } elseif {!$flop || $pin eq "D"} {
            if {[tie_level $net] ne "0"} { return 0 }
        }
    }
    return 1
}

# Spares that an earlier route found shut in are set aside.
set set_aside {}
if {[info exists ::env(SET_ASIDE)] && [file exists $::env(SET_ASIDE)]} {
    set file [open $::env(SET_ASIDE)]
    foreach name [split [read $file] "\n"] { if {$name ne ""} { dict set set_aside $name 1 } }
    close $file
}

# The free spare of a kind whose centre is nearest, by the sum of Manhattan distances, to the
# points that its pins join. A point may carry a weight as its third value (see source below).
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_([a-z]+)\d+$} [$inst getName] -> kind]} { dict lappend spares $kind $inst }
}
set taken {}
proc nearest_spare {kind master points} {
    set best ""
    foreach inst [dict get $::spares $kind] {
        if {[[$inst getMaster] getName] ne $master || [dict exists $::taken [$inst getName]]} continue
        if {[dict exists $::set_aside [$inst getName]]} continue
        if {![is_free $inst]} continue
        lassign [centre $inst] x y
        set distance 0
        foreach point $points {
            lassign $point px py weight
            if {$weight eq ""} { set weight 1 }
            set distance [expr {$distance + $weight * (abs($x - $px) + abs($y - $py))}]
        }
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { error "no free spare $master left" }
    dict set ::taken [[lindex $best 1] getName] 1
    return [lindex $best 1]
}

# EDITS
# Every net that gains or loses a pin is listed for the route, with the kind of its change (a new
# net, one that gained pins, one that lost a pin), and is routed anew.
set changed {}
# Spares and their tie nets are marked dont_touch, which is lifted for the edit and set again.
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] lost
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    if {![dict exists $::changed [$net getName]]} { dict set ::changed [$net getName] gained }
}
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "net $name already exists" }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    dict set ::changed $name new
    return $net
}

lassign [dict get $taps ctrl_write] name ctrl_write_polarity
set ctrl_write [net_of $name]
set write_data [net_of [lindex [dict get $taps write_data2] 0]]
set overrun [net_of [lindex [dict get $taps overrun] 0]]
lassign [dict get $taps decode_control] name polarity
if {$polarity != 1} { error "the CTRL decode is taken in its true form only" }
set decode_control [net_of $name]
# The PARAM decode is one net, or the AND or NOR of a pair of nets, of which each is timed.
if {[dict exists $taps decode_param]} {
    lassign [dict get $taps decode_param] name polarity
    if {$polarity != 1} { error "the PARAM decode is taken in its true form only" }
    set param_terms [list [list and [net_of $name]]]
} else {
    set param_terms [lmap option [dict get $taps decode_param_option] {
        list [lindex $option 0] {*}[lmap name [lrange $option 1 end] { net_of $name }]
    }]
}
lassign [dict get $taps irq_core_next] name irq_inst irq_pin
set irq_next [net_of $name]
set irq_load [pin_of $irq_inst $irq_pin]
if {[$irq_load getNet] ne $irq_next} { error "$irq_inst/$irq_pin is not on [$irq_next getName]" }

# Drive of a cell, as one over its strength, and a tapped net's driver as a weighted point.
proc weakness {inst} {
    if {[regexp {_(\d+)$} [[$inst getMaster] getName] -> drive] && $drive > 0} { return [expr {1.0 / $drive}] }
    return 1.0
}
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc driver_inst {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    error "net [$net getName] has no driving cell"
}
# A tapped net's driver as a weighted point. Wire added to a net that changes with the held
# address slows the read and write paths of every register access, several such taps can lie on
# one path (CTRL's write enable and decode, the PARAM decode), and in release 1.2 of the narrow
# outline they cost CTRL's write 3.95 ns where each tap took the nearest spare to all its pins. So
# such a tap weighs ten times its driver's weakness, and any other tap or a spare's own wire
# weighs its weakness.
set address_weight 10
set address_nets {}
foreach item [dict get $taps address_net] { dict set address_nets [lindex $item 0] 1 }
proc source {net} {
    set inst [driver_inst $net]
    set weight [expr {[dict exists $::address_nets [$net getName]] ? $::address_weight : 1}]
    list {*}[centre $inst] [expr {$weight * [weakness $inst]}]
}

# OVERRUN_IRQ_ENABLE
# A spare flop takes CTRL[2], and a spare mux holds it between writes of CTRL. Where the write
# enable is tapped in its complement, the mux's inputs are swapped.
set used {}
set load_mux [nearest_spare mux sg13g2_mux2_1 [list [source $ctrl_write] [source $write_data]]]
set flop [nearest_spare flop sg13g2_sdfrbpq_1 [list [centre $load_mux]]]
set flop_q [[$flop findITerm Q] getNet]
set enable_next [new_net eco_overrun_irq_enable_next]
attach $load_mux S $ctrl_write
attach $load_mux [expr {$ctrl_write_polarity ? "A0" : "A1"}] $flop_q
attach $load_mux [expr {$ctrl_write_polarity ? "A1" : "A0"}] $write_data
attach $load_mux X $enable_next
attach $flop D $enable_next
lappend used overrun_irq_enable_load $load_mux overrun_irq_enable $flop

# CORE RESET LEAF
# The flop's reset comes from the synchronised core reset: the tree is found from the reset pin of
# the IRQ_ENABLE flop up to its first cell that is no buffer, which must be the reset
# synchroniser's scan mux and not the core_rst_n pin. Of the tree's leaf nets with fewer loads than
# the fanout limit and no wires from Via4 up, the one with a pin nearest to the flop is taken.
proc is_buffer {inst} { regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName] }
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
set enable_flop [$block findInst {registers.irq_enable$_DFFE_PP0P_}]
if {$enable_flop eq "NULL"} { error "no IRQ_ENABLE flop in the database" }
set net [[$enable_flop findITerm RESET_B] getNet]
while {[set source [net_driver $net]] ne "" && [is_buffer [$source getInst]]} {
    set net [[[$source getInst] findITerm A] getNet]
}
if {$source eq "" || [llength [$net getBTerms]]} { error "the core reset tree of [$net getName] starts at a pin" }
set root_cell [$source getInst]
set synchronised 0
foreach iterm [$root_cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set input [net_driver [$iterm getNet]]
    if {$input ne "" && [string match {core_reset_sync.stage_second*} [[$input getInst] getName]]} { set synchronised 1 }
}
if {!$synchronised} {
    error "the core reset tree starts at [$root_cell getName], which the core reset synchroniser does not drive"
}
set leaves {}
set queue [list $net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            lappend queue [[[$iterm getInst] findITerm X] getNet]
            set buffered 1
        }
    }
    if {!$buffered} { lappend leaves $net }
}
lassign [centre $flop] fx fy
set best ""
foreach net $leaves {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads >= $max_fanout || [has_upper_wires $net]} continue
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $loads] }
    }
}
if {$best eq ""} { error "no leaf of the core reset tree has room under the fanout limit of $max_fanout" }
lassign $best distance reset_leaf reset_loads
attach $flop RESET_B $reset_leaf
puts [format "core reset: %d leaf nets under %s; %s with %d loads, a pin %.1f um from the flop" \
    [llength $leaves] [$root_cell getName] [$reset_leaf getName] $reset_loads [expr {$distance / double($units)}]]

# INTERRUPT
# irq_core takes CONFLICT and IRQ_ENABLE, or OVERRUN and OVERRUN_IRQ_ENABLE: an AOI and an
# inverter in series with its D input.
set irq_aoi [nearest_spare aoi sg13g2_a21oi_1 [list [source $overrun] [centre $flop] [source $irq_next]]]
set irq_inverter [nearest_spare inverter sg13g2_inv_1 [list [centre $irq_aoi] [centre [$irq_load getInst]]]]
set irq_next_n [new_net eco_irq_core_next_n]
set irq_next_new [new_net eco_irq_core_next]
attach $irq_aoi A1 $overrun
attach $irq_aoi A2 $flop_q
attach $irq_aoi B1 $irq_next
attach $irq_aoi Y $irq_next_n
attach $irq_inverter A $irq_next_n
attach $irq_inverter Y $irq_next_new
attach [$irq_load getInst] [[$irq_load getMTerm] getName] $irq_next_new
lappend used irq_term $irq_aoi irq_term_inverter $irq_inverter

# READ DATA
# Bit 2 of CTRL reads OVERRUN_IRQ_ENABLE, and bit 4 of PARAM the metal revision, 1. Each bit's term
# (the CTRL decode and OVERRUN_IRQ_ENABLE, or the PARAM decode) is first made one net by spares
# nearest to the nets that it taps, since the decodes lie on the read paths from the held address,
# which are timed against one core clock period, and should carry only a short new wire. The term
# then joins the read data at one of the points that flow/eco_taps.py lists: a net that sets the
# bit when the register loads if it is forced to a value (a NOR and an inverter, in the order that
# the value asks), or the flop's D input, where the term is gated by the load condition (an AOI and
# an inverter). The point whose cells add the least weighted wire (see source above) is taken.
set read_load [net_of [lindex [dict get $taps read_load] 0]]
proc added_wire {connections} {
    set sum 0.0
    foreach connection $connections {
        lassign $connection from to
        set sum [expr {$sum + [lindex $from 2] * [distance $from $to]}]
    }
    return $sum
}
# A spare's output in a read term carries a signal of the held address too, so its wire weighs
# as much as an address tap.
proc spare_point {inst} { list {*}[centre $inst] [expr {$::address_weight * [weakness $inst]}] }

# The cells that make a term one net, as {cost cells}. A term is {and NET} (the net itself),
# {and NET NET} (a NAND and an inverter) or {nor NET NET} (a NOR).
proc plan_decode {bit term} {
    set nets [lrange $term 1 end]
    set sources [lmap net $nets { source $net }]
    switch [lindex $term 0]/[llength $nets] {
        and/1 { return [list 0.0 {}] }
        and/2 {
            set nand [nearest_spare nand sg13g2_nand2_1 $sources]
            set inverter [nearest_spare inverter sg13g2_inv_1 [list [centre $nand]]]
            set connections [lmap point $sources { list $point [centre $nand] }]
            lappend connections [list [spare_point $nand] [centre $inverter]]
            return [list [added_wire $connections] [list read_bit${bit}_decode $nand read_bit${bit}_decode_inverter $inverter]]
        }
        nor/2 {
            set nor [nearest_spare nor sg13g2_nor2_1 $sources]
            return [list [added_wire [lmap point $sources { list $point [centre $nor] }]] [list read_bit${bit}_decode $nor]]
        }
    }
    error "no cells for the term $term"
}
proc apply_decode {bit term cells} {
    set nets [lrange $term 1 end]
    switch [lindex $term 0]/[llength $nets] {
        and/1 { return [lindex $nets 0] }
        and/2 {
            set nand [dict get $cells read_bit${bit}_decode]
            set inverter [dict get $cells read_bit${bit}_decode_inverter]
            set middle [new_net eco_read_bit${bit}_decode_n]
            set decode [new_net eco_read_bit${bit}_decode]
            attach $nand A [lindex $nets 0]
            attach $nand B [lindex $nets 1]
            attach $nand Y $middle
            attach $inverter A $middle
            attach $inverter Y $decode
        }
        nor/2 {
            set nor [dict get $cells read_bit${bit}_decode]
            set decode [new_net eco_read_bit${bit}_decode]
            attach $nor A [lindex $nets 0]
            attach $nor B [lindex $nets 1]
            attach $nor Y $decode
        }
    }
    lappend ::used {*}$cells
    return $decode
}

# The cells that join the term's net at an insertion point, as {cost cells}.
proc plan_join {bit option decode_point} {
    lassign $option name load_inst load_pin force
    set net [net_of $name]
    set from [source $net]
    set to [centre [[pin_of $load_inst $load_pin] getInst]]
    if {$force eq "gated"} {
        set load_source [source $::read_load]
        set gate [nearest_spare aoi sg13g2_a21oi_1 [list $from $load_source $decode_point]]
        set inverter [nearest_spare inverter sg13g2_inv_1 [list [centre $gate] $to]]
        set connections [list [list $from [centre $gate]] [list $load_source [centre $gate]] \
            [list $decode_point [centre $gate]] [list [spare_point $gate] [centre $inverter]] [list [spare_point $inverter] $to]]
        return [list [added_wire $connections] [list read_bit${bit}_term $gate read_bit${bit}_inverter $inverter]]
    }
    if {$force == 1} {
        # the net ORed with the term: a NOR, then an inverter
        set gate [nearest_spare nor sg13g2_nor2_1 [list $from $decode_point]]
        set inverter [nearest_spare inverter sg13g2_inv_1 [list [centre $gate] $to]]
        set connections [list [list $from [centre $gate]] [list $decode_point [centre $gate]] \
            [list [spare_point $gate] [centre $inverter]] [list [spare_point $inverter] $to]]
        return [list [added_wire $connections] [list read_bit${bit}_term $gate read_bit${bit}_inverter $inverter]]
    }
    # the net ANDed with the term's complement: an inverter, then a NOR
    set inverter [nearest_spare inverter sg13g2_inv_1 [list $from]]
    set gate [nearest_spare nor sg13g2_nor2_1 [list [centre $inverter] $to $decode_point]]
    set connections [list [list $from [centre $inverter]] [list [spare_point $inverter] [centre $gate]] \
        [list $decode_point [centre $gate]] [list [spare_point $gate] $to]]
    return [list [added_wire $connections] [list read_bit${bit}_inverter $inverter read_bit${bit}_term $gate]]
}
proc apply_join {bit option decode cells} {
    lassign $option name load_inst load_pin force
    set net [net_of $name]
    set load [pin_of $load_inst $load_pin]
    if {[$load getNet] ne $net} { error "$load_inst/$load_pin is not on $name" }
    set gate [dict get $cells read_bit${bit}_term]
    set inverter [dict get $cells read_bit${bit}_inverter]
    set result [new_net eco_read_bit${bit}]
    if {$force eq "gated"} {
        set middle [new_net eco_read_bit${bit}_n]
        attach $gate A1 $::read_load
        attach $gate A2 $decode
        attach $gate B1 $net
        attach $gate Y $middle
        attach $inverter A $middle
        attach $inverter Y $result
    } elseif {$force == 1} {
        set middle [new_net eco_read_bit${bit}_n]
        attach $gate A $net
        attach $gate B $decode
        attach $gate Y $middle
        attach $inverter A $middle
        attach $inverter Y $result
    } else {
        set middle [new_net eco_read_bit${bit}_inverted]
        attach $inverter A $net
        attach $inverter Y $middle
        attach $gate A $middle
        attach $gate B $decode
        attach $gate Y $result
    }
    attach [$load getInst] $load_pin $result
    lappend ::used {*}$cells
}

# Every form of the term and every insertion point is planned, its spares chosen and given back,
# and the pair that adds the least weighted wire is built.
# The candidates are ranked by their added wire. The route stage builds the first few, times each
# with extracted wires and keeps the best (flow/metal.mk): PLAN gives the rank taken for bit 2 and
# for bit 4, 0 being the cheapest.
set plan [expr {[info exists ::env(PLAN)] && $::env(PLAN) ne "" ? $::env(PLAN) : "0 0"}]
proc read_term {bit terms rank} {
    set ranked {}
    foreach term $terms {
        set saved $::taken
        lassign [plan_decode $bit $term] decode_cost decode_cells
        if {[dict size $decode_cells]} {
            set decode_point [spare_point [lindex [dict values $decode_cells] end]]
        } else {
            set decode_point [source [lindex $term 1]]
        }
        foreach option [dict get $::taps read_bit${bit}_option] {
            set inner $::taken
            lassign [plan_join $bit $option $decode_point] join_cost join_cells
            set ::taken $inner
            set cost [expr {$decode_cost + $join_cost}]
            puts [format "read bit %d: term %s of %s, joined at %s (%s): %.1f um of weighted wire" $bit [lindex $term 0] \
                [join [lmap net [lrange $term 1 end] { $net getName }] " "] [lindex $option 0] [lindex $option 3] \
                [expr {$cost / double($::units)}]]
            lappend ranked [list $cost $term $option]
        }
        set ::taken $saved
    }
    set ranked [lsort -real -index 0 $ranked]
    if {$rank >= [llength $ranked]} { error "read bit $bit has [llength $ranked] candidates, none of rank $rank" }
    lassign [lindex $ranked $rank] cost term option
    lassign [plan_decode $bit $term] - decode_cells
    set decode [apply_decode $bit $term $decode_cells]
    if {[dict size $decode_cells]} {
        set decode_point [spare_point [lindex [dict values $decode_cells] end]]
    } else {
        set decode_point [source $decode]
    }
    lassign [plan_join $bit $option $decode_point] - join_cells
    apply_join $bit $option $decode $join_cells
    puts [format "read bit %d: rank %d, term %s, joined at %s (%s), %.1f um of weighted wire" $bit $rank [lindex $term 0] \
        [lindex $option 0] [lindex $option 3] [expr {$cost / double($::units)}]]
}

read_term 2 [list [list and $decode_control $flop_q]] [lindex $plan 0]
read_term 4 $param_terms [lindex $plan 1]

# TABLE OF USED SPARES
set file [open $::env(STAGE_DIR)/used_spares.csv w]
puts $file "# Generated by flow/metal_connect.tcl from the 1.2 final database; do not edit."
puts $file "role,instance,cell,island,x_um,y_um,connections"
foreach {role inst} $used {
    regexp {^spare_(\d+)_} [$inst getName] -> island
    lassign [$inst getLocation] x y
    set connections {}
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend connections "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
    }
    puts $file [format "%s,%s,%s,%s,%.3f,%.3f,%s" $role [$inst getName] [[$inst getMaster] getName] $island \
        [expr {$x / double($units)}] [expr {$y / double($units)}] [join $connections " "]]
}
close $file

# CHANGED NETS
set file [open $::env(STAGE_DIR)/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $file "$name [dict get $changed $name]" }
close $file
puts "[expr {[llength $used] / 2}] spares used, [dict size $changed] nets changed"

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v
