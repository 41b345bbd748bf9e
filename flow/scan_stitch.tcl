# Scan chain stitching by location

set block [ord::get_db_block]

# Collect the placed scan flops, west to east
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $scan_chains} { error "only $total scan flops for $scan_chains chains" }

# Cut them into strips of equal count, one for each chain. A chain runs north along the west
# half of its strip and back south along the east half, so that it starts and ends near the
# scan pins on the south edge.
set report [open $build/global/scan_chains.rpt w]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
        [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

    # Link scan_in to the first SI, each QN to the next SI, and the last QN to scan_out
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $order {
        set inst [lindex $entry 2]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
            [$inst findITerm QN] connect $net
        }
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    $output disconnect
    $output connect $net
    puts $report "chain $chain length [llength $order]"
    puts "scan: chain $chain of [llength $order] flops"
    set start $end
}
close $report

# Remove the tie cells that held the scan outputs low and now drive nothing
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
        puts "scan: removing unused [$inst getName]"
        odb::dbInst_destroy $inst
    }
}
