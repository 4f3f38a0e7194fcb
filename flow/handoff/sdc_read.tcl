# The flat SDC again, on the final netlist alone and without the project's Tcl

source flow/handoff/libraries.tcl
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  puts "Error: $message"
  exit 1
}
puts "Flat SDC read: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs."
