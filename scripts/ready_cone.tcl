# hdr_ready input cone check
set netlist $::env(CONE_NETLIST)
set out $::env(CONE_OUT)
set libs $::env(KIT_LIB_DIR)
file mkdir $out
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Read the kit as black boxes, then the netlist
puts "ready: reading $netlist"
set seq_lib [lindex [glob $libs/asap7sc7p5t_SEQ_LVT_SS_*.lib] 0]
foreach lib [lsort [glob $libs/asap7sc7p5t_*_LVT_SS_*.lib]] {
    yosys read_liberty -lib $lib
}
yosys read_liberty -lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
yosys read_verilog $netlist
yosys hierarchy -top rte

# Stop the cone at every register, latch, clock gate and macro
set file [open $seq_lib]
set sequential {}
foreach {line type} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)} [read $file]] {
    lappend sequential $type
}
close $file
set stop "-[join $sequential ,]\[D,CLK,SE,SI,ENA\]:-fakeram_256x128\[addr_in,we_in,wd_in,clk,ce_in\]"
set start_cells {}
foreach type [concat $sequential fakeram_256x128] {
    lappend start_cells t:$type
}
set union [lrepeat [expr {[llength $start_cells] - 1}] %u]

# Find the ready register and the net at its D pin
yosys tee -q -o $out/flop.txt select -list {c:u_ingress.hdr_ready$*}
set file [open $out/flop.txt]
set flop [string trim [read $file]]
close $file
if {[llength $flop] != 1} {
    fail "found [llength $flop] registers named u_ingress.hdr_ready, not one"
    exit 1
}
yosys select -set flop {c:u_ingress.hdr_ready$*}
yosys select -set next @flop {%ci1:+[D]} @flop %d

# Collect the registers and input ports in its input cone
yosys select -set cone @next "%ci*:$stop"
yosys tee -q -o $out/registers.txt select -list @cone {*}$start_cells {*}$union %i
yosys tee -q -o $out/ports.txt select -list @cone i:* %i

proc lines_of {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return [lsearch -all -inline -not -exact $lines {}]
}

# Group the startpoints by register or port name
set groups [dict create]
foreach name [lines_of $out/registers.txt] {
    regsub {^rte/} $name {} name
    regsub {\$.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    dict incr groups $name
}
foreach name [lines_of $out/ports.txt] {
    regsub {^rte/} $name {} name
    dict incr groups "port $name"
}
if {![dict size $groups]} {
    fail "the input cone of $flop holds no register and no port"
}

# Allow the ingress registers, the header pins, the slot count and the reset and test terms
# Yosys merges last_valid and last_conn with the tracker's first stage, which holds the same bits.
set allowed {
    {port hdr_valid} {port hdr_data} {port rst_n} {port bist_en}
    u_ingress.*
    u_reset.func_rst u_reset.engine_ready
    u_tracker.slot_valid u_tracker.slot_dirty u_tracker.slot_users*
    u_tracker.stage_valid u_tracker.stage_header*
}
set lines {}
dict for {name count} $groups {
    set known 0
    foreach pattern $allowed {
        if {[string match $pattern $name]} { set known 1 }
    }
    if {[string match {port *} $name]} {
        lappend lines [format "%-36s input port" [string range $name 5 end]]
    } else {
        lappend lines [format "%-36s %4d register bits" $name $count]
    }
    if {!$known} { fail "$name is in the input cone of hdr_ready" }
}
puts "ready: [dict size $groups] startpoint groups in the input cone of $flop"
puts [join $lines \n]

# Write the report
set file [open $out/ready_cone.txt w]
puts $file "Startpoints of the input cone of $flop in $netlist, written by scripts/ready_cone.tcl"
puts $file [join [lsort $lines] \n]
close $file
if {$failures} {
    puts "ready: $failures failures"
    exit 1
}
puts "ready: hdr_ready depends on ingress, the header pins, the slot count and the reset and test terms only"
