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
