# Chain 5 with its last flop's scan enable tied low

set block [ord::get_db_block]

# Walk back from scan_out[5] through buffers to the last flop
set driver [[[$block findBTerm "scan_out\[5\]"] getNet] getFirstOutput]
while {[[$driver getInst] findITerm SCE] eq "NULL"} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
set flop [$driver getInst]
puts "scan enable cut: tying SCE of [$flop getName] low"

# Tie its scan enable low
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_enable_cut_tie]
set low [odb::dbNet_create $block scan_enable_cut_low]
[$tie findITerm L_LO] connect $low
[$flop findITerm SCE] disconnect
[$flop findITerm SCE] connect $low
