# global and detailed routing of an ECO on a routed database. The global
# route is incremental: eco_route_start keeps the guides of every net that
# the edits leave alone, and eco_route routes globally only the nets changed
# since, then routes every net again in detail on those guides. The router
# takes up only nets that it knew when the window opened, so new nets are
# made inside it, and the resizer, which times changed nets on global routes
# while it is open, works before it. The
# detailed router can stop on a pin of an untouched cell that has lost its
# access point (DRT-1231); that cell's nets are then unrouted too and routing
# starts again. Where the router ends with violations, the signal nets named
# in them lose their wires and are routed again, up to three rounds; where
# that does not gain, the whole level is routed again from a new global route.
# The level's own routing layer settings, if any, are read before each step
proc eco_route_start { {before_global ""} } {
  if { $before_global != "" } {
    source $before_global
  }
  global_route -start_incremental
}

# nets edited before the incremental window are connected again inside it,
# so that the global router takes them up as changed
proc eco_route_mark { nets } {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# every signal and clock net loses its wires; returns their number
proc eco_route_clear { block } {
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc eco_route { block drc_report {before_global ""} {before_detail ""} } {
  set ::eco_route_cleanups 0
  set ::eco_route_last ""
  set ::eco_route_full 0
  if { $before_global != "" } {
    source $before_global
  }
  global_route -end_incremental

  # every wire goes and the whole level is routed again on the kept guides:
  # an extraction earlier in the session takes the router's patches out of
  # every wire it reads, and the router keeps the wires that it finds. Routed
  # alone, the edited nets of f6's ECO left 878 to 2,287 violations after the
  # first pass, where the new cells stand under untouched wires
  utl::info FLW 995 "[eco_route_clear $block] nets routed again on their guides"
  for { set attempt 1 } { 1 } { incr attempt } {
    if { $::eco_route_full == 1 } {
      if { $before_global != "" } {
        source $before_global
      }
      global_route
      set ::eco_route_full 2
    }
    if { $before_detail != "" } {
      source $before_detail
    }
    # the error's own text is only its code, so the router's output is kept
    set route [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
    set status [catch { tee -variable output $route } message]
    if { !$status } {
      if { [eco_route_cleanup $block $drc_report] } {
        continue
      }
      eco_route_unrouted $block
      return
    }
    # every pin that the router names loses its cell's wires, not only the first
    set names {}
    foreach {match name} [regexp -all -inline {Pin (\S+)/[^/ ]+ does not have access point} $output] {
      lappend names $name
    }
    if { $attempt == 5 || [llength $names] == 0 } {
      error $message
    }
    foreach name [lsort -unique $names] {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        set inst [$block findInst [string map {"\\" ""} $name]]
      }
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
}

# the signal nets of the router's violations lose their wires; true if there
# were any and routing is to run again. When a round leaves as many
# violations as the one before, or after three rounds, every signal and clock
# net loses its wires once and the whole level is routed again from a new
# global route, as the flow's own routing stage does on a clean placement
proc eco_route_cleanup { block drc_report } {
  if { ![file exists $drc_report] } {
    error "no violation report $drc_report from the detailed router"
  }
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  set violations [regexp -all {violation type:} $text]
  if { $violations == 0 } {
    return 0
  }
  if { $::eco_route_full == 2 } {
    utl::warn FLW 991 "$violations routing violations left after the whole level was routed again"
    return 0
  }
  if { $::eco_route_cleanups >= 3 || ($::eco_route_last != "" && $violations >= $::eco_route_last) } {
    set ::eco_route_full 1
    set count [eco_route_clear $block]
    utl::info FLW 993 "$violations routing violations after $::eco_route_cleanups rounds: all $count nets routed again"
    return 1
  }
  set ::eco_route_last $violations
  incr ::eco_route_cleanups
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  set count 0
  foreach name [lsort -unique $names] {
    set net [$block findNet [string map {"\\" ""} $name]]
    if { $net == "NULL" } {
      set net [$block findNet $name]
    }
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 992 "round $::eco_route_cleanups: $violations routing violations, $count of their nets routed again"
  return [expr { $count > 0 }]
}

# a net that the global router never took up gets no guide, and the detailed
# router then passes it over without a violation
proc eco_route_unrouted { block } {
  set unrouted {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] != "NULL" } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend unrouted [$net getName]
    }
  }
  if { [llength $unrouted] > 0 } {
    utl::error FLW 994 "[llength $unrouted] nets left without wires: [lrange $unrouted 0 9]"
  }
}
