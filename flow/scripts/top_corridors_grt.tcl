# corridor buffers again, after the global route's own repairs
#
# top_corridors.tcl buffers before global routing the connections that would
# cross a slice. The repairs that follow the global route (repair_design and
# repair_timing) add buffers of their own on the straight path, and each one
# can leave a new connection that crosses a slice: in t8 the scan chain tails
# to scan_out[0] and scan_out[1] ran from the channel between the slice
# columns to the east strip, 581 ps of wire at SS, and shift missed setup at
# scan_out[1] by 27.2 ps. The same buffering runs here inside an incremental
# window, and the guides are written again for the detailed router.
global_route -start_incremental
set ::corridor_prefix corridor_grt
source [file dirname [info script]]/top_corridors.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_corridors.rpt
write_guides $::env(RESULTS_DIR)/route.guide
