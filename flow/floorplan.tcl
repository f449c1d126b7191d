source flow/settings.tcl
source $::env(OUTLINE_TCL)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST_IN)
link_design $::env(TOP)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {microns} { return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}] }
proc snap {value pitch} { return [expr {floor($value / $pitch + 1e-6) * $pitch}] }

# OUTLINE
# The core height is a whole number of rows, so the north edge moves with the outline and the rest stays.
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$die_width - $core_margin_x}]
set core_ury [expr {$core_lly + [snap [expr {$die_height - 2 * $core_margin_y}] $row_height]}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $site

# TRACKS
# The kit's cells and the SRAM pins sit on 0.48 um columns and 0.42 um rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM BLOCK
# Banks 0 to 3 form the west column and 4 to 7 the east one, south to north. In each pair the lower
# SRAM is mirrored so that both face the channel between them with their pins. The instance names
# sort by bank and then by SRAM of the pair. Both outlines get a west strip of 320.64 um, a column
# gap of 210.08 um and an east strip of 340.16 um, for a block of 1,779.04 x 800 um.
set srams [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    $inst getName
}]]
if {[llength $srams] != 16} { error "expected 16 SRAMs of $sram_cell, found [llength $srams]" }

# The column gap is widened to the next 0.48 um step, so both columns keep their pins on the tracks.
set column_pitch [expr {ceil(($sram_width + $sram_column_gap) / 0.48 - 1e-6) * 0.48}]
set column_gap [expr {$column_pitch - $sram_width}]
set east_x [snap [expr {$core_urx - $east_strip - $sram_width}] 0.48]
set west_x [expr {$east_x - $column_pitch}]
set pair_height [expr {2 * $sram_height + $sram_channel}]
set block_height [expr {4 * $pair_height + 3 * $sram_pair_gap}]
set block_bottom [expr {$core_ury - $block_height}]
puts [format "SRAM block: west strip %.2f um, column gap %.2f um, east strip %.2f um, block %.2f x %.2f um" \
    [expr {$west_x - $core_llx}] $column_gap [expr {$core_urx - $east_x - $sram_width}] \
    [expr {2 * $sram_width + $column_gap}] $block_height]

foreach name $srams index [lsearch -all $srams *] {
    set bank [expr {$index / 2}]
    set upper [expr {$index % 2}]
    set x [expr {$bank < 4 ? $west_x : $east_x}]
    set y [expr {$block_bottom + ($bank % 4) * ($pair_height + $sram_pair_gap) + $upper * ($sram_height + $sram_channel)}]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$upper ? "R0" : "MX"}] -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# GAP CORRIDOR
# The gap between the columns carries the west column's read words south and the east column's
# write words north. A soft blockage keeps global placement from filling it with logic, whose
# wires would take the tracks of those words. Buffers and legalisation may still use it.
set gap_blockage [odb::dbBlockage_create $block [dbu [expr {$west_x + $sram_width + $sram_halo}]] [dbu $block_bottom] \
    [dbu [expr {$east_x - $sram_halo}]] [dbu $core_ury]]
$gap_blockage setSoft

# ROWS
# Rows are cut under the SRAMs and their halo, between the pairs and in the keep-out, so the grid
# puts no rail there either.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_row_clearance

proc cut_rows_in {box} {
    set block [ord::get_db_block]
    lassign [lmap value $box { dbu $value }] x1 y1 x2 y2
    foreach row [$block getRows] {
        set rect [$row getBBox]
        if {[$rect yMax] <= $y1 || [$rect yMin] >= $y2 || [$rect xMax] <= $x1 || [$rect xMin] >= $x2} continue
        set site [$row getSite]
        set width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set x0 [$rect xMin]
        set sites_left [expr {max(0, ($x1 - $x0) / $width)}]
        set right_start [expr {$x0 + (($x2 - $x0 + $width - 1) / $width) * $width}]
        set sites_right [expr {([$rect xMax] - $right_start) / $width}]
        set y [$rect yMin]
        odb::dbRow_destroy $row
        if {$sites_left > 0} {
            odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $sites_left $width
        }
        if {$sites_right > 0} {
            odb::dbRow_create $block ${name}_e $site $right_start $y $orient HORIZONTAL $sites_right $width
        }
    }
}

