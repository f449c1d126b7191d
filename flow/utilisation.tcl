# UTILISATION
# Standard cells without fill and decap, plus the SRAMs, over the core less the keep-out, and over
# the whole core as sign-off counts it.
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} { set sram_area [expr {$sram_area + $area}]; continue }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} { incr buffers }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
lassign $keepout x1 y1 x2 y2
set keepout_area [expr {(min($x2, [$core xMax] / 1e3) - max($x1, [$core xMin] / 1e3)) * (min($y2, [$core yMax] / 1e3) - max($y1, [$core yMin] / 1e3))}]
set text [format "standard cells %d (%d buffers), %.0f um2\nSRAMs %.0f um2\ncore %.0f um2, keep-out in the core %.0f um2\nutilisation without the keep-out %.2f %%\nutilisation over the core %.2f %%\n" \
    $cells $buffers $cell_area $sram_area $core_area $keepout_area \
    [expr {100 * ($cell_area + $sram_area) / ($core_area - $keepout_area)}] \
    [expr {100 * ($cell_area + $sram_area) / $core_area}]]
set file [open $reports/utilisation.rpt w]
puts -nonewline $file $text
close $file
puts -nonewline $text
