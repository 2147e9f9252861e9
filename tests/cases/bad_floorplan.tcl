# Broken floorplan for the target check

set block [ord::get_db_block]

# Turn the coefficient store on its side
set coef [find_macro u_coef/u_ram]
$coef setPlacementStatus PLACED
$coef setOrient R90

# Move a lane 0 sample pin to the north edge
set port [$block findBTerm "smp0_data\[0\]"]
foreach bpin [$port getBPins] {
    foreach shape [$bpin getBoxes] { set layer [$shape getTechLayer] }
    odb::dbBPin_destroy $bpin
}
set die [$block getDieArea]
set bpin [odb::dbBPin_create $port]
odb::dbBox_create $bpin $layer 100000 [expr {[$die yMax] - 1000}] 100400 [$die yMax]
$bpin setPlacementStatus PLACED

# Take one flop out of its chain
set cut 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [incr cut] == 100} {
        $scan_input disconnect
        break
    }
}

# Allow signals on TopMetal2
set ::env(MAX_ROUTING_LAYER) TopMetal2