foreach column_x [list $west_x $east_x] {
    for {set pair 0} {$pair < 3} {incr pair} {
        set gap_bottom [expr {$block_bottom + $pair * ($pair_height + $sram_pair_gap) + $pair_height}]
        cut_rows_in [list [expr {$column_x - $sram_halo}] $gap_bottom \
                         [expr {$column_x + $sram_width + $sram_halo}] [expr {$gap_bottom + $sram_pair_gap}]]
    }
}

# BLOCK FOOT
# The words of the channels' mouths and of the column gap turn along the SRAM block's south edge
# and at the foot of the gap. Rows there bring cell pins and the rails' via stacks to the
# straps, which close Metal2 to Metal5 tracks, so the rows end further below the block, the gap
# has no rows beside the lowest SRAMs, and the logic just below the gap is kept sparse.
cut_rows_in [list [expr {$west_x + $sram_width + $sram_halo}] [expr {$block_bottom - $sram_row_clearance}] \
    [expr {$east_x - $sram_halo}] [expr {$block_bottom + $gap_foot_rows}]]
cut_rows_in [list [expr {$west_x - $sram_halo - $block_foot_overhang}] [expr {$block_bottom - $sram_row_clearance - $block_foot}] \
    [expr {$east_x + $sram_width + $sram_halo + $block_foot_overhang}] $block_bottom]
# Where the outline asks for it, the outer strips also have no rows beside the lowest SRAMs, within
# side_foot_width of the block, up to the height of the gap's foot.
if {[info exists side_foot_width] && $side_foot_width > 0} {
    cut_rows_in [list [expr {$west_x - $sram_halo - $side_foot_width}] [expr {$block_bottom - $sram_row_clearance}] \
        $west_x [expr {$block_bottom + $gap_foot_rows}]]
    cut_rows_in [list [expr {$east_x + $sram_width}] [expr {$block_bottom - $sram_row_clearance}] \
        [expr {$east_x + $sram_width + $sram_halo + $side_foot_width}] [expr {$block_bottom + $gap_foot_rows}]]
}
set foot_blockage [odb::dbBlockage_create $block [dbu [expr {$west_x + $sram_width + $sram_halo}]] \
    [dbu [expr {$block_bottom - $gap_foot_depth}]] [dbu [expr {$east_x - $sram_halo}]] [dbu $block_bottom]]
$foot_blockage setMaxDensity $gap_foot_density

# The margin keeps the via stacks on the nearest rails out of the keep-out. The lane inputs'
# wires turn round its north-east corner, so the rows end further from its north and east edges.
lassign $keepout x1 y1 x2 y2
cut_rows_in [list $x1 $y1 [expr {$x2 + $keepout_margin + $block_foot}] [expr {$y2 + $keepout_margin + $block_foot}]]

# KEEP-OUT
# Reserved for the chip's process and temperature monitor: no cells and no wires on Metal1 to Metal4.
lassign [lmap value $keepout { dbu $value }] x1 y1 x2 y2
foreach layer $blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
odb::dbBlockage_create $block $x1 $y1 $x2 $y2

# READ REGISTERS
# At the speed grade the SRAM read leaves about 0.8 ns for the DOUT wire, the pair select and the
# read register's setup, so each bit's select and register are placed here, in the pair's channel
# at the DOUT pins of that bit, and not left to the placer. A bit's cells are those from each
# SRAM's DOUT pin to the first register, which both SRAMs of the pair must share. Bits take the
# three rows at the channel's middle in turn, which leaves 33.7 um of row for each bit. The cells
# stay fixed until global placement has placed the rest.
proc bit_cells {net} {
    set cells {}
    for {set depth 0} {$depth < 3} {incr depth} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "INPUT"} continue; $iterm getInst }]
        if {[llength $loads] != 1} { return {} }
        set inst [lindex $loads 0]
        lappend cells $inst
        if {[string match sg13g2_*df* [[$inst getMaster] getName]]} { return $cells }
        set outputs [lmap iterm [$inst getITerms] { if {[$iterm getIoType] ne "OUTPUT"} continue; set iterm }]
        if {[llength $outputs] != 1} { return {} }
        set net [[lindex $outputs 0] getNet]
        if {$net eq "NULL"} { return {} }
    }
    return {}
}

