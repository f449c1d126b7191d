source flow/open.tcl
source flow/clock_procs.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# CLOCK TREES
# The kit's fanout limit of 8 binds the leaves too. The skew bound keeps the tree builder from
# spending skew on data paths, since the port budgets count from the mean arrival. The flip-flops
# are spread at the placement's low density, so clusters of 60 um held 2.9 clock pins on average
# and the upper levels drove long wires to about 2,100 leaves. Clusters of 120 um need about a
# third fewer tree cells, and each gate's registers still form their own clusters below it.
# The spare flops and gates are kept from the repairs up to here, but the tree builder must
# be free to reach them.
foreach inst [$block getInsts] {
    if {[string match spare_*_gate [$inst getName]] || [string match spare_*_flop* [$inst getName]]} { $inst setDoNotTouch 0 }
}
clock_tree_synthesis -sink_clustering_size $max_fanout -sink_clustering_max_diameter 120 -max_skew 0.15
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# SPARE FLOPS
# The tree builder leaves a clock of a few registers without a tree, so each spare gate that
# drives its flops directly gets a buffer. The spare flops and gates are kept from the repairs
# once the tree is balanced.
set mended 0
foreach gate [$block getInsts] {
    if {![string match spare_*_gate [$gate getName]]} continue
    set island [string range [$gate getName] 0 end-5]
    set net [[$gate findITerm GCLK] getNet]
    if {[llength [lsearch -all -glob [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }] sg13g2_sdf*]]} {
        lassign [$gate getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name ${island}_clock_buffer \
            -net_name ${island}_clock_leaf -location [list [microns $x] [microns $y]]
        incr mended
    }
}
puts "spare clock gates given a buffer: $mended"

# The spare gate and its buffer put the spare flops about 0.25 ns behind the flops of the same
# leaf, later than any other register. Each spare gate is hung one level higher in the tree,
# where its net has room, and the balance below delays it again if that is too early.
set raised 0
foreach gate [$block getInsts] {
    if {![string match spare_*_gate [$gate getName]]} continue
    set clock [$gate findITerm CLK]
    set driver [driver_pin [$clock getNet]]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL" || [llength [$parent getITerms]] > $max_fanout} continue
    $clock disconnect
    $clock connect $parent
    incr raised
}
puts "spare clock gates hung one level higher: $raised"

# The layout tool's own setting that makes its wire estimates follow the extraction rules. The
# SRAM clocks and the balance below are judged on these estimates, while the tree itself is built
# as before.
if {[info exists ::env(TREE_HOOK)] && $::env(TREE_HOOK) ne ""} { source $::env(TREE_HOOK) }

# LONG TREE NETS
# The router's detours slow a long net with a weak driver far more than the estimates foresee:
# gated branches whose buffers of size 1 or 2 drove 100 to 450 um came out up to 0.24 ns later
# than estimated. Such nets get a driver of a size that the length asks for.
set drivers_sized 0
foreach net [clock_nets [[$block findBTerm core_clk] getNet]] {
    set driver [driver_pin $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set size [lsearch $buffer_sizes [[$inst getMaster] getName]]
    if {$size < 0} continue
    set needed [needed_size $net]
    if {$needed > $size} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes $needed]]
        incr drivers_sized
    }
}
puts "core_clk tree: $drivers_sized drivers of long nets sized up"

# SRAM CLOCKS
# The tree gives every SRAM a leaf buffer of its own, balanced with the flip-flops. That leaf is
# then hung higher up the SRAM's own branch, on the net that brings the SRAM clock pin the planned
# lead ahead of the mean flip-flop arrival. The early clock gives the DOUT path that time and
# adds it to the hold margin of DIN and BM, which need up to 1.05 ns at the slow corner.
set target_offset $sram_clock_lead
set leaf_cell sg13g2_buf_8
set srams [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} continue
    set inst
}]]

