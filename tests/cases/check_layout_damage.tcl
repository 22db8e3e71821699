read_db $::env(CHECK_DB)
set db [ord::get_db]

# Turn every RVT and LVT cell into its SLVT twin, far over the SLVT share.
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_[RL]$} $name -> base] && ![string match TAPCELL* $base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

write_db $::env(DAMAGED_DB)
