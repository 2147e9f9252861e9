# Tie cells shared by neighbouring SRAM pins
#
# Repair gives every constant SRAM input a tie cell of its own: the bit-mask
# pins and the test inputs, which the design holds constant. On the macro
# edge the pins of one polarity often stand a few um apart (a bit's test data
# and test mask pins 5.6 um apart on the 64-bit macros, neighbouring bit-mask
# pins one bit pitch apart). Two such pins, on the same edge of the same
# macro and at most TIE_PAIR_REACH um apart, share one tie cell. Pins are
# paired along the edge by their own shapes, so each net stays a short run
# beside the edge. The shared net is kept whole, since repair would otherwise
# give each pin its own tie cell again.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(TIE_PAIR_REACH) * $dbu)}]

# Collect the tie cells that hold one macro pin, by polarity, macro and the
# edge that the pin lies on
set edges [dict create]
set ties 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    incr ties
    set net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set pin [lindex $loads 0]
    set macro [$pin getInst]
    if {![[$macro getMaster] isBlock]} continue
    lassign [$pin getAvgXY] found x y
    if {!$found} continue
    set box [$macro getBBox]
    set sides [list \
        [list south [expr {abs($y - [$box yMin])}] $x] [list north [expr {abs($y - [$box yMax])}] $x] \
        [list west [expr {abs($x - [$box xMin])}] $y] [list east [expr {abs($x - [$box xMax])}] $y]]
    lassign [lindex [lsort -integer -index 1 $sides] 0] side distance along
    dict lappend edges [list $master [$macro getName] $side] [list $along $inst $pin $net]
}

# Pair the pins along each edge, nearest first from one end
set removed 0
dict for {key entries} $edges {
    set entries [lsort -integer -index 0 $entries]
    set index 0
    while {$index + 1 < [llength $entries]} {
        lassign [lindex $entries $index] along keep keep_pin keep_net
        lassign [lindex $entries [expr {$index + 1}]] next_along drop drop_pin drop_net
        if {$next_along - $along > $reach} {
            incr index
            continue
        }
        $drop_pin disconnect
        $drop_pin connect $keep_net
        odb::dbInst_destroy $drop
        odb::dbNet_destroy $drop_net
        $keep_net setDoNotTouch 1
        incr removed
        incr index 2
    }
}
puts "tie pairs: $ties tie cells, $removed taken out, as many now hold two SRAM pins within $::env(TIE_PAIR_REACH) um of each other"
