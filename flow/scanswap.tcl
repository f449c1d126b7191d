source flow/open.tcl

# SCAN FLOPS
# Each flip-flop takes its scan twin under the same name. SCE follows scan_en, and SCD stays open
# until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { error "no net scan_en" }

set twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
           sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set flops [lmap inst [$block getInsts] {
    if {![dict exists $twins [[$inst getMaster] getName]]} continue
    set inst
}]

set swapped 0
foreach flop $flops {
    set name [$flop getName]
    set twin [$db findMaster [dict get $twins [[$flop getMaster] getName]]]
    set connections {}
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    # Shared tie nets are dont_touch and must be opened for the swap.
    set kept [lmap {pin net} $connections { if {![$net isDoNotTouch]} continue; set net }]
    foreach net $kept { $net setDoNotTouch 0 }
    # The read registers were placed by the floorplan and keep their places.
    set status [$flop getPlacementStatus]
    lassign [$flop getLocation] x y
    set orient [$flop getOrient]
    odb::dbInst_destroy $flop
    set scan [odb::dbInst_create $block $twin $name]
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation $x $y
        $scan setPlacementStatus $status
    }
    dict for {pin net} $connections { [$scan findITerm $pin] connect $net }
    foreach net $kept { $net setDoNotTouch 1 }
    [$scan findITerm SCE] connect $scan_en
    incr swapped
}
puts "scan flops: $swapped"

set plain [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_df* $master] && ![string match sg13g2_dl* $master]} continue
    list [$inst getName] $master
}]
if {[llength $plain]} { error "registers without a scan twin: [lrange $plain 0 9]" }

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v