# The scan twin of the register is wider than the plain flop that synthesis gives.
set register_width [[[ord::get_db] findMaster sg13g2_sdfrbpq_2] getWidth]
set site_width [dbu 0.48]
set read_cells 0
foreach low [lsearch -all -inline -regexp $srams {srams\\?\[0\\?\]}] {
    set high [string map {{srams\[0\]} {srams\[1\]}} $low]
    set low_inst [$block findInst $low]
    set high_inst [$block findInst $high]
    if {$high_inst eq "NULL"} { error "no SRAM beside $low" }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
        [list $low_inst $high_inst]] lower upper
    set channel_bottom [[$lower getBBox] yMax]
    set channel_top [[$upper getBBox] yMin]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top
            && [$box xMin] <= [[$lower getBBox] xMin] && [$box xMax] >= [[$lower getBBox] xMax]} {
            lappend rows [$box yMin] [$row getOrient]
        }
    }
    set rows [lsort -integer -stride 2 -index 0 $rows]
    set middle [expr {[llength $rows] / 4}]
    if {$middle < 2} { error "too few rows in the channel of $low" }
    set bit_rows [lrange $rows [expr {2 * $middle - 2}] [expr {2 * $middle + 3}]]
    for {set bit 0} {$bit < 64} {incr bit} {
        set lower_cells [bit_cells [[$lower findITerm "A_DOUT\[$bit\]"] getNet]]
        set upper_cells [bit_cells [[$upper findITerm "A_DOUT\[$bit\]"] getNet]]
        if {![llength $lower_cells] || [lindex $lower_cells end] ne [lindex $upper_cells end]} {
            error "no read register found for A_DOUT\[$bit\] of $low"
        }
        set cells [linsert $lower_cells 1 {*}[lmap inst $upper_cells { if {$inst in $lower_cells} continue; set inst }]]
        lassign [lrange $bit_rows [expr {2 * ($bit % 3)}] end] y orient
        set x [expr {[[[$lower findITerm "A_DOUT\[$bit\]"] getBBox] xCenter] - [[[lindex $cells 0] getMaster] getWidth] / 2}]
        set x [expr {$x / $site_width * $site_width}]
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setOrient $orient
            $inst setPlacementStatus FIRM
            set width [expr {[string match sg13g2_*df* [[$inst getMaster] getName]] ? $register_width : [[$inst getMaster] getWidth]}]
            incr x $width
            incr read_cells
        }
    }
}
puts "read registers and selects placed in the channels: $read_cells cells"

# PINS
# West and east lanes stay below the narrow outline's SRAM block, and south pins east of the keep-out,
# so neither outline moves them. A lane's bits are kept together, valid first.
proc place_side {ports layer x y step} {
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + [lindex $step 0]}]
        set y [expr {$y + [lindex $step 1]}]
    }
}

proc lane {valid data lane} {
    set ports [list "$valid\[$lane\]"]
    for {set bit 0} {$bit < 16} {incr bit} { lappend ports "$data\[[expr {16 * $lane + $bit}]\]" }
    return $ports
}

set west_bottom [expr {[lindex $keepout 3] + 15.12}]
for {set l 0} {$l < 8} {incr l} {
    place_side [lane in_valid in_data $l] $pin_layer_side 0 [expr {$west_bottom + 40.32 * $l}] {0 2.1}
}

for {set k 0} {$k < 6} {incr k} {
    place_side [lane out_valid out_data $k] $pin_layer_side $die_width [expr {151.2 + 90.3 * $k}] {0 2.1}
}

proc bus {name width} { lmap bit [lsearch -all [lrepeat $width x] x] { string cat $name "\[$bit\]" } }

set apb [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pstrb 4] \
             [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr]
place_side $apb $pin_layer_edge [expr {[lindex $keepout 2] + 40.32}] 0 {2.88 0}

