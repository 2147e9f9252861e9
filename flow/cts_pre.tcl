# Clock tree set-up

# Connect the supply pins of the scan cells that were added after the floorplan
global_connect

# Route the clock nets on the two upper signal layers, whose lower resistance
# keeps the insertion delay down, and tell the tree builder so before it
# sizes the tree
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)

# Ask the tree for an early clock at every SRAM clock pin, so that the read
# data arrive sooner and hold into the macro needs fewer delay cells. The
# tree settings have the builder take these pin latencies as skew to build.
set lead [expr {-$::env(SRAM_CLOCK_LEAD)}]
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
        lappend ::sram_clock_pins {*}[get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
}
set_clock_latency $lead $::sram_clock_pins
puts "sram clock lead: $::env(SRAM_CLOCK_LEAD) ns on [llength $::sram_clock_pins] pins"

# Ask the tree for an earlier clock at the registers behind the clock gates
# that synthesis inferred: the builder balances such a branch short by about
# the gate's own delay
set ::gated_register_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SCAN_CLOCK_GATE)} continue
    if {[string match $::env(RTL_CLOCK_GATES) [$inst getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        lappend ::gated_register_pins {*}[get_pins [[$iterm getInst] getName]/CLK]
    }
}
if {[llength $::gated_register_pins]} {
    set_clock_latency [expr {-$::env(GATED_REGISTER_LEAD)}] $::gated_register_pins
}
puts "gated register lead: $::env(GATED_REGISTER_LEAD) ns on [llength $::gated_register_pins] registers behind inferred gates"
