# top plan: two rows of two slices, the spine between the rows and a strip of
# top logic along the east edge; sizes in um, derived from the slice abstract

set spine_height 50.0
set east_strip_width 30.0
set channel_target 10.0
set keepout_size 25.0
set keepout_west_offset 40.0

set slice_master [[ord::get_db] findMaster fsu_slice]
if { $slice_master == "NULL" } {
  utl::error FLW 930 "fsu_slice abstract not loaded"
}
set geometry_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_width [expr { double([$slice_master getWidth]) / $geometry_dbu }]
set slice_height [expr { double([$slice_master getHeight]) / $geometry_dbu }]

# the east column sits on the M5 pitch, so slice pins meet top tracks
set pin_pitch 0.048
set east_column_x [expr { ceil(($slice_width + $channel_target) / $pin_pitch) * $pin_pitch }]
set channel_width [expr { $east_column_x - $slice_width }]

# die on the row and site grid
set die_width [expr { ceil((2 * $slice_width + $channel_width + $east_strip_width) / 0.054) * 0.054 }]
set die_height [expr { ceil((2 * $slice_height + $spine_height) / 0.27) * 0.27 }]
set spine_bottom $slice_height
set spine_top [expr { $die_height - $slice_height }]
set spine_axis [expr { ($spine_bottom + $spine_top) / 2 }]
set strip_left [expr { $east_column_x + $slice_width }]

set keepout_center_x [expr { $die_width / 2 - $keepout_west_offset }]
set keepout [list [expr { $keepout_center_x - $keepout_size / 2 }] [expr { $spine_axis - $keepout_size / 2 }] \
  [expr { $keepout_center_x + $keepout_size / 2 }] [expr { $spine_axis + $keepout_size / 2 }]]

# M7 supply straps: a VDD and VSS pair over the middle of each slice column,
# with 32 pitches between the two columns' middles
set slice_middles [list [expr { $slice_width / 2 }] [expr { $east_column_x + $slice_width / 2 }]]
set m7_width 0.544
set m7_spacing 0.072
set m7_pitch [expr { ([lindex $slice_middles 1] - [lindex $slice_middles 0]) / 32.0 }]
