# Macro read-data path check
source scripts/handoff_lib.tcl

set input $::env(READ_INPUT)
set report $::env(READ_REPORT)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

puts "read: reading $input"
set block [open_design $input]
set rams [lsort -index 2 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_rams]]
puts "read: [llength $rams] macros of $ram_master"
if {[llength $rams] != 24} { fail "[llength $rams] macros of $ram_master, 24 planned" }

# Follow every read-data pin through buffers and inverters to the register it reaches
set lines {}
set pins 0
set most_buffers 0
foreach entry $rams {
    set inst [lindex $entry 2]
    set name [plain [$inst getName]]
    set registers {}
    set macro_pins 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr pins
        incr macro_pins
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} { fail "$name/$pin is not connected"; continue }
        set loads [net_loads $net]
        if {![llength $loads]} { fail "$name/$pin reaches nothing" }
        foreach load $loads {
            lassign $load kind object inversion passed
            set most_buffers [expr {max($most_buffers, [llength $passed])}]
            if {$kind eq "iterm" && [cell_kind [[$object getInst] getMaster]] eq "sequential" && [[$object getMTerm] getName] eq "D"} {
                lappend registers [plain [[$object getInst] getName]]
                continue
            }
            fail "$name/$pin reaches [pin_name $kind $object] after [llength $passed] buffers and inverters"
        }
    }
    set registers [lsort -unique $registers]
    lappend lines [format "%-26s %3d read-data pins to %3d registers, first %s" $name $macro_pins [llength $registers] [lindex $registers 0]]
}
puts "read: $pins read-data pins followed, up to $most_buffers buffers and inverters before a register"

# Write the report
set file [open $report.new w]
puts $file "Read-data paths of $input, written by scripts/read_path.tcl"
puts $file [join $lines \n]
close $file
if {$failures} {
    file delete $report.new
    puts "read: $failures failures"
    exit 1
}
file rename -force $report.new $report
puts "read: every read-data pin reaches a register's D pin through buffers and inverters only"
