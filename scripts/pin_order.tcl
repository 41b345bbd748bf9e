# Pin order table
source scripts/handoff_lib.tcl

set input $::env(PINS_INPUT)
set table $::env(PINS_TABLE)
set interface doc/interface.rst
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Read the edges, directions and widths of the interface's port table
if {![file exists $interface]} { error "pins: no $interface" }
set file [open $interface]
set lines [split [read $file] \n]
close $file
set planned {}
set row {}
set inside 0
for {set i 0} {$i < [llength $lines] - 1} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^-+$} [lindex $lines [expr {$i + 1}]]] && $line ne ""} {
        set inside [expr {$line eq "Ports"}]
        continue
    }
    if {!$inside} continue
    if {[regexp {^\s*\* - ``(\w+)``\s*$} $line -> name]} {
        set row [list $name]
    } elseif {[llength $row] && [regexp {^\s+- (\S.*)$} $line -> value]} {
        lappend row [string trim $value]
        if {[llength $row] == 4} {
            lassign $row name direction width edge
            dict set planned $name [dict create direction $direction width $width edge $edge]
            set row {}
        }
    }
}
puts "pins: $interface gives [dict size $planned] ports"
if {[dict size $planned] == 0} { error "pins: no port rows read from $interface" }

puts "pins: reading $input"
read_db $input
set block [ord::get_db_block]
set die [$block getDieArea]

# Find the edge, layer and centre of every signal pin
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [plain [$bterm getName]]
    set direction [string tolower [$bterm getIoType]]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        fail "pin $name has [llength $bpins] pins, not one box"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[llength $edges] != 1} {
        fail "pin $name touches [llength $edges] edges"
        continue
    }
    set edge [lindex $edges 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend pins [list $name $direction $edge [[$box getTechLayer] getName] $x $y $along]
}

# Number the pins of each edge from its south or west end
set rows {}
set counts {}
foreach edge {west south east north} {
    set order 0
    foreach pin [lsort -real -index 6 [lsearch -all -inline -index 2 $pins $edge]] {
        lappend rows [linsert [lrange $pin 0 5] 3 [incr order]]
    }
    if {$order} {
        set along [lsort -real [lmap pin [lsearch -all -inline -index 2 $pins $edge] {lindex $pin 6}]]
        puts [format "pins: %-5s %3d pins from %.3f to %.3f um" $edge $order [lindex $along 0] [lindex $along end]]
    }
}

# Hold each pin to the edge, direction and width that the interface gives
set widths {}
foreach row $rows {
    lassign $row name direction edge
    regexp {^([^\[]+)} $name -> port
    dict incr widths $port
    if {![dict exists $planned $port]} {
        fail "pin $name is not in the interface's port table"
        continue
    }
    set plan [dict get $planned $port]
    if {$edge ne [dict get $plan edge]} {
        fail "pin $name is on the $edge edge, the interface gives [dict get $plan edge]"
    }
    if {[string range $direction 0 1] ne [string range [dict get $plan direction] 0 1]} {
        fail "pin $name is an $direction, the interface gives [dict get $plan direction]"
    }
}
dict for {port plan} $planned {
    set count [expr {[dict exists $widths $port] ? [dict get $widths $port] : 0}]
    if {$count != [dict get $plan width]} {
        fail "port $port has $count pins, the interface gives a width of [dict get $plan width]"
    }
}

# Write the table
set file [open $table.new w]
puts $file "pin,direction,edge,order,layer,x_um,y_um"
foreach row $rows {
    lassign $row name direction edge order layer x y
    puts $file [format "%s,%s,%s,%d,%s,%.3f,%.3f" $name $direction $edge $order $layer $x $y]
}
close $file

if {$failures} {
    file delete $table.new
    puts "pins: $failures failures"
    exit 1
}
file rename -force $table.new $table
puts "pins: [llength $rows] pins on the edges that the interface gives, written to $table"
