# Buffer area recovery

# Step every matching buffer down its flavour's ladder, one size a pass
# A step is taken back where the setup slack through the buffer's output falls below min_slack
# or is not timed, or where the slew at the output or a load exceeds max_slew. Every kept step
# is checked again after each take-back, because a larger buffer loads its driver more.
proc recover_buffer_area {min_slack max_slew pattern} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDefUnits]}]

    # Sort each flavour's buffers by width
    set ladders [dict create]
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(S?L)$} $name -> flavour]} continue
            set lib_cell [get_lib_cells */$name]
            if {![llength $lib_cell] || [get_property [lindex $lib_cell 0] dont_use]} continue
            dict lappend ladders $flavour $master
        }
    }
    dict for {flavour masters} $ladders {
        dict set ladders $flavour [lsort -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $masters]
    }

    # Find the candidates
    set ladder_of [dict create]
    set step [dict create]
    set first [dict create]
    set frozen [dict create]
    set active {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp $pattern $name]} continue
        if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> flavour]} continue
        set ladder [dict get $ladders $flavour]
        set index [lsearch -exact $ladder [$inst getMaster]]
        if {$index < 0} { error "recover: $name is a [[$inst getMaster] getName], which is not on its ladder" }
        dict set ladder_of $name $ladder
        dict set step $name $index
        dict set first $name [$inst getMaster]
        if {$index > 0} { lappend active $name }
    }
    if {![dict size $step]} { error "recover: no buffer matches $pattern" }

    set pass 0
    while {[llength $active]} {
        incr pass

        # Step the active buffers down
        foreach name $active {
            dict incr step $name -1
            replace_cell $name [[lindex [dict get $ladder_of $name] [dict get $step $name]] getName]
        }

        # Take back the steps that fail
        set changed $active
        set taken_back 0
        while 1 {
            set failed {}
            foreach name $changed {
                set output [get_pins $name/Y]
                set slack [get_property $output slack_max]
                set ok [expr {[string is double -strict $slack] && $slack < 1e20 && $slack >= $min_slack}]
                if {$ok} {
                    foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
                        set slew [get_property $pin slew_max]
                        if {![string is double -strict $slew] || $slew > $max_slew} {
                            set ok 0
                            break
                        }
                    }
                }
                if {!$ok} { lappend failed $name }
            }
            if {![llength $failed]} break
            foreach name $failed {
                dict incr step $name 1
                replace_cell $name [[lindex [dict get $ladder_of $name] [dict get $step $name]] getName]
                dict set frozen $name 1
            }
            incr taken_back [llength $failed]
            set changed {}
            dict for {name index} $step {
                if {[lindex [dict get $ladder_of $name] $index] ne [dict get $first $name]} { lappend changed $name }
            }
        }
        set next {}
        foreach name $active {
            if {![dict exists $frozen $name] && [dict get $step $name] > 0} { lappend next $name }
        }
        puts "recover: pass $pass, [llength $active] buffers a step down, $taken_back taken back"
        set active $next
    }

    # Report the area
    set resized 0
    set width_before 0
    set width_after 0
    dict for {name index} $step {
        set master [lindex [dict get $ladder_of $name] $index]
        incr width_before [[dict get $first $name] getWidth]
        incr width_after [$master getWidth]
        if {$master ne [dict get $first $name]} { incr resized }
    }
    set units [$block getDefUnits]
    puts [format "recover: %d of %d buffers sized down, their area from %.1f to %.1f um2" $resized [dict size $step] \
        [expr {$width_before * $row_height / $units}] [expr {$width_after * $row_height / $units}]]
}
