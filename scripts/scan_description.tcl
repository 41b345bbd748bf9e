# Scan description in STIL
source scripts/handoff_lib.tcl
source flow/rte_setup.tcl

set input $::env(SCAN_INPUT)
set output $::env(SCAN_STIL)
set shift_sdc constraints/rte_shift.sdc
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Take the shift clock from the shift constraints
set file [open $shift_sdc]
set found [regexp {\nset clock_period\s+(\d+)} [read $file] -> period_ps]
close $file
if {!$found} { error "scan: no clock_period in $shift_sdc" }
set period_ns [expr {$period_ps / 1000.0}]
puts "scan: shift clock period $period_ps ps from $shift_sdc"

puts "scan: reading $input"
set block [open_design $input]

# Check that every flop is a scan flop and takes its enable from scan_en, as every clock gate does
set flops 0
set gates 0
set enabled 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [cell_kind $master] ne "sequential"} continue
    set name [plain [$inst getName]]
    set enable [$inst findITerm SE]
    if {$enable eq "NULL"} {
        fail "[$master getName] $name has no scan enable"
        continue
    }
    if {[$inst findITerm SI] ne "NULL"} {
        incr flops
        set role "scan flop"
    } else {
        incr gates
        set role "clock gate"
    }
    if {[$enable getNet] eq "NULL"} {
        fail "$role $name has SE unconnected"
        continue
    }
    lassign [net_source [$enable getNet]] kind object inversion
    if {$kind ne "bterm" || [$object getName] ne "scan_en" || $inversion} {
        fail "$role $name takes SE from [pin_name $kind $object][expr {$inversion ? ", inverted" : ""}], not from scan_en"
        continue
    }
    incr enabled
}
puts "scan: $flops scan flops and $gates clock gates, $enabled of them with SE on scan_en"

# Keep the scan inputs of flops and this chain's scan output from a net's loads
proc scan_loads {net inversion chain} {
    set found {}
    foreach load [net_loads $net $inversion] {
        lassign $load kind object
        if {$kind eq "bterm" && [string match scan_out* [$object getName]]} {
            if {[plain [$object getName]] ne "scan_out\[$chain\]"} { fail "chain $chain reaches [plain [$object getName]]" }
            lappend found $load
        } elseif {$kind eq "iterm" && [[$object getMTerm] getName] eq "SI"} {
            lappend found $load
        }
    }
    return $found
}

# Trace each chain from scan_in to scan_out. A cell's inversion counts from the cell before it,
# or from scan_in for the first cell: the inverted output of that cell and every inverter between.
set chains {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    if {$input_port eq "NULL" || $output_port eq "NULL" || [$input_port getNet] eq "NULL"} {
        fail "chain $chain has no scan ports"
        continue
    }
    set net [$input_port getNet]
    set start 0
    set cells {}
    set inverters 0
    set inverting_outputs 0
    set seen {}
    set closed 0
    while {1} {
        set loads [scan_loads $net $start $chain]
        if {[llength $loads] != 1} {
            fail "chain $chain reaches [llength $loads] scan inputs after [llength $cells] cells"
            break
        }
        lassign [lindex $loads 0] kind object inversion passed
        foreach cell $passed {
            if {[cell_kind [$cell getMaster]] eq "inverter"} { incr inverters }
        }
        if {$kind eq "bterm"} {
            set closed 1
            break
        }
        set inst [$object getInst]
        if {[dict exists $seen $inst]} {
            fail "chain $chain returns to [plain [$inst getName]]"
            break
        }
        dict set seen $inst 1
        lappend cells [list [plain [$inst getName]] $inversion]
        set flop_output [output_iterm $inst]
        if {$flop_output eq "NULL" || [$flop_output getNet] eq "NULL"} {
            fail "chain $chain ends at [plain [$inst getName]], whose output is unconnected"
            break
        }
        set start [expr {[[$flop_output getMTerm] getName] eq "QN"}]
        incr inverting_outputs $start
        set net [$flop_output getNet]
    }
    if {!$closed} continue
    set inversions [expr {$inverting_outputs + $inverters}]
    lappend chains [list $chain $cells [expr {$inversions % 2}] $inversions $inverters]
    incr chained [llength $cells]
}
set lengths [lmap entry $chains {llength [lindex $entry 1]}]
if {[llength $lengths]} {
    puts "scan: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] cells, $chained of $flops scan flops"
}
if {[llength $chains] != $scan_chains} { fail "[llength $chains] of $scan_chains chains traced" }
if {$chained != $flops} { fail "[expr {$flops - $chained}] scan flops are on no chain" }

if {$failures} {
    puts "scan: $failures failures"
    exit 1
}

# Sort the ports
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        lappend inputs [plain [$bterm getName]]
    } else {
        lappend outputs [plain [$bterm getName]]
    }
}
set inputs [lsort -command port_order $inputs]
set outputs [lsort -command port_order $outputs]
set scan_inputs [lsearch -all -inline $inputs scan_in*]
set scan_outputs [lsearch -all -inline $outputs scan_out*]
set data_inputs [lsearch -all -inline -not -regexp $inputs {^(clk|scan_en)$}]

