# clock gates later where their registers miss setup
# after the setup repair, the combine's and the lerp stages' groups still
# missed by up to 25 ps, from the skew between gates that the ±5% derates add
# on the uncommon part of their branches. A gate whose registers' inputs miss
# setup, while the paths out of them have more than two delay buffers' worth
# of slack to spare, takes one FSU_GATE_DELAY_CELL in front of its clock pin
# in each of up to FSU_GATE_SKEW_ROUNDS rounds. Hold into those registers is
# left to the repair that follows.
if { [info exists ::env(FSU_GATE_SKEW_ROUNDS)] } {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::env(FSU_GATE_DELAY_CELL)]
  set skewed 0
  set rounds 0
  for { set round 1 } { $round <= $::env(FSU_GATE_SKEW_ROUNDS) } { incr round } {
    set late {}
    foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
      set slack_in 1e9
      set slack_out 1e9
      foreach register [gate_registers [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]] {
        foreach pin [get_pins -of_objects [get_cells -of_objects $register]] {
          if { [get_property $pin is_clock] } {
            continue
          }
          set slack [get_property $pin slack_max]
          if { [get_property $pin direction] == "input" } {
            set slack_in [expr { min($slack_in, $slack) }]
          } else {
            set slack_out [expr { min($slack_out, $slack) }]
          }
        }
      }
      if { $slack_in < 0 && $slack_out - $slack_in > 2 * $::env(FSU_GATE_DELAY_PS) } {
        lappend late $cell
      }
    }
    if { [llength $late] == 0 } {
      break
    }
    foreach cell $late {
      gate_delay_buffer $block $delay_master $cell "gate_skew_$skewed"
      incr skewed
    }
    global_connect
    estimate_parasitics -placement
    set rounds $round
  }
  utl::info FLW 1042 "$skewed delay buffers in $rounds rounds in front of clock gates whose registers miss setup"
}