set scan [list scan_en scan_mode]
for {set chain 0} {$chain < 12} {incr chain} { lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
place_side $scan $pin_layer_edge 960.0 0 {2.88 0}

# The core clock enters near the middle of the logic band.
place_side {core_clk core_rst_n} $pin_layer_edge 1200.0 0 {5.76 0}

set north_x [expr {$west_x + $sram_width + $column_gap / 2 - 11.52}]
place_side {status_running status_error status_frame status_write irq_conflict} $pin_layer_edge \
    $north_x $die_height {5.76 0}

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

# TIE CELLS
# Synthesis drives all tied pins from one cell through buffers. Each group of at most eight pins
# gets its own tie cell instead. On a placed SRAM a group spans at most 30 um of its edge, so
# no long wire needs buffers again. A tied port keeps its net and gets a cell of its own. The
# shared cells and their nets are marked dont_touch, or repair gives nearly every pin its own
# tie again.
proc tied_loads {net} {
    set loads [lmap bterm [$net getBTerms] { list port [$bterm getName] $net 0 }]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend loads {*}[tied_loads [[$inst findITerm X] getNet]]
        } else {
            set x 0
            if {[$inst isPlaced]} { set x [[$iterm getBBox] xCenter] }
            lappend loads [list pin [$inst getName] $iterm $x]
        }
    }
    return $loads
}

proc drop_buffers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        drop_buffers $out
        odb::dbInst_destroy $inst
        if {![llength [$out getBTerms]]} { odb::dbNet_destroy $out }
    }
}

proc add_tie {master port net} {
    set block [ord::get_db_block]
    set name tie_[incr ::tie_count]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$net eq ""} {
        set net [odb::dbNet_create $block ${name}_net]
    }
    [$tie findITerm $port] connect $net
    return $net
}

set tie_count 0
foreach {master port} $tie_cells {
    set ties [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set inst
    }]
    foreach inst $ties {
        # Spare islands come with their own groups and an open spare buffer on them.
        if {[string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm $port] getNet]
        set direct [lmap iterm [$net getITerms] {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
            set iterm
        }]
        if {[llength $direct] == [llength [$net getITerms]] && [llength $direct] <= $max_fanout + 1} continue
        set loads [lsort -dictionary -index 1 [lsort -integer -index 3 [tied_loads $net]]]
        set pins {}
        foreach load $loads {
            lassign $load kind name object
            if {$kind eq "pin"} {
                $object disconnect
                lappend pins $object
            }
        }
        drop_buffers $net
        odb::dbInst_destroy $inst
        if {![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        foreach load $loads {
            lassign $load kind name object
            if {$kind eq "port"} { add_tie $master $port $object }
        }
        set group ""
        foreach pin $pins {
            set x [expr {[[$pin getInst] isPlaced] ? [[$pin getBBox] xCenter] : 0}]
            set placed [[$pin getInst] isPlaced]
            # A group holds the pins of one SRAM or pins of unplaced cells, never both.
            if {$group eq "" || [llength [$group getITerms]] > $max_fanout || $placed != $group_placed
                || ($placed && ([$pin getInst] ne $group_inst || abs($x - $group_x) > [dbu 30.0]))} {
                set group [add_tie $master $port ""]
                set group_inst [$pin getInst]
                set group_x $x
                set group_placed $placed
            }
            $pin connect $group
        }
    }
}
# The narrow outline reads the base outline's netlist, whose groups are already in place, so
# every grouped tie cell is marked here, not only the new ones. Tied ports stay free.
set grouped_ties 0
foreach inst [$block getInsts] {
    if {![string match tie_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $tie_cells $master]} continue
    set net [[$inst findITerm [dict get $tie_cells $master]] getNet]
    if {[llength [$net getBTerms]]} continue
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr grouped_ties
}
puts "tie cells: $tie_count new, $grouped_ties grouped"

# SPARE CELLS
# The narrow outline reads the spare islands with the base outline's netlist. They are kept from
# the repairs of placement, which had resized a spare flop, until flow/spares.tcl places them.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v
