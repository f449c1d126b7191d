# The connected database takes the changed nets' new wires from the scratch route's DEF. The
# database itself is kept, not read back from a DEF, so that its ports, nets and views keep release
# 1.2's order.
source flow/settings.tcl
read_db $::env(DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# CHANGED NETS
set changed {}
set file [open $::env(CHANGED_NETS)]
foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    set name [lindex [regexp -all -inline {\S+} $line] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the database" }
    dict set changed $name $net
}
close $file

# ROUTED WIRES
# Each net's ROUTED statement in the scratch DEF is read path by path (a layer, points, vias and
# patches) and written into the net's wire by the wire encoder. Anything else in a statement stops
# the stage.
set file [open $::env(ROUTED_DEF)]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < 0} { error "$::env(ROUTED_DEF) has no NETS section" }
set statements {}
foreach item [regexp -all -inline -indices -line {^\s*- \S+} [string range $text $start $end]] {
    lappend statements [expr {[lindex $item 0] + $start}]
}
lappend statements $end
set encoder [odb::dbWireEncoder]
set encoded 0
foreach from [lrange $statements 0 end-1] to [lrange $statements 1 end] {
    set statement [string range $text $from [expr {$to - 1}]]
    regexp {^\s*- (\S+)} $statement -> name
    if {![dict exists $changed $name]} continue
    set net [dict get $changed $name]
    set routed [string first "+ ROUTED" $statement]
    if {$routed < 0} { error "net $name has no routed wires in $::env(ROUTED_DEF)" }
    set body [string range $statement [expr {$routed + 8}] [expr {[string last ";" $statement] - 1}]]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $encoder begin [odb::dbWire_create $net]
    regsub -all {\sNEW\s} $body "\x01" body
    foreach path [split $body "\x01"] {
        set words [regexp -all -inline {\(|\)|[^\s()]+} $path]
        set layer [$tech findLayer [lindex $words 0]]
        if {$layer eq "NULL"} { error "net $name: unknown layer [lindex $words 0]" }
        $encoder newPath $layer ROUTED
        set index 1
        set x ""
        set y ""
        while {$index < [llength $words]} {
            set word [lindex $words $index]
            if {$word eq "("} {
                set close [lsearch -start $index -exact $words ")"]
                set point [lrange $words [expr {$index + 1}] [expr {$close - 1}]]
                if {[llength $point] != 2} { error "net $name: point ($point) is not plain" }
                lassign $point px py
                if {$px ne "*"} { set x $px }
                if {$py ne "*"} { set y $py }
                $encoder addPoint $x $y
                set index [expr {$close + 1}]
            } elseif {$word eq "RECT"} {
                lassign [lrange $words [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
                set index [expr {$index + 7}]
            } elseif {[set via [$tech findVia $word]] ne "NULL"} {
                $encoder addTechVia $via
                incr index
            } else {
                error "net $name: unread word $word"
            }
        }
    }
    $encoder end
    incr encoded
}
if {$encoded != [dict size $changed]} {
    error "$encoded of [dict size $changed] changed nets have wires in $::env(ROUTED_DEF)"
}
puts "wires of $encoded changed nets encoded"

# ANTENNAS
# Only the changed nets have new wires; the check reads every net.
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts "antenna violations $antennas"
if {$antennas} { error "$antennas antenna violations on the new wires" }

# SRAM PIN NOTCHES
# Only the changed nets are compared: release 1.2's step patched the others, and would patch the
# gaps beside its own patches again.
source flow/sram_notches.tcl
set patches [sram_pin_notches $::env(SRAM_PIN_METAL) $reports/sram_notches.rpt [dict keys $changed]]
puts "sram pin notch patches $patches"

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
