# Shared tie cells

# The floorplan gives every constant input its own tie cell, and most of them
# hold the reset pin of a flop that has no reset. After global placement, the
# loads of each polarity are binned into squares of TIE_SHARE_BIN um, and each
# bin is served by one tie cell for every TIE_SHARE_FANOUT loads, placed at
# their centre. The Liberty fanout limit is 8. Macro pins keep their own tie
# cells: a tie net joining several SRAM pins could not be routed to pins that
# are reached only from outside the macro's edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($::env(TIE_SHARE_BIN) * $dbu)}]
set fanout $::env(TIE_SHARE_FANOUT)

# Collect the tie cells that drive a single load, by polarity and bin
set bins [dict create]
set before 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    incr before
    if {[$inst isDoNotTouch] || [$inst isFixed]} {
        continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    if {[[[$load getInst] getMaster] isBlock]} {
        continue
    }
    lassign [[$load getInst] getLocation] x y
    dict lappend bins [list $master [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y $inst $load]
}

# Keep one tie cell for each group of loads in a bin, and move the loads to it
set removed 0
set kept 0
dict for {key entries} $bins {
    set entries [lsort -integer -index 1 [lsort -integer -index 0 $entries]]
    for {set first 0} {$first < [llength $entries]} {incr first $fanout} {
        set group [lrange $entries $first [expr {$first + $fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            incr sum_x [lindex $entry 0]
            incr sum_y [lindex $entry 1]
        }
        set keep [lindex $group 0 2]
        set keep_net [[lindex $group 0 3] getNet]
        $keep setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        incr kept
        foreach entry [lrange $group 1 end] {
            lassign $entry x y inst load
            set old_net [$load getNet]
            $load disconnect
            $load connect $keep_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old_net
            incr removed
        }
    }
}
puts "tie share: $before tie cells, $removed removed, $kept now serve up to $fanout loads each in squares of $::env(TIE_SHARE_BIN) um"
