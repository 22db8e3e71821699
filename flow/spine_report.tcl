# Worst setup slack on the spine's long links, one line a bank: the broadcast into the bank, the outbound
# crossbar into its visit pins and the return crossbar from its reply pins.
proc report_spine {file_name} {
  set lines [list [format "%-8s %10s %10s %10s" bank broadcast "to bank" "from bank"]]
  foreach bank {0 1 2 3 4 5 6 7} {
    set line [format "%-8s" u_bank$bank]
    foreach ports {broadcast_* visit_* reply_*} side {-to -to -from} {
      set pins [get_pins u_bank$bank/$ports]
      if {[llength $pins] == 0} {
        error "u_bank$bank has no pins $ports"
      }
      set ends [find_timing_paths $side $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        error "no path through u_bank$bank/$ports"
      }
      set slack [[lindex $ends 0] slack]
      foreach end $ends {
        set slack [expr {min($slack, [$end slack])}]
      }
      append line [format " %10.1f" [sta::time_sta_ui $slack]]
    }
    lappend lines $line
  }
  set file [open $file_name w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
