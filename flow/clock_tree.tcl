# Nets, cells and sinks of a clock port's tree
proc clock_tree {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $port"
  }
  set queue [list [$bterm getNet]]
  set seen {}
  set nets {}
  set cells {}
  set sinks {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
        lappend sinks $iterm
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict create nets $nets cells $cells sinks $sinks]
}
