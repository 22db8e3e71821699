set build $::env(BUILD_DIR)
read_db $build/2_scan.odb
source flow/libraries.tcl
suppress_message PPL 70

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# OUTLINE
# A west column holds the intake, ring node and table control, and a spine runs west to east between the two
# rows of banks. Channels between banks are 10 um, and the outline follows from the bank's own size.
set bank [[ord::get_db] findMaster pce_bank]
set bank_width [um [$bank getWidth]]
set bank_height [um [$bank getHeight]]
set margin 1.08
set spine [snap_up 40.0 $row_height]
# Bank origins sit on a common multiple of the site width and the M5 track pitch, so that mirrored and plain
# copies alike keep their pins on the tracks.
set grid 0.432
set first_x [snap_up [expr {$margin + 40.0}] $grid]
set bank_pitch [snap_up [expr {$bank_width + 10.0}] $grid]
set column [expr {$first_x - $margin}]
set channel [expr {$bank_pitch - $bank_width}]
set core_width [snap_up [expr {$column + 3 * $bank_pitch + $bank_width}] $site_width]
set core_height [expr {2 * $bank_height + $spine}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# BANKS
# The north row is mirrored about the x axis, so that every bank faces the spine with its pin edge.
set south_y $margin
set north_y [expr {$margin + $bank_height + $spine}]
foreach number {0 1 2 3 4 5 6 7} {
  set inst [$block findInst u_bank$number]
  if {$inst eq "NULL"} {
    error "u_bank$number not found"
  }
  set x [expr {$first_x + ($number % 4) * $bank_pitch}]
  if {$number < 4} {
    place_macro -macro_name u_bank$number -location [list $x $north_y] -orientation MX
  } else {
    place_macro -macro_name u_bank$number -location [list $x $south_y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
set halo 1.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 5
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
# Keys enter on the west edge at the spine with the core clock and reset, and results leave on the east edge
# at the spine. The ring pins stand on the north edge over the west column. Scan pins sit on the west edge
# south of the spine, and the ring clock and reset near the ring node at the north end of the west edge.
proc bus {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_column {pins layer x y step} {
  set offset 0.012
  set pitch 0.048
  foreach pin $pins {
    set snapped [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x $snapped] -pin_size {0.384 0.024} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

proc place_row {pins layer x y step} {
  set offset 0.012
  set pitch 0.048
  foreach pin $pins {
    set snapped [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $snapped $y] -pin_size {0.024 0.384} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set pitch 0.24
set spine_low [expr {$south_y + $bank_height}]
set spine_center [expr {$spine_low + $spine / 2}]
set key_pins [concat key_valid key_ready [bus key_tag 15 0] [bus key_data 127 0]]
set west_pins [concat core_clk core_rst_n $key_pins]
set y [expr {$spine_center - ([llength $west_pins] - 1) * $pitch / 2}]
place_column $west_pins M4 0 $y $pitch

set scan_pins [concat scan_en [bus scan_in 18 0] [bus scan_out 18 0]]
set y [expr {$spine_low - 2.0 - [llength $scan_pins] * $pitch}]
place_column $scan_pins M4 0 $y $pitch

set result_pins [concat result_valid result_hit [bus result_tag 15 0] [bus result_slot 12 0]]
set y [expr {$spine_center - ([llength $result_pins] - 1) * $pitch / 2}]
place_column $result_pins M4 $die_width $y $pitch

set ring_pins [concat ring_in_valid [bus ring_in_hop 3 0] [bus ring_in_op 1 0] [bus ring_in_addr 11 0] [bus ring_in_data 31 0] \
  ring_out_valid [bus ring_out_hop 3 0] [bus ring_out_op 1 0] [bus ring_out_addr 11 0] [bus ring_out_data 31 0]]
place_row $ring_pins M5 [expr {$margin + 2.0}] $die_height 0.336

place_column {ring_rst_n ring_clk} M4 0 [expr {$die_height - 6.0}] 1.0

set placed [expr {[llength $west_pins] + [llength $scan_pins] + [llength $result_pins] + [llength $ring_pins] + 2}]
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed pins, the design has [llength [$block getBTerms]] ports"
}

# REPORT
set core [$block getCoreArea]
set die [$block getDieArea]
set report [open $build/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
puts $report [format "core %.3f x %.3f um" [um [$core dx]] [um [$core dy]]]
puts $report [format "bank %.3f x %.3f um, spine %.3f um, column %.3f um, channels %.3f um" $bank_width $bank_height $spine $column $channel]
foreach number {0 1 2 3 4 5 6 7} {
  set inst [$block findInst u_bank$number]
  puts $report [format "u_bank%d %s at %.3f %.3f" $number [$inst getOrient] [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
}
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/3_floorplan.odb
