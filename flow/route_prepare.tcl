# clock nets on the default rule
# Global routing took the wide rule off the clock roots one net at a time, with a new round of iterations for
# each, and had not finished after four rounds. The rule is taken off every net before routing starts.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::report "non-default rule taken off $cleared nets"

# antenna repair after the io nets are released
# The flow's own antenna repair at global route runs before the POST hook and would put diodes on the io
# pass-through nets, which are still dont_touch there, and odb stops on that (ODB-0373). It is skipped
# here, and route_repair.tcl repairs antennas once it has released those nets.
set ::env(SKIP_ANTENNA_REPAIR) 1
