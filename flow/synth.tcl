yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
set cell_libs {}
foreach vt {RVT LVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}
# The bank comes in as a black box from its RTL ports, and its timing view serves only the area report. CI
# synthesizes the top before any bank view exists, and its area report then leaves the banks out.
if {$design eq "pce_top" && [file exists $::env(BANK_DIR)/pce_bank_SS.lib]} {
  lappend macro_libs $::env(BANK_DIR)/pce_bank_SS.lib
}

# DFFHQx4 has no scan twin. The xp and x1p cells are barred as in the platform, to ease pin access.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions -j $::env(NUM_THREADS)]
if {$design eq "pce_top"} {
  lappend slang_args --blackboxed-module pce_bank
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The black box carries the bank's parameters, which the netlist readers downstream reject.
if {$design eq "pce_top"} {
  set dumped [tee -q -s result.string dump t:pce_bank]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dumped] {
    setparam -unset $name t:pce_bank
  }
}

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc
opt -purge

# FLIP-FLOPS
# Flops take the names of their registers, so that reports and constraints can name them.
yosys rename -wire -suffix _reg {t:$_*DFF*}
# Every flop goes to DFFHQN first so that the scan stage can swap it for the SDFH of the same drive.
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# LOGIC MAPPING
setundef -zero
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script flow/abc.script -constr flow/abc.constr \
  {*}$liberty_args {*}$dont_use_args -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# CHECKS AND REPORTS
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
