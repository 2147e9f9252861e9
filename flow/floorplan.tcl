# Strip outline

source [file join [file dirname [info script]] lookup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} { break }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# Sum cell and macro area, flops counted as their scan twins but for the
# shift-register followers, which stay plain
source [file join [file dirname [info script]] scan_followers.tcl]
set scan_twin [dict create {*}[string map {: " "} $::env(SCAN_FLOP_MAP)]]
set followers [scan_followers]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]] && ![dict exists $followers [$inst getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Find the widest macro row with its gaps, between groups and between neighbours of two kinds
set gap $::env(MACRO_GAP)
set row_width 0.0
foreach row {MACRO_ROW_SOUTH MACRO_ROW_MIDDLE MACRO_ROW_NORTH} {
    set width [expr {2 * $gap}]
    set last ""
    foreach entry $::env($row) {
        if {$entry eq "gap"} {
            set width [expr {$width + $gap}]
            set last ""
            continue
        }
        set master [[find_macro [lindex [split $entry :] 0]] getMaster]
        if {$last ne "" && [$master getName] ne $last} { set width [expr {$width + $::env(MACRO_MIXED_GAP)}] }
        set last [$master getName]
        set width [expr {$width + double([$master getWidth]) / $dbu}]
    }
    set row_width [expr {max($row_width, $width)}]
}

# Size the strip both ways and take the larger
set aspect $::env(FLOORPLAN_ASPECT)
lassign $::env(FLOORPLAN_MARGIN) margin_x margin_y
set core_need [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
set a [expr {double($aspect)}]
set b [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_need}]
set height_by_area [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set height_by_row [expr {($row_width + 2 * $margin_x) / $aspect}]
set height [expr {max($height_by_area, $height_by_row)}]

set core_width [snap [expr {$aspect * $height - 2 * $margin_x}] $site_width]
set core_height [snap [expr {$height - 2 * $margin_y}] $row_height]

# Keep a released outline when one is given, provided the cells still fit in it
if {[info exists ::env(FLOORPLAN_DIE)] && $::env(FLOORPLAN_DIE) ne ""} {
    lassign $::env(FLOORPLAN_DIE) frozen_width frozen_height
    set frozen_core_width [expr {$frozen_width - 2 * $margin_x}]
    set frozen_core_height [expr {$frozen_height - 2 * $margin_y}]
    if {$frozen_core_width < $core_width - 1e-6 || $frozen_core_height < $core_height - 1e-6} {
        puts [format "floorplan: the outline %.2f x %.2f um is smaller than the derived one" $frozen_width $frozen_height]
        exit 1
    }
    set core_width $frozen_core_width
    set core_height $frozen_core_height
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan: cells %.0f um2 with %d plain followers, macros %.0f um2, widest macro row %.1f um" $cell_area [dict size $followers] $macro_area $row_width]
puts [format "floorplan: strip height %.1f um by utilization, %.1f um by the macro row" $height_by_area $height_by_row]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height [expr {100 * $utilization}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
