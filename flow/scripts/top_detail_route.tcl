# the global route's range reaches M8 (see top_fastroute.tcl); signals are
# routed on M2 to M7 only
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# a guide that the global router still puts on M8, which has no capacity,
# moves to M7 below it: pins on M7 at the die's edge took short M8 guides
# (reg_wdata[5] and [9] in run t8), which the detailed router refuses
set top_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
set moved_guides 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getRoutingLevel] <= [$top_layer getRoutingLevel] } {
      continue
    }
    set box [$guide getBox]
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    odb::dbGuide_create $net $top_layer $top_layer $rect [$guide isCongested]
    odb::dbGuide_destroy $guide
    incr moved_guides
  }
}
utl::info FLW 941 "$moved_guides guides above $::env(MAX_ROUTING_LAYER) moved down to it"
