# Setup slack of a routed plan, from the flow's own extraction at the slow corner with the 1.12
# times nominal capacitance that sign-off reads there: the worst over the register block's flops
# and the spare flop, and over the design.
set ::clock_tree_built 1
source flow/open.tcl
set work $::env(STAGE_DIR)/parasitics
file mkdir $work
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $work/nominal.spef
set source [open $work/nominal.spef]
set target [open $work/slow.spef w]
set unit ""
while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT (\S+) PF$} $line -> unit]} {
        puts $target [format "*C_UNIT %.4f PF" [expr {$unit * 1.12}]]
        break
    }
    puts $target $line
}
if {$unit eq ""} { error "the SPEF has no *C_UNIT line" }
fcopy $source $target
close $source
close $target
read_spef $work/slow.spef

set worst 1e9
set worst_pin ""
foreach pin [concat [get_pins {registers.*/D}] [get_pins -quiet {spare_*_flop*/D}]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
    }
}
set design [sta::worst_slack_cmd max]
set file [open $::env(STAGE_DIR)/slack.txt w]
puts $file [format "register block %.4f ns at %s\ndesign %.4f ns" $worst $worst_pin [expr {$design * 1e9}]]
close $file
puts [format "register block setup slack %.3f ns at %s, design %.3f ns" $worst $worst_pin [expr {$design * 1e9}]]
