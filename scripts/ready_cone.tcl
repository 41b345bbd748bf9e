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

# Name the register bits that may start a path to hdr_ready, by group
# Yosys merges ingress's last_valid and last_conn with the tracker's stage_valid[1] and
# stage_header[1][14:4], which hold the same bits. Synthesis maps each register array to
# flops one word each, so every bit keeps its word's name, as in entry_header[1][4].
set allowed_bits [dict create]
set expected [dict create]

proc allow {group names} {
    global allowed_bits expected
    foreach name $names {
        dict set allowed_bits $name $group
    }
    dict set expected $group [llength $names]
}

proc bit_names {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

allow u_ingress.hdr_ready {u_ingress.hdr_ready}
allow u_ingress.entry_valid [bit_names u_ingress.entry_valid 0 1]
allow {u_ingress.entry_header[0][14:4]} [bit_names {u_ingress.entry_header[0]} 4 14]
allow {u_ingress.entry_header[1][14:4]} [bit_names {u_ingress.entry_header[1]} 4 14]
allow u_ingress.ack_unreserved [bit_names u_ingress.ack_unreserved 0 3]
allow u_ingress.rrq_unreserved [bit_names u_ingress.rrq_unreserved 0 3]
allow u_reset.func_rst {u_reset.func_rst}
allow u_reset.engine_ready {u_reset.engine_ready}
allow {u_tracker.stage_valid[1]} {{u_tracker.stage_valid[1]}}
allow {u_tracker.stage_header[1][14:4]} [bit_names {u_tracker.stage_header[1]} 4 14]
allow u_tracker.slot_valid [bit_names u_tracker.slot_valid 0 11]
allow u_tracker.slot_dirty [bit_names u_tracker.slot_dirty 0 11]
set names {}
for {set slot 0} {$slot < 12} {incr slot} {
    lappend names {*}[bit_names "u_tracker.slot_users\[$slot\]" 0 1]
}
allow u_tracker.slot_users $names
set allowed_ports {hdr_valid hdr_data rst_n bist_en}

# Sort the startpoints into the allowed groups and the rest
set found [dict create]
set others [dict create]
foreach name [lines_of $out/registers.txt] {
    regsub {^rte/} $name {} name
    regsub {\$.*$} $name {} name
    if {[dict exists $allowed_bits $name]} {
        dict incr found [dict get $allowed_bits $name]
    } else {
        regsub {\[[0-9]+\]$} $name {} name
        dict incr others $name
    }
}
set ports {}
foreach name [lines_of $out/ports.txt] {
    regsub {^rte/} $name {} name
    lappend ports $name
}
if {![dict size $found] && ![dict size $others] && ![llength $ports]} {
    fail "the input cone of $flop holds no register and no port"
}

# Compare each group with its expected bits and refuse every other startpoint
set lines {}
dict for {group count} $expected {
    set bits_found 0
    if {[dict exists $found $group]} {
        set bits_found [dict get $found $group]
    }
    lappend lines [format "%-36s %4d of %4d register bits" $group $bits_found $count]
    if {$bits_found != $count} {
        fail "$group has $bits_found register bits in the input cone of hdr_ready, $count expected"
    }
}
dict for {name count} $others {
    lappend lines [format "%-36s %4d register bits, not allowed" $name $count]
    fail "$name is in the input cone of hdr_ready ($count register bits)"
}
foreach name $ports {
    if {$name in $allowed_ports} {
        lappend lines [format "%-36s input port" $name]
    } else {
        lappend lines [format "%-36s input port, not allowed" $name]
        fail "port $name is in the input cone of hdr_ready"
    }
}
puts "ready: [dict size $found] allowed register groups, [dict size $others] others and [llength $ports] ports in the input cone of $flop"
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
puts "ready: every startpoint is allowed and every group has its expected bits"
