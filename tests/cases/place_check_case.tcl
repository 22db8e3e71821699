set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set reports $build/reports/damaged
file mkdir $reports
read_db $::env(CHECK_DB)
source flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set sdc_file $::env(CHECK_SDC)
source flow/place_checks.tcl
