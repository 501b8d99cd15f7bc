source [file join [file dirname [info script]] .. flow settings.tcl]

if {$argc < 1 || $argc > 2} {
  puts stderr "usage: tclsh scripts/solve_outline.tcl FIGURES \[FRAGMENT\]"
  exit 2
}
lassign $argv figures_file fragment_file

# FIGURES
set channel [open $figures_file]
set figures [dict create]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)\s+(\S+)$} $line -> key value]} { dict set figures $key $value }
}
close $channel
foreach key {cell_area_um2 tap_count tap_area_um2 macro_area_um2 macro_count macro_width_um macro_height_um
             row_area_um2 core_area_um2 unknown_masters unplaced} {
  if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
    puts "FAIL figures: no figure $key in $figures_file"
    exit 1
  }
  set $key [dict get $figures $key]
}
if {$unknown_masters > 0 || $unplaced > 0 || $macro_count != 8 || $tap_count <= 0} {
  puts "FAIL figures: $unknown_masters masters of no known class, $unplaced unplaced, $macro_count macros, $tap_count taps"
  exit 1
}

# GRIDS AND MARGINS
# Lengths are counted in 0.01 um, the die grid, so that every snap is exact.
proc grid {microns} { return [expr {round($microns * 100)}] }
proc microns {count} { return [format %.2f [expr {$count / 100.0}]] }
set site [grid 0.46]
set row [grid 2.72]
lassign [lmap value $die_area {grid $value}] die_x0 die_y0 die_x1 die_y1
lassign [lmap value $core_area {grid $value}] core_x0 core_y0 core_x1 core_y1
set left [expr {$core_x0 - $die_x0}]
set bottom [expr {$core_y0 - $die_y0}]
set right [expr {$die_x1 - $core_x1}]
set top [expr {$die_y1 - $core_y1}]

# Core of the die that is height high, on the site grid, keeping the margins
proc core_of {height} {
  set width [expr {3 * $height / 2}]
  set sites [expr {($width - $::left - $::right) / $::site}]
  set rows [expr {($height - $::bottom - $::top) / $::row}]
  return [list $width [expr {$sites * $::site}] [expr {$rows * $::row}]]
}

# TAPS
# Taps sit at a fixed pitch along the rows, so their area scales with the row area. The core area
# outside the rows (macros, their halos and the cut row ends) stays as it is.
set tap_share [expr {$tap_area_um2 / $row_area_um2}]
set outside_rows [expr {$core_area_um2 - $row_area_um2}]
proc utilization {core_um2} {
  set taps [expr {$::tap_share * ($core_um2 - $::outside_rows)}]
  return [expr {100.0 * ($::cell_area_um2 + $taps + $::macro_area_um2) / $core_um2}]
}

# OUTLINE
# The core area for the limit comes from a linear equation, the die height from a quadratic one,
# and the height is then raised from 20 um below it in steps of 0.02 um until the snapped core
# meets the limit.
set target [expr {$utilization_max / 100.0}]
set core_needed [expr {($cell_area_um2 + $macro_area_um2 - $tap_share * $outside_rows) / ($target - $tap_share)}]
set horizontal [expr {($left + $right) / 100.0}]
set vertical [expr {($bottom + $top) / 100.0}]
set a 1.5
set b [expr {-(1.5 * $vertical + $horizontal)}]
set c [expr {$horizontal * $vertical - $core_needed}]
set estimate [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set height [expr {2 * int(floor($estimate * 50)) - 2000}]
while {1} {
  lassign [core_of $height] width core_width core_height
  set core_um2 [expr {$core_width * $core_height / 1e4}]
  if {[utilization $core_um2] <= $utilization_max} break
  incr height 2
}
set result [utilization $core_um2]
set new_core [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
set new_rows [expr {$core_um2 - $outside_rows}]

# MACRO ROWS
# Columns are placed as the floorplan places them: equal gaps, centred, rounded to the site grid.
set macro_width [grid $macro_width_um]
set macro_height [grid $macro_height_um]
set gap [grid $macro_gap]
set end [expr {($core_width - 4 * $macro_width - 3 * $gap) / 2.0}]
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_x0 + $end + $column * ($macro_width + $gap)}]
  lappend columns [expr {$site * round($x / $site)}]
}
set west_channel [expr {[lindex $columns 0] - $core_x0}]
set east_channel [expr {$core_x0 + $core_width - [lindex $columns end] - $macro_width}]