proc branch {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [driver_pin $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $nets
}

# The leaf moves next to the driver of its new net and is sized up, so the flip-flops behind that
# net see one more input pin and the long wire lies on the SRAM's own net. A tap needs room for
# that pin under the fanout limit, a driver of size 4 or more, and must lie within 750 um of the
# SRAM clock pin.
proc tap_allowed {net driver clock_pin} {
    if {[llength [$net getITerms]] > $::max_fanout} { return 0 }
    if {[regexp {_(1|2)$} [[[$driver getInst] getMaster] getName]]} { return 0 }
    lassign [[$driver getInst] getLocation] x1 y1
    set box [$clock_pin getBBox]
    return [expr {[microns [expr {abs($x1 - [$box xCenter]) + abs($y1 - [$box yCenter])}]] <= 750.0}]
}

estimate_parasitics -placement
lassign [register_latencies core_clk func_slow] count flop_latency low high
puts [format "core_clk tree: %d flip-flops from %.3f to %.3f ns, mean %.3f ns" $count $low $high $flop_latency]

set leaves {}
foreach sram $srams {
    set leaf [[driver_pin [[$sram findITerm A_CLK] getNet]] getInst]
    if {[dict exists $leaves $leaf]} continue
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "A_CLK"} {
            error "the leaf buffer [$leaf getName] of [$sram getName] drives other pins too"
        }
    }
    dict set leaves $leaf [list $sram [branch [$leaf findITerm A]]]
}

# Each round measures every SRAM clock, keeps the best hanging seen so far and moves the leaf to
# the tap predicted best. The wire that a move adds changes the leaf's own delay, so the
# rounds can swing, and the best hanging measured is restored at the end.
proc hanging {leaf} {
    list [[$leaf findITerm A] getNet] [$leaf getLocation] [[$leaf getMaster] getName]
}

proc hang {leaf net location master} {
    set input [$leaf findITerm A]
    if {$net ne [$input getNet]} {
        $input disconnect
        $input connect $net
    }
    $leaf setLocation {*}$location
    $leaf setPlacementStatus PLACED
    if {[[$leaf getMaster] getName] ne $master} { $leaf swapMaster [[ord::get_db] findMaster $master] }
}

# Taps are sought on the SRAM's own branch and on every other net of the ungated core_clk tree
# near it. A finer tree can leave no ancestor of the SRAM leaf with room under the fanout limit.
set tree_taps {}
foreach item [tree_nets [[$block findBTerm core_clk] getNet] 0] {
    lassign $item net parity
    set driver [driver_pin $net]
    # A leaf's own net, or another SRAM's, would close a loop or stack two leaves.
    if {$parity == 0 && $driver ne "" && ![dict exists $leaves [$driver getInst]]} { lappend tree_taps $net }
}
puts "core_clk tree: [llength $tree_taps] nets that can take an SRAM leaf"

set kept {}
for {set round 0} {$round < 4} {incr round} {
    set arrivals {}
    dict for {leaf item} $leaves {
        lassign $item sram nets
        set clock_pin [pin_name [$sram findITerm A_CLK]]
        set offset [expr {$flop_latency - [clock_arrival $clock_pin func_slow]}]
        set error [expr {abs($offset - $target_offset)}]
        if {![dict exists $kept $leaf] || $error < [lindex [dict get $kept $leaf] 0]} {
            dict set kept $leaf [list $error {*}[hanging $leaf]]
        }
        if {$round == 3} continue
        set input [$leaf findITerm A]
        set delay [expr {[clock_arrival $clock_pin func_slow] - [clock_arrival [pin_name $input] func_slow]}]
        set best ""
        foreach net [lsort -unique [concat $nets $tree_taps]] {
            set driver [driver_pin $net]
            if {$driver eq ""} continue
            if {$net ne [$input getNet] && ![tap_allowed $net $driver [$sram findITerm A_CLK]]} continue
            set driver_name [pin_name $driver]
            # A net that the timer gives no rising core_clk arrival cannot be judged as a tap.
            if {![dict exists $arrivals $driver_name]} {
                if {[catch {clock_arrival $driver_name func_slow} arrival]} { set arrival "" }
                dict set arrivals $driver_name $arrival
            }
            if {[dict get $arrivals $driver_name] eq ""} continue
            set error [expr {abs($flop_latency - $target_offset - $delay - [dict get $arrivals $driver_name])}]
            if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net $driver] }
        }
        lassign $best error net driver
        puts [format "%s: %.3f ns ahead, leaf %s from %s" [$sram getName] $offset [$leaf getName] [$net getName]]
        if {$net ne [$input getNet]} { hang $leaf $net [[$driver getInst] getLocation] $leaf_cell }
    }
    estimate_parasitics -placement
}
# A leaf goes back to its best net only where that net still has room under the fanout limit,
# since other leaves may have taken its place there in later rounds. Otherwise it keeps the net
# of the last round, which had room when the leaf was hung on it.
dict for {leaf item} $kept {
    set net [lindex $item 1]
    if {$net ne [[$leaf findITerm A] getNet] && [llength [$net getITerms]] > $max_fanout} continue
    hang $leaf {*}[lrange $item 1 end]
}
estimate_parasitics -placement

