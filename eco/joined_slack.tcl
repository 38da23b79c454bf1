# For the records only: the slack on the 1.1 layout at each net that the patch joins, read
# before the patch and again on the ECO layout. One corner a session, on the sign-off
# command's extracted parasitics: setup at SS, hold at FF. Each row is a role of
# eco/saturation_nets.tcl, the net the patch takes for it (the first entry of the polarity it
# asks for, true for every role here), and the worst slack of the paths through that net's
# driver pin, on the project's own timer, which is not the sign-off command's.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] saturation_nets.tcl]

proc stop {message} {
  puts "joined_slack FAIL: $message"
  exit 1
}

foreach name {JOINED_DB JOINED_SPEF JOINED_CORNER JOINED_TABLE FLOW_SDC} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
foreach name {JOINED_DB JOINED_SPEF FLOW_SDC} {
  if {![file isfile $::env($name)]} {
    stop "$name names no file ($::env($name))"
  }
}
set corner $::env(JOINED_CORNER)
load_routed $::env(JOINED_DB) $::env(JOINED_SPEF) $corner
set check [expr {$corner eq "SS" ? "max" : "min"}]

# The roles whose paths the patch loads; scan_en and the reset stay constant in the
# functional mode, and the read decodes of ID and STATUS are read at the register file.
set roles {clip_0 clip_1 clip_2 clip_3 clip_4 clip_5 clip_6 clip_7 sat_enable lane_select_0 lane_select_1 lane_select_2
           is_id is_status is_id_out_of_reset read_register_d_4 read_register_d_5 read_register_d_8 read_register_d_9
           read_register_d_10}
set table [open $::env(JOINED_TABLE) w]
puts $table "role\tnet\tpin\t${check}_slack_ps"
set rows 0
foreach role $roles {
  if {![dict exists $eco_nets $role] || [llength [dict get $eco_nets $role]] == 0} {
    stop "role $role has no net in eco/saturation_nets.tcl"
  }
  # Every role here is joined in its true polarity (eco/saturation.tcl)
  set net_name ""
  foreach entry [dict get $eco_nets $role] {
    lassign $entry name polarity driver
    if {$polarity eq "true" && $net_name eq ""} {
      set net_name $name
    }
  }
  if {$net_name eq ""} {
    stop "role $role has no net of true polarity in eco/saturation_nets.tcl"
  }
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    stop "net $net_name of role $role is not in the database"
  }
  set pin ""
  foreach candidate [get_pins -quiet -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      set pin $candidate
    }
  }
  if {$pin eq ""} {
    # A register input: its paths end at this pin
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "input"} {
        set pin $candidate
      }
    }
  }
  if {$pin eq ""} {
    stop "net $net_name of role $role has no pin to time"
  }
  set slack [get_property $pin slack_$check]
  if {![string is double -strict $slack]} {
    stop "no $check slack at [get_full_name $pin] ($slack)"
  }
  puts $table [format "%s\t%s\t%s\t%.1f" $role $net_name [get_full_name $pin] [expr {$slack * 1.0}]]
  incr rows
}
close $table
puts "joined_slack PASS: $rows roles at $corner in $::env(JOINED_TABLE)"
