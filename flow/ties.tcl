# Tie nets split by distance
#
# Synthesis maps each constant to one tie cell for the whole block (hilomap
# -singleton), and placement puts that cell among most of its loads. A tie
# cell is a weak driver, and its net is left alone by repair: in run r16 one
# TIELOx1 in the south-west corner drove 34 write-data pins of four SRAMs
# (u_front.u_corr0, u_corr1, u_pos0 and u_pos1, in the east half) and six
# register D pins of the scoring lanes, and those six pins read 401 ps of
# slew against the 320 ps limit after routing. Here every load of a tie net
# that lies farther than a radius from each tie cell of the net gets a tie
# cell of its own at its pin, and loads within the radius of that new cell
# join it; a tie cell left without loads is removed. Loads are taken in name
# order, so the result does not depend on the order of the database.
# Detailed placement legalizes the new cells afterwards.

# Split every tie net of the block; radius in um. Returns the number of tie
# cells added less those removed.
proc split_tie_nets {radius} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set limit [expr {round($radius * $dbu)}]
    set ties {}
    foreach inst [$block getInsts] {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            dict set ties [$inst getName] $inst
        }
    }
    set added 0
    set created 0
    foreach name [lsort [dict keys $ties]] {
        set tie [dict get $ties $name]
        set master [$tie getMaster]
        set output ""
        foreach iterm [$tie getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq ""} {
            error "ties: tie cell $name drives no net"
        }
        set net [$output getNet]
        set port [[$output getMTerm] getName]
        # Groups: tie cell position (x y) and net
        lassign [$output getAvgXY] ok x y
        if {!$ok} {
            error "ties: tie cell $name has no pin shape"
        }
        set groups [list [list $x $y $net]]
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                dict set loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
            }
        }
        set far 0
        foreach load_name [lsort [dict keys $loads]] {
            set load [dict get $loads $load_name]
            lassign [$load getAvgXY] ok lx ly
            if {!$ok} {
                error "ties: load $load_name of tie net [$net getName] has no pin shape"
            }
            set best ""
            set best_distance 0
            foreach group $groups {
                lassign $group gx gy gnet
                set distance [expr {abs($gx - $lx) + abs($gy - $ly)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $gnet
                    set best_distance $distance
                }
            }
            if {$best_distance > $limit} {
                set index [incr created]
                incr added
                set cell_name "tie_split_$index"
                set net_name "tie_split_net_$index"
                if {[$block findInst $cell_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
                    error "ties: $cell_name or $net_name exists already"
                }
                set cell [odb::dbInst_create $block $master $cell_name]
                $cell setLocation $lx $ly
                $cell setPlacementStatus PLACED
                set best [odb::dbNet_create $block $net_name]
                $best setSigType SIGNAL
                [$cell findITerm $port] connect $best
                lappend groups [list $lx $ly $best]
                incr far
            }
            if {$best ne $net} {
                $load disconnect
                $load connect $best
            }
        }
        puts [format "ties: %s (%s) had %d loads; %d tie cells added for loads farther than %s um from every tie cell of the net" \
            $name [$master getName] [dict size $loads] $far $radius]
        # A tie cell whose loads all went to new ones is removed with its net
        if {[llength [$net getITerms]] == 1} {
            puts "ties: $name drives nothing now and is removed"
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr added -1
        }
    }
    puts "ties: $added tie cells more than before"
    return $added
}
