source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF_IN)

set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "layout"}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [lmap value [[$block getDieArea] ll] { expr {$value / double($units)} }]
lappend die {*}[lmap value [[$block getDieArea] ur] { expr {$value / double($units)} }]
set options {}
proc hide {args} {
    foreach control $args { lappend ::options -display_option [list $control false] }
}

# Labels for the SRAM pairs, at the west end of each channel.
proc label_banks {} {
    foreach inst [$::block getInsts] {
        if {![regexp {^banks\\?\[(\d)\\?\]\.sram_pair\.srams\\?\[0\\?\]} [$inst getName] -> bank]} continue
        set box [$inst getBBox]
        gui::add_label [expr {[$box xMin] / double($::units) + 5}] [expr {([$box yMax] / double($::units)) + 25}] \
            "bank $bank" "bottom left" white 7
    }
}

proc hide_wiring {} {
    hide Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset {Nets/Tie off} Nets/Scan Nets/Analog \
        Misc/Instances/Names Misc/Instances/Pins {Instances/Physical/Fill cell}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} { hide Layers/[$layer getName] }
    }
}

switch $picture {
    layout {
        # The Metal1 rails would cover the cells at this scale.
        hide Layers/Metal1
    }
    placement {
        # UNITS
        # Flip-flops keep their RTL names, so each names its unit. A gate takes the unit of the
        # nearest flip-flop, SRAM or output port that its output reaches through data pins.
        # Clock, reset and scan trees and the tie cells are left to the last group.
        set groups {
            front_end   1 yellow    {lane_in.* tower_map.* split.*}
            crossbar    4 red       {crossbar.*}
            accumulator 0 green     {banks*.accum.*}
            sram_pair   3 magenta   {banks*.sram_pair.*}
            readout     2 cyan      {readout.*}
            lane_out    7 #5050ff   {lanes*.lane_out.* out_*}
            control     5 #30d030 {registers.* stage_control.* *_sync* status_* irq_*}
            other       6 #d040d0 {}
        }
        set control_pins {CLK SCD SCE RESET_B SET_B}
        if {![gui::enabled]} { error "the placement picture highlights cells, which needs openroad -gui" }
        proc unit_of {name} {
            set name [string map {\\ {}} $name]
            foreach {unit group colour patterns} $::groups {
                foreach pattern $patterns { if {[string match $pattern $name]} { return $unit } }
            }
            return ""
        }

        set front {}
        foreach inst [$block getInsts] {
            set unit [unit_of [$inst getName]]
            if {[[$inst getMaster] isBlock]} { set unit sram_pair }
            if {$unit eq ""} continue
            set unit_of_inst($inst) $unit
            lappend front $inst
        }
        foreach port [$block getBTerms] {
            set unit [unit_of [$port getName]]
            if {$unit eq "" || [$port getIoType] ne "OUTPUT"} continue
            set driver [[$port getNet] getFirstOutput]
            if {$driver eq "NULL" || [info exists unit_of_inst([$driver getInst])]} continue
            set unit_of_inst([$driver getInst]) $unit
            lappend front [$driver getInst]
        }
        while {[llength $front]} {
            set next {}
            foreach inst $front {
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $control_pins} continue
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL" || [info exists unit_of_inst([$driver getInst])]} continue
                    set unit_of_inst([$driver getInst]) $unit_of_inst($inst)
                    lappend next [$driver getInst]
                }
            }
            set front $next
        }

        # COLOURS
        foreach {unit group colour patterns} $groups { set group_of($unit) $group }
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            set unit [expr {[info exists unit_of_inst($inst)] ? $unit_of_inst($inst) : "other"}]
            gui::highlight_inst [$inst getName] $group_of($unit)
            dict incr counts $unit
        }
        puts "cells by unit: $counts"

        # LEGEND
        # A column east of the die, one line per unit in its colour.
        set names {front_end "front end" crossbar "crossbar" accumulator "accumulators" sram_pair "SRAM pairs"
                   readout "readout" lane_out "output lanes" control "control" other "other"}
        set y [expr {[lindex $die 3] - 40}]
        foreach {unit group colour patterns} $groups {
            gui::add_label [expr {[lindex $die 2] + 40}] $y [dict get $names $unit] "bottom left" $colour 8
            set y [expr {$y - 70}]
        }
        lset die 2 [expr {[lindex $die 2] + 420}]
        label_banks
        hide_wiring
    }
    congestion {
        # HEAT MAP
        # The worst layer's ratio of each gcell is written into every layer of the grid, so
        # that whatever the heat map sums or compares across layers gives that ratio. Gcells
        # that are blocked on every layer get no capacity and stay uncoloured.
        set file [open $::env(CONGESTION_MAP)]
        set ratios {}
        while {[gets $file line] >= 0} {
            switch -- [lindex $line 0] {
                "#" {}
                merge { set merge [lindex $line 1] }
                x { set grid_x [lrange $line 1 end] }
                y { set grid_y [lrange $line 1 end] }
                ratio { lappend ratios [lrange $line 2 end] }
                default { error "$::env(CONGESTION_MAP): line not read: [string range $line 0 60]" }
            }
        }
        close $file
        if {![info exists merge] || ![info exists grid_x] || ![info exists grid_y] || [llength $ratios] != [llength $grid_y]} {
            error "$::env(CONGESTION_MAP): incomplete map"
        }
        set gcells [$block getGCellGrid]
        if {$gcells eq "NULL"} { set gcells [odb::dbGCellGrid_create $block] }
        $gcells resetGrid
        $gcells addGridPatternX [lindex $grid_x 0] [llength $grid_x] [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
        $gcells addGridPatternY [lindex $grid_y 0] [llength $grid_y] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
        if {[$gcells getGridX] ne $grid_x || [$gcells getGridY] ne $grid_y} {
            error "$::env(CONGESTION_MAP): gcell lines are not evenly spaced"
        }
        set layers [lmap layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] ne "ROUTING"} continue
            set layer
        }]
        set row 0
        foreach values $ratios {
            set column 0
            foreach value $values {
                if {$value >= 0} {
                    foreach layer $layers {
                        $gcells setCapacity $layer $column $row 1000
                        $gcells setUsage $layer $column $row $value
                    }
                }
                incr column
            }
            incr row
        }
        gui::set_heatmap Routing Layer All
        gui::set_heatmap Routing Direction All
        gui::set_heatmap Routing DisplayMin 0
        gui::set_heatmap Routing DisplayMax 125
        gui::set_heatmap Routing ShowLegend 1
        gui::set_heatmap Routing Alpha 255
        gui::set_heatmap Routing rebuild
        lappend options -display_option {{Heat Maps/Routing Congestion} true}

        # LEGEND
        # The heat map draws its scale in the top right corner, over a strip east of the die.
        set y [expr {[lindex $die 3] - 950}]
        foreach text [list "routed wires over" "capacity left by" "blockages and" "layer adjustment," "worst layer," \
                          "$merge x $merge gcells"] {
            gui::add_label [expr {[lindex $die 2] + 60}] $y $text "bottom left" white 8
            set y [expr {$y - 70}]
        }
        lset die 2 [expr {[lindex $die 2] + 560}]
        label_banks

        # The opaque heat map hides the SRAMs, so their outlines are drawn as a selection.
        select -type Inst -name {*memory.macro}
        hide_wiring
    }
    default { error "unknown picture '$picture'" }
}

# Without the GUI the picture covers the design. With it the area is given, and widened for a
# legend where there is one.
if {[gui::enabled]} { lappend options -area $die }
save_image -width $width {*}$options $::env(IMAGE)
if {[gui::enabled]} { exit }
