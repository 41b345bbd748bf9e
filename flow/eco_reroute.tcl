# Route the nets of the ECO route's last markers again
# The router can end with a few markers that its own iterations do not clear, such as an M7
# line end 69 nm below the thermal keep-out's obstruction (run r19). Each net that a marker
# names loses its wire, the marker's box is blocked on its layer while the net is routed
# again, and the blocks are removed before the database is saved. Every other wire stays.
source flow/lib.tcl
source flow/rte_setup.tcl

open_stage ecoroute slow
set_thread_count $::env(THREADS)
if {![grt::have_routes]} { error "the ECO's global route is missing" }
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the markers: type, sources, box and layer
set file [open $build/ecoroute/drc.rpt]
set report [read $file]
close $file
set markers [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report]
set count [expr {[llength $markers] / 8}]
set listed [regexp -all {violation type:} $report]
if {$count != $listed} { error "reroute: read $count of the $listed markers in the report" }
puts "reroute: $count markers in the ECO route's report"

# Find the nets and block the boxes, grown by one M2 pitch
set margin 0.036
set nets {}
set blocks {}
set margin_markers 0
foreach {- type sources x0 y0 x1 y1 layer} $markers {
    if {[keepout_margin_marker $sources $x0 $y0 $x1 $y1]} {
        puts "reroute: $type on $layer at ($x0, $y0) - ($x1, $y1) lies against the keep-out's routing margin, which the final stage sets back"
        incr margin_markers
        continue
    }
    set names [regexp -all -inline {net:(\S+)} $sources]
    set found 0
    foreach {- name} $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "reroute: no net $name" }
        if {[$net isSpecial]} continue
        dict set nets [$net getName] $net
        incr found
    }
    if {$found == 0} { error "reroute: the marker $type at $x0 $y0 on $layer names no signal net" }
    set box [list [dbu [expr {$x0 - $margin}]] [dbu [expr {$y0 - $margin}]] [dbu [expr {$x1 + $margin}]] [dbu [expr {$y1 + $margin}]]]
    lappend blocks [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
    puts "reroute: $type on $layer at ($x0, $y0) - ($x1, $y1), nets [join [lmap {- n} $names {set n}] { }]"
}

puts "reroute: $margin_markers of the $count markers lie against the keep-out's routing margin"
if {[dict size $nets] == 0} {
    puts "reroute: no marker to route again"
    exit
}

# Route the nets again around the blocked boxes
global_route -start_incremental
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "reroute: [dict size $nets] nets to route again"
global_route -end_incremental
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $build/ecoroute/drc_reroute.rpt -droute_end_iter $iterations -verbose 1

# Remove the blocks and save the routed database under a name of its own
foreach obstruction $blocks {
    odb::dbObstruction_destroy $obstruction
}
check_placement -verbose
write_db $build/ecoroute/rerouted.odb
