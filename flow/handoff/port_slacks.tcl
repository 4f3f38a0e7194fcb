# Setup and hold slack of every port on the layout at one corner, under the flat SDC

source flow/handoff/libraries.tcl
read_db $::env(HANDOFF_ODB)
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
read_sdc $::env(HANDOFF_FLAT_SDC)

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "port,setup_slack_ps,hold_slack_ps"
foreach port [concat [all_inputs] [all_outputs]] {
  set slacks {}
  foreach side {max min} {
    lappend slacks [expr {min([get_property $port slack_${side}_rise], [get_property $port slack_${side}_fall])}]
  }
  puts $channel [format "%s,%.2f,%.2f" [get_full_name $port] {*}$slacks]
}
close $channel
