# Netlist edit on a final database, on spare cells or on new cells

# free_spot BLOCK MASTER X Y REACH: the nearest place to X Y in a row where
# MASTER covers only fill, as {cost x y orient covered}, or {} if none lies
# within REACH
proc free_spot {block master x y reach} {
    global fill_cells
    set width [$master getWidth]
    set height [$master getHeight]
    set near {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x - $reach - $width && [$box xMin] < $x + $reach + $width &&
            [$box yMax] > $y - $reach - $height && [$box yMin] < $y + $reach + $height} {
            lappend near $inst
        }
    }
    set best {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set bottom [$row_box yMin]
        if {[$row_box yMax] - $bottom != $height || abs($bottom - $y) > $reach} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        set origin_x [lindex [$row getOrigin] 0]
        set left [expr {max([$row_box xMin], $x - $reach)}]
        set left [expr {$origin_x + (($left - $origin_x + $site_width - 1) / $site_width) * $site_width}]
        set last [expr {min([$row_box xMax] - $width, $x + $reach)}]
        for {} {$left <= $last} {incr left $site_width} {
            set cost [expr {abs($left + $width / 2 - $x) + abs($bottom + $height / 2 - $y)}]
            if {$best ne "" && $cost >= [lindex $best 0]} {
                continue
            }
            set covered {}
            foreach inst $near {
                set box [$inst getBBox]
                if {[$box xMax] <= $left || [$box xMin] >= $left + $width ||
                    [$box yMax] <= $bottom || [$box yMin] >= $bottom + $height} {
                    continue
                }
                if {[[$inst getMaster] getName] ni $fill_cells} {
                    set covered NULL
                    break
                }
                lappend covered $inst
            }
            if {$covered ne "NULL"} {
                set best [list $cost $left $bottom [$row getOrient] $covered]
            }
        }
    }
    return $best
}

# edit_connections BLOCK NUMBER WORDS NEW_NETS_VAR: the PIN=NET words of an
# edit line as a dict, each net not in the design added to NEW_NETS_VAR.
# Verilog escapes are dropped, since the database keeps names without them.
proc edit_connections {block number words new_nets_var} {
    upvar $new_nets_var new_nets
    set pins {}
    foreach word $words {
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
    return $pins
}

# pins_centre POSITIONS_OF PINS WHAT: the mean of the placed pin positions
# of the nets that PINS names
proc pins_centre {positions_of pins what} {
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
        error "$what connects to no placed pin"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# netlist_edit EDIT_FILE SPARE_LIST_FILE: maps the edit onto spares and new
# cells and returns the names of the nets whose pins changed; the new cells'
# names are left in ::edit_new_cells. Every line is checked before the
# database is touched, so that a bad edit leaves it as it was.
proc netlist_edit {edit_file spare_list_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [$block getDbUnitsPerMicron]
    set box_centre {{box} {
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }}

    # Spare list, if there is one
    set spares {}
    set tie_net_of {}
    if {$spare_list_file eq ""} {
        set spare_list_file /dev/null
    }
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
    set cells {}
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
                set pins [edit_connections $block $number [lrange $words 3 end] new_nets]
                lappend gates [list $number [lindex $words 1] [lindex $words 2] $pins]
            }
            cell {
                if {[llength $words] < 5} {
                    error "edit line $number: bad cell '$line'"
                }
                set name [lindex $words 1]
                set master [$db findMaster [lindex $words 2]]
                if {$master eq "NULL"} {
                    error "edit line $number: no cell [lindex $words 2] in the libraries"
                }
                if {[$block findInst $name] ne "NULL"} {
                    error "edit line $number: instance $name is already in the design"
                }
                set pins [edit_connections $block $number [lrange $words 3 end] new_nets]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $pins [$mterm getName]]} {
                        error "edit line $number: cell $name leaves pin [$mterm getName] open"
                    }
                }
                dict for {pin net_name} $pins {
                    set mterm [$master findMTerm $pin]
                    if {$mterm eq "NULL"} {
                        error "edit line $number: [$master getName] has no pin $pin"
                    }
                    set net [$block findNet $net_name]
                    if {$net ne "NULL" && [$net isDoNotTouch]} {
                        error "edit line $number: net $net_name is dont_touch"
                    }
                    if {$net ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
                        foreach other [$net getITerms] {
                            if {[$other isOutputSignal]} {
                                error "edit line $number: net $net_name already has a driver"
                            }
                        }
                    }
                }
                lappend cells [list $number $name $master $pins]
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
    foreach gate [concat $gates $cells] {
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
        lassign [pins_centre $positions_of $pins "edit line $number: gate $name"] centroid_x centroid_y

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

    # A free place on fill for each new cell, near the pins that it connects
    set reach [expr {round(15.0 * $units)}]
    set placed_cells {}
    foreach cell $cells {
        lassign $cell number name master pins
        lassign [pins_centre $positions_of $pins "edit line $number: cell $name"] centre_x centre_y
        set spot [free_spot $block $master $centre_x $centre_y $reach]
        if {$spot eq ""} {
            error "edit line $number: no place on fill within 15 um of the pins of cell $name"
        }
        foreach other $placed_cells {
            if {[lindex $other 1] eq [lindex $spot 1] && [lindex $other 2] eq [lindex $spot 2]} {
                error "edit line $number: cell $name would take the place of an earlier cell"
            }
        }
        lappend placed_cells [concat [list $cell] [lrange $spot 1 end]]
        set position [list [expr {[lindex $spot 1] + [$master getWidth] / 2}] \
                          [expr {[lindex $spot 2] + [$master getHeight] / 2}]]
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
        puts [format "EDIT SPARE %s %s %.3f %.3f" [$inst getName] $kind \
                  [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }

    # New cells, in place of the fill that they cover
    set ::edit_new_cells {}
    foreach placed $placed_cells {
        lassign $placed cell left bottom orient covered
        lassign $cell number name master pins
        foreach filler $covered {
            if {[catch {$filler getName}]} {
                error "edit line $number: cell $name overlaps an earlier new cell"
            }
            odb::dbInst_destroy $filler
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        dict for {pin net_name} $pins {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
            [$inst findITerm $pin] connect $net
            lappend changed $net_name
        }
        lappend ::edit_new_cells $name
        puts [format "EDIT CELL %s %s %.3f %.3f %s" $name [$master getName] \
                  [expr {double($left) / $units}] [expr {double($bottom) / $units}] $orient]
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
