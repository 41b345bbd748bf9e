# Global placement and scan stitching
source flow/lib.tcl
source flow/rte_setup.tcl

open_stage scan slow
read_mode func

# Leave scan_en free while placing and repairing, so that its fanout gets a buffer tree and
# the shift paths are repaired too. The modes hold it by case analysis only for timing.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -]
set_thread_count $::env(THREADS)

# Keep repair to cells that the scan swap and the kit allow
set_dont_use $dont_use_cells

# Tell registers, macros and clock gates from logic
proc is_endpoint {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
}

# Place timing and routability driven, with the macros and taps fixed
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Find the cell that drives a net, through any buffers that placement added
proc signal_source {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Find each bank's logic: its registers, then every gate whose inputs all come from that logic
# or from the BIST and reset controllers (the AND gates that offer the word, the comparators and
# the fail flags)
set block [ord::get_db_block]
set owner [dict create]
set bank_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![is_endpoint $inst]} continue
    if {[regexp {^u_bank_([0-7])\.} [$inst getName] -> bank]} {
        dict set owner $inst $bank
        dict lappend bank_cells $bank $inst
    }
}
# Mark the BIST and reset controllers' registers and the gates that only they feed, which every
# bank reads
set broadcast [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {([regexp {^u_(bist|reset)\.} [$inst getName]] && [is_endpoint $inst]) || [string match TIE* $name]} {
        dict set broadcast $inst 1
    }
}
set visited [dict create]
set queue [dict keys $broadcast]
while {[llength $queue]} {
    set next {}
    foreach cell $queue {
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                set inst [$load getInst]
                if {[dict exists $broadcast $inst] || [is_endpoint $inst]} continue
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    if {![dict exists $visited $inst]} { lappend next $inst }
                    dict set visited $inst 1
                    continue
                }
                set shared 1
                foreach input [$inst getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                    set source [signal_source [$input getNet]]
                    if {$source eq "NULL" || ![dict exists $broadcast $source]} { set shared 0; break }
                }
                if {$shared} {
                    dict set broadcast $inst 1
                    lappend next $inst
                }
            }
        }
    }
    set queue $next
}

set queue [dict keys $owner]
while {[llength $queue]} {
    set next {}
    foreach cell $queue {
        set bank [dict get $owner $cell]
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                set inst [$load getInst]
                if {[dict exists $owner $inst] || [is_endpoint $inst]} continue
                set own 1
                foreach input [$inst getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                    set source [signal_source [$input getNet]]
                    if {$source eq "NULL"} { set own 0; break }
                    if {[dict exists $owner $source] && [dict get $owner $source] == $bank} continue
                    if {[dict exists $broadcast $source]} continue
                    set own 0
                    break
                }
                if {$own} {
                    dict set owner $inst $bank
                    dict lappend bank_cells $bank $inst
                    lappend next $inst
                }
            }
        }
    }
    set queue $next
}

# Mark the strip along each macro's pin edge, half a channel wide
set strip [dbu [expr {$channel_width / 2}]]
set strips [dict create]
set bank_strips [dict create]
foreach entry [find_rams] {
    lassign $entry bank role inst
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        set x [expr {[$box xMin] - $strip / 2}]
    } else {
        set x [expr {[$box xMax] + $strip / 2}]
    }
    dict set strips $inst [list $x [$box yMin] [$box yMax]]
    dict lappend bank_strips $bank [list $x [$box yMin] [$box yMax]]
}

# Move each bank's logic beside its macros' pins
# Left to the placer, the read registers followed the BIST comparators and the offer flag toward
# the centre, in one trial 170 um from their macros. Each read register goes beside the pin that
# drives it, each gate beside the logic that drives it, each other register beside the gate
# that drives it, and the rest into the bank's nearest strip. Legalization after repair spreads
# them along the strips.
set target [dict create]
dict for {bank cells} $bank_cells {
    foreach cell $cells {
        if {![is_endpoint $cell]} continue
        set d [$cell findITerm D]
        if {$d eq "NULL" || [$d getNet] eq "NULL"} continue

        # Follow the data back through the buffers that timing-driven placement added
        set chain [list $cell]
        set net [$d getNet]
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set source [$driver getInst]
            if {[dict exists $strips $source]} {
                lassign [dict get $strips $source] x y0 y1
                set y [expr {min(max([[$driver getBBox] yCenter], $y0), $y1)}]
                foreach member $chain { dict set target $member [list $x $y] }
                break
            }
            if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} break
            lappend chain $source
            set net [[$source findITerm A] getNet]
        }
    }
    set gates {}
    set registers {}
    foreach cell $cells {
        if {[dict exists $target $cell]} continue
        if {[is_endpoint $cell]} { lappend registers $cell } else { lappend gates $cell }
    }
    foreach cell [concat $gates $registers] {
        set xs {}
        set ys {}
        foreach input [$cell getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[is_endpoint $cell] && [[$input getMTerm] getName] ne "D"} continue
            set driver [[$input getNet] getFirstOutput]
            if {$driver ne "NULL" && [dict exists $target [$driver getInst]]} {
                lassign [dict get $target [$driver getInst]] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set target $cell [list [lindex $xs 0] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            continue
        }
        lassign [$cell getLocation] cell_x cell_y
        set best ""
        foreach entry [dict get $bank_strips $bank] {
            lassign $entry x y0 y1
            set y [expr {min(max($cell_y, $y0), $y1)}]
            set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
        }
        dict set target $cell [lrange $best 1 2]
    }
}
set moved 0
dict for {cell place} $target {
    lassign $place x y
    set master [$cell getMaster]
    $cell setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    incr moved
}
dict for {bank cells} $bank_cells {
    puts [format "global: bank %d logic of %d cells moved beside its macros" $bank [llength $cells]]
}
puts "global: $moved cells moved"

source flow/scan_stitch.tcl

save_stage global
