# Broken clock tree for the clock figures check

set block [ord::get_db_block]
set db [ord::get_db]

# Put a string of cells in front of a sink's clock pin
proc delay_clock_pin {inst pin cell count} {
    set block [ord::get_db_block]
    set delay [[ord::get_db] findMaster $cell]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    for {set index 0} {$index < $count} {incr index} {
        set name "planted_[$inst getId]_${pin}_$index"
        set cell [odb::dbInst_create $block $delay $name]
        set late [odb::dbNet_create $block "${name}_clock"]
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $late
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        set net $late
    }
    $iterm disconnect
    $iterm connect $net
}

# Make one core register late
foreach inst [$block getInsts] {
    if {[string match u_readout.* [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        delay_clock_pin $inst CLK sg13g2_dlygate4sd3_1 3
        break
    }
}

# Make the coefficient SRAM late
delay_clock_pin [find_macro u_coef/u_ram] A_CLK sg13g2_buf_4 4

# Give the leaf clock buffer with the longest output net the weakest drive
set longest ""
set span 0
foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {![string match clkbuf* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getInst] ne $inst && [string match clkbuf* [[$iterm getInst] getName]]} { set leaf 0 }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$leaf && $extent > $span} {
        set span $extent
        set longest $inst
    }
}
puts "bad clock tree: weakening [$longest getName], whose net spans [expr {$span / [$block getDbUnitsPerMicron]}] um"
$longest swapMaster [$db findMaster sg13g2_buf_1]

# Add delay cells named as hold repair names them, 3% of the cell area
set hold [$db findMaster sg13g2_dlygate4sd3_1]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set hold_count [expr {int(0.03 * $cell_area / ([$hold getWidth] * [$hold getHeight] / double($dbu) / $dbu))}]
for {set index 0} {$index < $hold_count} {incr index} {
    odb::dbInst_create $block $hold "hold_planted_$index"
}