# Join names into a STIL signal expression
proc quoted {names} {
    return [join [lmap name $names {format {"%s"} $name}] " + "]
}

# Write the signals and groups
set stil [open $output.new w]
puts $stil "STIL 1.0;"
puts $stil ""
puts $stil "Header {"
puts $stil "    Title \"Kastelruth-RTE scan chains\";"
puts $stil "    Source \"[file normalize $input]\";"
puts $stil "    Ann {* Generated by scripts/scan_description.tcl. Do not edit. *}"
puts $stil "    Ann {* [llength $chains] chains, $chained scan cells, $gates clock gates with SE on scan_en *}"
puts $stil "}"
puts $stil ""
puts $stil "Signals {"
foreach name $inputs {
    set scan [expr {[string match scan_in* $name] ? " { ScanIn; }" : ""}]
    puts $stil "    \"$name\" In$scan;"
}
foreach name $outputs {
    set scan [expr {[string match scan_out* $name] ? " { ScanOut; }" : ""}]
    puts $stil "    \"$name\" Out$scan;"
}
puts $stil "}"
puts $stil ""
puts $stil "SignalGroups {"
puts $stil "    \"_clk\" = '\"clk\"';"
puts $stil "    \"_se\" = '\"scan_en\"';"
puts $stil "    \"_si\" = '[quoted $scan_inputs]' { ScanIn; }"
puts $stil "    \"_so\" = '[quoted $scan_outputs]' { ScanOut; }"
puts $stil "    \"_pi\" = '[quoted $data_inputs]';"
puts $stil "    \"_po\" = '[quoted $outputs]';"
puts $stil "}"
puts $stil ""

# Write the shift timing: inputs change at the start of the cycle, outputs are strobed before
# the rising edge at the middle of the cycle
set rise_ns [expr {$period_ns / 2}]
set strobe_ns [expr {$period_ns * 0.4}]
puts $stil "Timing {"
puts $stil "    WaveformTable \"shift\" {"
puts $stil "        Period '[format %g $period_ns]ns';"
puts $stil "        Waveforms {"
puts $stil "            \"_clk\" { 01 { '0ns' D/U; } }"
puts $stil "            \"_clk\" { P { '0ns' D; '[format %g $rise_ns]ns' U; } }"
puts $stil "            \"_se\" { 01 { '0ns' D/U; } }"
puts $stil "            \"_pi\" { 01 { '0ns' D/U; } }"
puts $stil "            \"_po\" { LHX { '[format %g $strobe_ns]ns' L/H/X; } }"
puts $stil "        }"
puts $stil "    }"
puts $stil "}"
puts $stil ""

# Write the chains, each cell on a line and marked with ! where the data is inverted before it
puts $stil "ScanStructures {"
foreach entry $chains {
    lassign $entry chain cells polarity inversions inverters
    puts $stil "    ScanChain \"chain_$chain\" {"
    puts $stil "        Ann {* $inversions inversions from scan_in to scan_out, $inverters of them in inverters *}"
    puts $stil "        ScanLength [llength $cells];"
    puts $stil "        ScanIn \"scan_in\[$chain\]\";"
    puts $stil "        ScanOut \"scan_out\[$chain\]\";"
    puts $stil "        ScanInversion $polarity;"
    puts $stil "        ScanMasterClock \"clk\";"
    puts $stil "        ScanCells"
    foreach cell $cells {
        lassign $cell name inversion
        puts $stil "            [expr {$inversion ? "! " : ""}]\"$name\""
    }
    puts $stil "        ;"
    puts $stil "    }"
}
puts $stil "}"
puts $stil ""

# Write the procedures: reset once, then shift with scan_en high and BIST off, and capture
# with scan_en low
puts $stil "Procedures {"
puts $stil "    \"load_unload\" {"
puts $stil "        W \"shift\";"
puts $stil "        C { \"_clk\" = 0; \"scan_en\" = 1; \"bist_en\" = 0; \"rst_n\" = 1; }"
puts $stil "        Shift { V { \"_si\" = #; \"_so\" = #; \"_clk\" = P; } }"
puts $stil "    }"
puts $stil "    \"capture\" {"
puts $stil "        W \"shift\";"
puts $stil "        C { \"_clk\" = 0; \"scan_en\" = 0; }"
puts $stil "        V { \"_pi\" = #; \"_po\" = #; \"_clk\" = P; }"
puts $stil "    }"
puts $stil "}"
puts $stil ""
puts $stil "MacroDefs {"
puts $stil "    \"test_setup\" {"
puts $stil "        W \"shift\";"
puts $stil "        V { \"_clk\" = 0; \"rst_n\" = 0; \"scan_en\" = 0; \"bist_en\" = 0; }"
puts $stil "        Loop 16 { V { \"_clk\" = P; } }"
puts $stil "        V { \"rst_n\" = 1; }"
puts $stil "    }"
puts $stil "}"
close $stil
file rename -force $output.new $output
puts "scan: wrote $output"
