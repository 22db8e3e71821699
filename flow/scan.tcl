source flow/libraries.tcl
set design $::env(DESIGN)
set build $::env(BUILD_DIR)

read_verilog $build/1_synth.v
link_design $design

# SCAN FLOP SWAP
# Until the chains are stitched, SI shares the D net, so a flop captures the same value whatever scan_en is.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge drive vt]} {
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Every plain flop must have a scan twin by now.
set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "plain flop left: [$inst getName] [[$inst getMaster] getName]"
    incr left
  }
}
set report [open $build/reports/scan.txt w]
puts $report "scan flops swapped: $swapped"
puts $report "plain flops left: $left"
close $report
puts "scan flops swapped: $swapped, plain flops left: $left"
if {$left > 0 || $swapped == 0} {
  error "scan swap incomplete"
}

write_db $build/2_scan.odb
