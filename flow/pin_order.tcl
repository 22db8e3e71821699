read_db $::env(PIN_DB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# SIDE AND POSITION OF EACH PORT
proc side {box} {
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

set ports {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    lappend supplies [list $name [llength $layers] [lsort -unique $layers]]
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    error "$name has no placed pin"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set ports $name [dict create side [side $box] layer [[$box getTechLayer] getName] x $x y $y \
    direction [string tolower [$bterm getIoType]] box $box]
}

# ORDER ALONG EACH EDGE
# West and east edges count from their south end, north and south edges from their west end.
set edges {}
dict for {name port} $ports {
  set along [expr {[dict get $port side] in {west east} ? [dict get $port y] : [dict get $port x]}]
  dict lappend edges [dict get $port side] [list $along $name]
}
dict for {side entries} $edges {
  set order 0
  foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $entries]] {
    dict set ports [lindex $entry 1] order [incr order]
  }
}

# RULES
# Each rule names its ports by pattern and gives a test of one port. A port that fails is listed under its rule.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pce_bank"} {
    lappend banks $inst
  }
}
set rules {}
proc rule {text patterns test} {
  lappend ::rules [list $text $patterns $test]
}

if {$design eq "pce_top"} {
  if {[llength $banks] != 8} {
    error "found [llength $banks] pce_bank instances, not 8"
  }
  # The spine is the gap between the two bank rows about the middle of the die, the west column the strip west
  # of the first bank column.
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set spine_low [$die yMin]
  set spine_high [$die yMax]
  foreach inst $banks {
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    }
    if {[$box yMin] >= $middle} {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    }
  }
  set column_east [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
  if {$spine_high <= $spine_low} {
    error "no spine between the bank rows"
  }
  rule "keys on the west edge within the spine" {key_*} {
    expr {$side eq "west" && [$box yMin] >= $::spine_low && [$box yMax] <= $::spine_high}
  }
  rule "results on the east edge within the spine" {result_*} {
    expr {$side eq "east" && [$box yMin] >= $::spine_low && [$box yMax] <= $::spine_high}
  }
  rule "ring on the north edge within the west column" {ring_in_* ring_out_*} {
    expr {$side eq "north" && [$box xMax] <= $::column_east}
  }
  rule "clocks, resets and scan on the west edge" {core_clk core_rst_n ring_clk ring_rst_n scan_*} {
    expr {$side eq "west"}
  }
} else {
  set core [$block getCoreArea]
  set third [expr {[$core dx] / 3}]
  set middle_low [expr {[$core xMin] + $third}]
  set middle_high [expr {[$core xMax] - $third}]
  rule "every port on the pin edge (north)" {*} {
    expr {$side eq "north"}
  }
  rule "visit and reply pins in the middle third of the pin edge" {visit_* reply_*} {
    expr {[$box xMin] >= $::middle_low && [$box xMax] <= $::middle_high}
  }
}

set results {}
foreach entry $rules {
  lassign $entry text patterns test
  set checked 0
  set off {}
  dict for {name port} $ports {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr checked
    set side [dict get $port side]
    set box [dict get $port box]
    if {![eval $test]} {
      lappend off $name
    }
  }
  if {$checked == 0} {
    error "rule \"$text\" matches no port"
  }
  lappend results [list $text $checked $off]
}

# Every bank's pins face the spine: at the top they lie on the bank edge that borders it.
if {$design eq "pce_top"} {
  foreach inst [lsort -dictionary [lmap inst $banks {$inst getName}]] {
    set inst [$block findInst $inst]
    set box [$inst getBBox]
    set north_row [expr {[$box yMin] >= $spine_high}]
    set edge [expr {$north_row ? [$box yMin] : [$box yMax]}]
    set checked 0
    set off {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr checked
      set pin [$iterm getBBox]
      if {($north_row && [$pin yMin] != $edge) || (!$north_row && [$pin yMax] != $edge)} {
        lappend off "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    lappend results [list "[$inst getName] ([$inst getOrient]) pins on its edge facing the spine" $checked $off]
  }
}

# DOCUMENT
proc table {file rows} {
  set widths {}
  foreach cell [lindex $rows 0] {
    lappend widths 0
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  puts $file $rule
  set first 1
  foreach row $rows {
    set cells {}
    foreach width $widths cell $row {
      lappend cells [format "%-*s" $width $cell]
    }
    puts $file [string trimright [join $cells " "]]
    if {$first} {
      puts $file $rule
      set first 0
    }
  }
  puts $file $rule
}

set file [open $::env(PIN_REPORT) w]
set title "$design pin order"
puts $file $title
puts $file [string repeat = [string length $title]]
puts $file ""
puts $file "Generated by flow/pin_order.tcl (``make pin-order``) from the final database of run $::env(PIN_RUN). Do not edit."
puts $file ""
puts $file "The die is [um [$die dx]] x [um [$die dy]] um. Positions are pin centres in um from the die's south-west corner.\
  The order counts along each edge from its south end (west and east edges) or its west end (north and south edges)."
puts $file ""
puts $file "Rules"
puts $file "-----"
puts $file ""
set rows [list [list rule ports "off rule"]]
set misses 0
foreach result $results {
  lassign $result text checked off
  lappend rows [list $text $checked [expr {[llength $off] ? [join $off ", "] : "none"}]]
  incr misses [llength $off]
}
table $file $rows
puts $file ""
puts $file "Supply pins"
puts $file "-----------"
puts $file ""
set rows [list [list net shapes layers]]
foreach supply [lsort -index 0 $supplies] {
  lappend rows [list [lindex $supply 0] [lindex $supply 1] [join [lindex $supply 2] ", "]]
}
table $file $rows
foreach side {west north east south inside} {
  if {![dict exists $edges $side]} {
    continue
  }
  set heading "[string totitle $side] edge"
  if {$side eq "inside"} {
    set heading "Off the die edge"
  }
  puts $file ""
  puts $file $heading
  puts $file [string repeat - [string length $heading]]
  puts $file ""
  set names [lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 [dict get $edges $side]]] {lindex $entry 1}]
  set rows [list [list order port direction layer x y]]
  foreach name $names {
    set port [dict get $ports $name]
    lappend rows [list [dict get $port order] $name [dict get $port direction] [dict get $port layer] \
      [um [dict get $port x]] [um [dict get $port y]]]
  }
  table $file $rows
}
close $file

puts "$design: [dict size $ports] ports, $misses off rule, written to $::env(PIN_REPORT)"
if {$misses} {
  error "$misses ports off their rule, listed in $::env(PIN_REPORT)"
}
