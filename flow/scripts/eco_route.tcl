# global and detailed routing of an ECO on a routed database. The detailed
# router can stop on a pin of an untouched cell that has lost its access
# point (DRT-1231); that cell's nets are then unrouted too and routing starts
# again. The level's own routing layer settings, if any, are read before
# each step
proc eco_route { block drc_report {before_global ""} {before_detail ""} } {
  for { set attempt 1 } { 1 } { incr attempt } {
    if { $before_global != "" } {
      source $before_global
    }
    global_route
    if { $before_detail != "" } {
      source $before_detail
    }
    # the error's own text is only its code, so the router's output is kept
    set route [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
    set status [catch { tee -variable output $route } message]
    if { !$status } {
      return
    }
    if { $attempt == 5 || ![regexp {Pin (\S+)/[^/ ]+ does not have access point} $output -> name] } {
      error $message
    }
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "$message (no instance $name)"
    }
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    utl::warn FLW 975 "no access point on a pin of $name: its $count nets are routed again"
  }
}