# Band B between the rows keeps its present height and bands A and C share the rest. Row tops keep
# the grid of the present settings, 0.5 um above a multiple of 6.9 um.
set pitch [grid 6.9]
set offset [grid 0.5]
set band_b [expr {[grid $upper_row_top] - $macro_height - [grid $lower_row_top]}]
set outer [expr {($core_height - 2 * $macro_height - $band_b) / 2.0}]
set lower_steps [expr {round(($core_y0 + $outer + $macro_height - $offset) / double($pitch))}]
set lower_top [expr {$offset + $lower_steps * $pitch}]
set upper_steps [expr {round(($lower_top + $band_b + $macro_height - $offset) / double($pitch))}]
set upper_top [expr {$offset + $upper_steps * $pitch}]
set band_a [expr {$core_y0 + $core_height - $upper_top}]
set band_b [expr {$upper_top - $macro_height - $lower_top}]
set band_c [expr {$lower_top - $macro_height - $core_y0}]

# REPORT
puts "figures: [dict get $figures database]"
puts [format "  cells without taps %.0f um2, taps %d (%.0f um2) on %.0f um2 of rows, macros %d (%.0f um2)" \
  $cell_area_um2 $tap_count $tap_area_um2 $row_area_um2 $macro_count $macro_area_um2]
puts [format "  taps take %.4f of the row area; %.0f um2 of the core lies outside the rows" $tap_share $outside_rows]
puts [format "die %s x %s um (3:2), %.4f mm2" [microns $width] [microns $height] [expr {$width * $height / 1e10}]]
puts [format "core %s, %s x %s um, %.0f um2" [lmap value $new_core {microns $value}] [microns $core_width] [microns $core_height] $core_um2]
puts [format "rows %.0f um2, taps about %.0f (%.0f um2)" $new_rows [expr {$tap_count * $new_rows / $row_area_um2}] [expr {$tap_share * $new_rows}]]
puts [format "utilization %.3f %%, limit %.1f %%" $result $utilization_max]
puts [format "macro columns at x %s, gap %s um, end channels %s and %s um" [lmap value $columns {microns $value}] \
  [microns $gap] [microns $west_channel] [microns $east_channel]]
puts [format "bands: A %s um, B %s um, C %s um" [microns $band_a] [microns $band_b] [microns $band_c]]

set failures 0
proc judge {item passed detail} {
  puts [format "%-4s %-14s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
  if {!$passed} { incr ::failures }
}
judge end_channels [expr {min($west_channel, $east_channel) >= 5000}] \
  "[microns [expr {min($west_channel, $east_channel)}]] um, at least 50.00"
if {min($west_channel, $east_channel) < 5000} {
  set widest [expr {($core_width - 4 * $macro_width - 2 * 5000) / 3.0}]
  puts [format "     a gap of at most %s um keeps 50 um end channels; gaps may be 60 to 80 um" [microns [expr {floor($widest)}]]]
}
judge macro_gaps [expr {$gap >= 6000 && $gap <= 8000}] "[microns $gap] um, 60 to 80"
judge bands [expr {min($band_a, $band_c) > 0}] "A [microns $band_a] um and C [microns $band_c] um"
judge utilization [expr {$result <= $utilization_max}] [format "%.3f %%" $result]
if {$failures} {
  puts "OUTLINE REFUSED ($failures)"
  exit 1
}

# SETTINGS FRAGMENT
set fragment [list \
  "set die_area {0 0 [microns $width] [microns $height]}" \
  "set core_area {[lmap value $new_core {microns $value}]}" \
  "set macro_gap [microns $gap]" \
  [format "%-42s ;# 0.5 um above %d x 6.9 um" "set upper_row_top [microns $upper_top]" $upper_steps] \
  [format "%-42s ;# 0.5 um above %d x 6.9 um" "set lower_row_top [microns $lower_top]" $lower_steps]]
puts ""
puts [join $fragment "\n"]
if {$fragment_file ne ""} {
  set channel [open $fragment_file w]
  puts $channel [join $fragment "\n"]
  close $channel
}
puts "OUTLINE SOLVED"
