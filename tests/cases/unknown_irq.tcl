# Netlist whose irq flop loads an undriven net

set block [ord::get_db_block]

# Find the flop that drives irq and float its data input
set driver [[[$block findBTerm irq] getNet] getFirstOutput]
set flop [$driver getInst]
puts "unknown irq: floating D of [$flop getName]"
set floating [odb::dbNet_create $block unknown_irq_floating]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $floating