# The size of each moved leaf is then chosen for the offset nearest the target.
dict for {leaf item} $leaves {
    if {[[$leaf getMaster] getName] ne $leaf_cell} continue
    set clock_pin [pin_name [[lindex $item 0] findITerm A_CLK]]
    set best ""
    foreach size {2 4 8 16} {
        $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
        estimate_parasitics -placement
        set error [expr {abs($flop_latency - $target_offset - [clock_arrival $clock_pin func_slow])}]
        if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $size] }
    }
    $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_[lindex $best 1]]
}
foreach leaf [dict keys $leaves] { $leaf setDoNotTouch 1 }
detailed_placement

lassign [register_latencies core_clk func_slow] count mean low high
puts [format "core_clk with the SRAM taps: %d flip-flops from %.3f to %.3f ns, mean %.3f ns" $count $low $high $mean]

# TREE SIZING
# The tree builder gives half of the leaves and most upper levels a buffer of size 8 or 16, whose
# nets then switch in about 45 ps at the slow corner. Kept at the builder's sizes from release 1.2
# on, the tree drew 2.1 mW more than release 1.1's, whose buffers the later repairs had made
# smaller, unevenly (sign-off, runs r16 and r21).
# Each buffer of the tree, from the leaves up so that a parent sees its children's new input
# pins, takes the smallest size that keeps every pin on its net within 0.12 ns at the slow
# corner, and no smaller than the length of the net asks for. The SRAM leaves keep the size that
# their tap chose, and the balance below evens out the later arrivals.
set tree_slew 0.12
set clock_root [[$block findBTerm core_clk] getNet]
set made_smaller 0
estimate_parasitics -placement
foreach item [lsort -integer -decreasing -index 1 [tree_depths $clock_root]] {
    lassign $item inst depth
    if {![string match clkbuf_* [$inst getName]] || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    set size [lsearch $buffer_sizes $master]
    if {$size <= 0} continue
    set net [tree_output $inst]
    for {set smaller [needed_size $net]} {$smaller < $size} {incr smaller} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes $smaller]]
        if {[worst_load_slew $net] <= $tree_slew} break
    }
    if {$smaller == $size} {
        $inst swapMaster [[ord::get_db] findMaster $master]
    } else {
        incr made_smaller
    }
}
lassign [register_latencies core_clk func_slow] count mean low high
puts [format "core_clk tree: %d buffers made smaller, %d flip-flops from %.3f to %.3f ns, mean %.3f ns" \
    $made_smaller $count $low $high $mean]

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean arrival of the tree.
read_constraints
set_propagated_clock [all_clocks]

# SRAM HOLD MARGIN
sram_hold_margin

# SCAN ENABLE AND RESETS
# scan_en is free in the shift mode, so its tree is built and timed there, with the resets'.
estimate_parasitics -placement
repair_design

