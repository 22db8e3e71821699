set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corners $::env(CORNERS)
set_thread_count $::env(NUM_THREADS)

# PHYSICAL VIEWS
if {![ord::db_has_tech]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  if {$::env(DESIGN) eq "pce_top"} {
    read_lef $::env(BANK_DIR)/pce_bank.lef
  }
}

# TIMING VIEWS OF EVERY CORNER
# The memories have only a typical view, which serves every corner.
# The kit's libraries carry timing groups on output pins, which the timer ignores. The FF files of a few XOR and
# half-adder cells have arcs that the SS files lack, and the memories' one view is read for each corner.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  if {$::env(DESIGN) eq "pce_top"} {
    read_liberty -corner $corner $::env(BANK_DIR)/pce_bank_$corner.lib
  }
}
