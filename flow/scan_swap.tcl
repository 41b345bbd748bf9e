# Scan flop swap
source flow/lib.tcl
source flow/rte_setup.tcl

read_db $build/grid/rte.odb
set block [ord::get_db_block]

# Buffer scan_en at its port, which buffer_ports skips under case analysis
set port_net [[$block findBTerm scan_en] getNet]
set scan_enable [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $scan_enable
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] scan_en_buffer]
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $scan_enable

# Swap every plain flop for its scan twin, keeping its name and its D, CLK and QN nets
# Rebuilt rather than swapped, because dbInst swapMaster refuses masters with more pins.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_.*)$} [$master getName] -> edge drive flavour]} continue
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$flavour]
    if {$twin eq "NULL"} {
        error "[$inst getName] has no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# Fail on any flop left without a scan twin
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
        error "[$inst getName] is a $name, which has no scan twin"
    }
}

global_connect
save_stage scan