# BALANCE
# The tree builder balances the gated branches against the free ones only coarsely, and the SRAM
# taps load some nets of the tree. Each round measures every flip-flop at the slow corner and sets
# a window below the latest ones. A branch that ends wholly before the window gets delay cells in
# front of its highest tree pin, the gate's clock pin where the whole gated branch is early, so
# the delay goes to the early branches and not to the rest. A buffer whose branch is early by less
# than the shortest delay cell is made smaller if its net is short. A delay cell or a buffer made
# smaller whose branch then ends after the window is made faster. Every delay cell draws power,
# so the window is 0.16 ns, and the routed database is balanced again on its extraction
# (flow/eco.tcl): with this window alone the routed skew at sign-off came out 0.233 and
# 0.263 ns (r23), against 0.260 allowed, and with 0.14 ns 0.186 and 0.261 ns.
set window 0.16
set choices [delay_choices]
set faster {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
            sg13g2_buf_8 sg13g2_buf_16}
set delays_added 0
set buffers_sized 0
set inserted {}
set delay_insts {}
set resized {}
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set sorted [lsort -real [dict values $arrivals]]
    if {$round == 0} {
        set high [lindex $sorted end]
        set low [expr {$high - $window}]
    }
    puts [format "core_clk balance round %d: %d flip-flops from %.3f to %.3f ns, window %.3f to %.3f ns" \
        $round [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $low $high]
    # A pin that the timer gives no arrival is left out of this record.
    foreach {pin count predicted} $inserted {
        set input $pin
        for {set i 0} {$i < $count} {incr i} { set input [[[driver_pin [$input getNet]] getInst] findITerm A] }
        if {[catch {expr {[clock_arrival [pin_name $pin] func_slow] - [clock_arrival [pin_name $input] func_slow]}} delay]} continue
        puts [format "core_clk balance: %s delayed by %.3f ns for %.3f ns" [pin_name $pin] $delay $predicted]
    }
    set inserted {}
    set changes 0
    foreach item [late_branches $clock_root [expr {$high + 0.01}] $arrivals] {
        lassign $item pin lateness
        set inst [$pin getInst]
        set size [lsearch $faster [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $faster] - 1 || ($inst ni $delay_insts && $inst ni $resized)} continue
        $inst swapMaster [[ord::get_db] findMaster [lindex $faster [expr {$size + 1}]]]
        incr buffers_sized
        incr changes
    }
    foreach item [early_branches $clock_root $low $high $arrivals $choices] {
        lassign $item pin cells
        if {$cells eq ""} {
            set inst [$pin getInst]
            set size [lsearch $::buffer_sizes [[$inst getMaster] getName]]
            $inst swapMaster [[ord::get_db] findMaster [lindex $::buffer_sizes [expr {$size - 1}]]]
            lappend resized $inst
            incr buffers_sized
            incr changes
            continue
        }
        foreach inst [insert_delay_cells $pin $cells] {
            lappend delay_insts $inst
            incr delays_added
            incr changes
        }
        lappend inserted $pin [llength $cells] [tcl::mathop::+ {*}[lmap cell $cells { dict get $delay_cells $cell }]]
    }
    if {!$changes} break
}
puts "core_clk balance: $delays_added delay cells added, $buffers_sized buffers resized"

# The repairs below and in later stages size every cell together, the tree's too, which undid
# part of the balance. The tree's cells, and the spare flops and gates, are kept from them from
# here on.
foreach net [clock_nets $clock_root] {
    set driver [driver_pin $net]
    if {$driver ne "" && [is_tree_cell [$driver getInst]]} { [$driver getInst] setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
    if {[string match spare_*_gate [$inst getName]] || [string match spare_*_flop* [$inst getName]]} { $inst setDoNotTouch 1 }
}
detailed_placement

# TIMING REPAIR
# Setup is repaired here with a margin, while the cells can still move freely.
repair_timing -setup -setup_margin 0.25
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# REPORTS
estimate_parasitics -placement
source flow/reports.tcl

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v

set cells_legal 1
source flow/checks.tcl
