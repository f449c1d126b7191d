source flow/open.tcl

set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

# SPARE CELLS
# Placed ahead of the chains, so that the spare flops are stitched by location with the rest.
source flow/spares.tcl

# KEPT CHAINS
# The narrow outline starts from the stitched netlist of the base and keeps its chains.
if {$::env(KEEP_CHAINS)} {
    set open [lmap inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [[$inst findITerm SCD] getNet] ne "NULL"} continue
        $inst getName
    }]
    if {[llength $open]} { error "the kept chains leave [llength $open] scan inputs open" }
    puts "chains kept from the netlist"
} else {
    # CLOCK DOMAINS
    # A flop's domain is the clock port found by tracing its clock pin back through buffers,
    # inverters and clock gates.
    proc clock_source {net} {
        if {[info exists ::source_of($net)]} { return $::source_of($net) }
        set found ""
        foreach bterm [$net getBTerms] { set found [$bterm getName] }
        if {$found eq ""} {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "OUTPUT"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set input [expr {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master] ? "CLK" : "A"}]
                set term [$inst findITerm $input]
                if {$term ne "NULL" && [$term getNet] ne "NULL"} { set found [clock_source [$term getNet]] }
            }
        }
        set ::source_of($net) $found
        return $found
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set domain [clock_source [[$inst findITerm CLK] getNet]]
        if {![dict exists $scan_chains $domain]} { error "[$inst getName] is clocked from '$domain'" }
        dict lappend flops $domain $inst
    }

    # CHAIN ORDER
    # Each domain is cut into as many columns of equal flop count as it has chains, and each column
    # is walked in bands of 20 um, west to east and back, so that neighbours in a chain sit close.
    proc walk {insts band} {
        set keyed [lmap inst $insts {
            lassign [$inst getLocation] x y
            set row [expr {int([microns $y] / $band)}]
            list $row [expr {$row % 2 ? -$x : $x}] $inst
        }]
        lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
    }

    set chains {}
    foreach {domain count} $scan_chains {
        set insts [lsort -integer -index 0 [lmap inst [dict get $flops $domain] { list [lindex [$inst getLocation] 0] $inst }]]
        set insts [lmap item $insts { lindex $item 1 }]
        set total [llength $insts]
        for {set chain 0} {$chain < $count} {incr chain} {
            set first [expr {$chain * $total / $count}]
            set last [expr {($chain + 1) * $total / $count - 1}]
            lappend chains [walk [lrange $insts $first $last] $scan_band]
        }
    }

    # SYNCHRONISERS
    # A first stage must drive its second stage alone, so it is moved just ahead of it in the chain
    # and never ends one. Buffers that placement put between the stages are looked through.
    proc flop_loads {net} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend loads {*}[flop_loads [[$inst findITerm X] getNet]]
            } else {
                lappend loads $inst
            }
        }
        return $loads
    }

    set position {}
    foreach chain $chains index [lsearch -all $chains *] {
        foreach inst $chain { dict set position $inst $index }
    }
    set moved 0
    foreach inst [dict keys $position] {
        if {![string match $sync_first_stage [$inst getName]]} continue
        set loads [flop_loads [[$inst findITerm Q] getNet]]
        if {[llength $loads] != 1 || ![dict exists $position [lindex $loads 0]]} {
            error "synchroniser stage [$inst getName] does not drive exactly one flop"
        }
        set second [lindex $loads 0]
        set from [dict get $position $inst]
        set to [dict get $position $second]
        set chain [lindex $chains $from]
        set chain [lreplace $chain [lsearch -exact $chain $inst] [lsearch -exact $chain $inst]]
        lset chains $from $chain
        set chain [lindex $chains $to]
        lset chains $to [linsert $chain [lsearch -exact $chain $second] $inst]
        dict set position $inst $to
        incr moved
    }
    puts "synchroniser first stages placed ahead of their second stage: $moved"

    # STITCHING
    # scan_in[k] feeds chain k, whose last flop drives scan_out[k] through a buffer of its own, so the
    # functional net keeps its load. The port's tie cell goes.
    set buffer [[ord::get_db] findMaster sg13g2_buf_1]
    foreach chain $chains index [lsearch -all $chains *] {
        set net [$block findNet "scan_in\[$index\]"]
        foreach inst $chain {
            [$inst findITerm SCD] connect $net
            set net [[$inst findITerm Q] getNet]
        }
        set out [$block findNet "scan_out\[$index\]"]
        foreach iterm [$out getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { odb::dbInst_destroy [$iterm getInst] }
        }
        set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
        [$driver findITerm A] connect $net
        [$driver findITerm X] connect $out
        $driver setLocation {*}[[lindex $chain end] getLocation]
        $driver setPlacementStatus PLACED
        puts [format "chain %2d: %4d flops, last %s" $index [llength $chain] [[lindex $chain end] getName]]
    }
    global_connect
}

# The spare flops and gates are kept from the repairs once they are stitched.
foreach inst [$block getInsts] {
    if {[string match spare_*_gate [$inst getName]] || [string match spare_*_flop* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v

source flow/checks.tcl
