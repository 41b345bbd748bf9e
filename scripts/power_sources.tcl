# Bump feed points for the IR check
source flow/lib.tcl
source flow/rte_setup.tcl

read_db $::env(GRID_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Bumps of each rail stand 50 um apart, VSS offset by half a pitch from VDD along x
set bump_pitch 50.0
set pad_size 16.0
set offsets {VDD 25.0 VSS 50.0}

foreach net {VDD VSS} {
    # Collect the M9 straps of the rail
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [um [$box xMin]] [um [$box xMax]]]
        }
    }

    # Feed each bump on the straps under its pad, at the pad's centre and edges
    set points {}
    for {set x [dict get $offsets $net]} {$x < [um [$die xMax]] - $pad_size / 2} {set x [expr {$x + $bump_pitch}]} {
        for {set y 25.0} {$y < [um [$die yMax]] - $pad_size / 2} {set y [expr {$y + $bump_pitch}]} {
            foreach strap [lsort -unique $straps] {
                lassign $strap left right
                if {$right < $x - $pad_size / 2 || $left > $x + $pad_size / 2} continue
                set centre [format %.3f [expr {($left + $right) / 2}]]
                foreach along [list [expr {$y - 6}] $y [expr {$y + 6}]] {
                    lappend points "\[\"M9\", $centre, [format %.3f $along]\]"
                }
            }
        }
    }
    puts "sources.$net = \[[join $points {, }]\]"
}
