# Macro lookup

# Return the one macro whose flat name carries the RTL path, with either separator
proc find_macro {path} {
    set pattern "^[string map {/ {[./]}} $path]\[./\]u_macro$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $path matches [llength $found] instances"
    }
    return [lindex $found 0]
}
