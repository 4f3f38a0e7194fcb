# Clock tree of xseq_top: arrival by group of sinks, skew and insertion, with the
# partitions' clock pins. Run with one corner loaded (CORNERS=slow or CORNERS=fast).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_ODB)
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# extracted parasitics where the stage has them, else estimates from placement
set spef [file rootname $::env(CLOCK_REPORT_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

source flow/lib/clock_report.tcl
puts "database $::env(CLOCK_REPORT_ODB), corner $::env(CORNERS), times in ps"
clock_report clk {rst_n scan_en test_mode trst_n}

# Each partition's registers are clocked at its pin's arrival plus its own insertion,
# which its view gives as the clock tree path of the pin.
puts [format "%-34s %8s" "partition clock pins" arrival]
foreach inst [lsort [get_cells u_tile*]] {
  set pin [get_pins [get_full_name $inst]/clk]
  puts [format "%-34s %8.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
foreach inst [lsort [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]] {
  set pin [get_pins [get_full_name $inst]/clk]
  puts [format "%-34s %8.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_clock_skew
clock_net_slew_report
