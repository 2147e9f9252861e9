# Broken clock tree for the clock figures check

set block [ord::get_db_block]
set db [ord::get_db]

# Put a delay cell in front of a sink's clock pin
proc delay_clock_pin {inst pin count} {
    set block [ord::get_db_block]
    set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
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
        delay_clock_pin $inst CLK 3
        break
    }
}

# Make the coefficient SRAM late
delay_clock_pin [find_macro u_coef/u_ram] A_CLK 2

# Give the busiest clock buffer the weakest drive
set busiest ""
set most 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [llength [[$iterm getNet] getITerms]]
            if {$loads > $most} {
                set most $loads
                set busiest $inst
            }
        }
    }
}
$busiest swapMaster [$db findMaster sg13g2_buf_1]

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
