# Metal-only trial edit on the spare cell groups of the final database

# metal_trial_edit EDIT_FILE SPARE_LIST_FILE: maps the edit onto spares and
# returns the names of the nets whose pins changed. Every line is checked
# before the database is touched, so that a bad edit leaves it as it was.
proc metal_trial_edit {edit_file spare_list_file} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set box_centre {{box} {
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }}

    # Spare list
    set spares {}
    set tie_net_of {}
    set channel [open $spare_list_file]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 6} {
            error "spare list: bad line '$line'"
        }
        lassign $line group inst_name master_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "spare list: instance $inst_name not found"
        }
        if {[[$inst getMaster] getName] ne $master_name} {
            error "spare list: $inst_name is a [[$inst getMaster] getName], not a $master_name"
        }
        # Kind from the master, such as NAND2 for NAND2xp5_ASAP7_75t_L
        regsub {_ASAP7_75t_[A-Z]+$} $master_name {} kind
        regsub {x[p0-9]+[a-z]*$} $kind {} kind
        if {$kind eq "TIELO"} {
            set tie_net [[$inst findITerm L] getNet]
            if {$tie_net eq "NULL"} {
                error "spare list: tie cell $inst_name of group $group drives no net"
            }
            dict set tie_net_of $group $tie_net
        } else {
            lappend spares [list $group $inst $kind]
        }
    }

    # Edit file. Verilog escapes are dropped, since the database keeps
    # names without them.
    set gates {}
    set moves {}
    set new_nets {}
    set channel [open $edit_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            gate {
                if {[llength $words] < 5} {
                    error "edit line $number: bad gate '$line'"
                }
                set pins {}
                foreach word [lrange $words 3 end] {
                    if {![regexp {^([^=]+)=(.+)$} $word -> pin net_name]} {
                        error "edit line $number: bad connection '$word'"
                    }
                    set net_name [string trimleft $net_name "\\"]
                    if {[dict exists $pins $pin]} {
                        error "edit line $number: pin $pin named twice"
                    }
                    dict set pins $pin $net_name
                    if {[$block findNet $net_name] eq "NULL" && $net_name ni $new_nets} {
                        lappend new_nets $net_name
                    }
                }
                lappend gates [list $number [lindex $words 1] [lindex $words 2] $pins]
            }
            move {
                if {[llength $words] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst_name pin]} {
                    error "edit line $number: bad move '$line'"
                }
                lappend moves [list $number [string trimleft $inst_name "\\"] $pin \
                                   [string trimleft [lindex $words 2] "\\"]]
            }
            default {
                error "edit line $number: unknown statement '[lindex $words 0]'"
            }
        }
    }

    # Moved pins
    set moved_pins {}
    foreach move $moves {
        lassign $move number inst_name pin net_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "edit line $number: instance $inst_name not found"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
            error "edit line $number: $inst_name has no input pin $pin"
        }
        set old_net [$iterm getNet]
        if {$old_net eq "NULL"} {
            error "edit line $number: $inst_name/$pin is not connected"
        }
        if {[$old_net getName] eq $net_name} {
            error "edit line $number: $inst_name/$pin is already on $net_name"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL" && $net_name ni $new_nets} {
            error "edit line $number: net $net_name not found"
        }
        if {[$inst isDoNotTouch] || [$old_net isDoNotTouch] || ($net ne "NULL" && [$net isDoNotTouch])} {
            error "edit line $number: $inst_name/$pin or net $net_name is dont_touch"
        }
        lappend moved_pins [list $iterm [$old_net getName] $net_name]
    }

    # Pin positions of each net as it will be after the edit, spares
    # chosen for earlier gates included
    set positions_of {}
    foreach net_name $new_nets {
        dict set positions_of $net_name {}
    }
    foreach moved $moved_pins {
        lassign $moved iterm old_name net_name
        dict lappend positions_of $net_name [apply $box_centre [$iterm getBBox]]
    }
    set moved_iterms [lmap moved $moved_pins {lindex $moved 0}]
    set listed {}
    foreach gate $gates {
        foreach net_name [dict values [lindex $gate 3]] {
            set net [$block findNet $net_name]
            if {$net eq "NULL" || $net_name in $listed} {
                continue
            }
            lappend listed $net_name
            if {![dict exists $positions_of $net_name]} {
                dict set positions_of $net_name {}
            }
            foreach iterm [$net getITerms] {
                if {$iterm ni $moved_iterms} {
                    dict lappend positions_of $net_name [apply $box_centre [$iterm getBBox]]
                }
            }
            foreach bterm [$net getBTerms] {
                dict lappend positions_of $net_name [apply $box_centre [$bterm getBBox]]
            }
        }
    }

    # Nearest free spare of each gate's kind
    set chosen {}
    set used {}
    foreach gate $gates {
        lassign $gate number name kind pins
        set sum_x 0
        set sum_y 0
        set count 0
        foreach net_name [dict values $pins] {
            foreach position [dict get $positions_of $net_name] {
                set sum_x [expr {$sum_x + [lindex $position 0]}]
                set sum_y [expr {$sum_y + [lindex $position 1]}]
                incr count
            }
        }
        if {$count == 0} {
            error "edit line $number: gate $name connects to no placed pin"
        }
        set centroid_x [expr {$sum_x / $count}]
        set centroid_y [expr {$sum_y / $count}]

        set best ""
        foreach spare $spares {
            lassign $spare group inst spare_kind
            if {$spare_kind ne $kind || $inst in $used} {
                continue
            }
            set free 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set free 0
                }
            }
            if {!$free} {
                continue
            }
            lassign [apply $box_centre [$inst getBBox]] x y
            set distance [expr {abs($x - $centroid_x) + abs($y - $centroid_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "edit line $number: no spare $kind left for gate $name"
        }
        lassign $best group inst
        lappend used $inst
        if {![dict exists $tie_net_of $group]} {
            error "edit line $number: group $group of [$inst getName] has no tie cell in the spare list"
        }
        set tie_net [dict get $tie_net_of $group]

        # Every signal pin of the spare is named, so that none stays tied
        set signal_pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            lappend signal_pins $pin
            if {![dict exists $pins $pin]} {
                error "edit line $number: gate $name leaves pin $pin of the $kind spare open"
            }
            set net [$block findNet [dict get $pins $pin]]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                error "edit line $number: net [$net getName] is dont_touch"
            }
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            error "edit line $number: net [$net getName] already has a driver"
                        }
                    }
                }
            } elseif {[$iterm getNet] ne $tie_net} {
                error "edit line $number: input $pin of spare [$inst getName] is not on its tie net"
            }
        }
        dict for {pin net_name} $pins {
            if {$pin ni $signal_pins} {
                error "edit line $number: a $kind spare has no pin $pin"
            }
        }
        lappend chosen [list $inst $kind $tie_net $pins]

        # Later gates on the same nets see this spare
        set position [apply $box_centre [$inst getBBox]]
        foreach net_name [dict values $pins] {
            dict lappend positions_of $net_name $position
        }
    }

    # Spares. The tie net gets its dont_touch back for the spares left on it.
    set changed {}
    set tie_flags {}
    foreach choice $chosen {
        lassign $choice inst kind tie_net pins
        $inst setDoNotTouch 0
        set tie_name [$tie_net getName]
        if {![dict exists $tie_flags $tie_name]} {
            dict set tie_flags $tie_name [$tie_net isDoNotTouch]
        }
        $tie_net setDoNotTouch 0
        dict for {pin net_name} $pins {
            set iterm [$inst findITerm $pin]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
                lappend changed $tie_name
            }
            $iterm connect $net
            lappend changed $net_name
        }
        lassign [apply $box_centre [$inst getBBox]] x y
        puts [format "TRIAL SPARE %s %s %.3f %.3f" [$inst getName] $kind \
                  [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }

    # Moves
    foreach moved $moved_pins {
        lassign $moved iterm old_name net_name
        $iterm disconnect
        $iterm connect [$block findNet $net_name]
        lappend changed $old_name $net_name
    }

    dict for {tie_name flag} $tie_flags {
        [$block findNet $tie_name] setDoNotTouch $flag
    }
    return [lsort -unique $changed]
}
