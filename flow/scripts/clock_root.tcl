# the net that a clock net's buffers reach back to: the clock's own net, or
# the output of the clock gate or mux in front of them
proc tree_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
