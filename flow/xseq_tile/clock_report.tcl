# Clock tree of xseq_tile: arrival by group of sinks, skew and insertion
# Run with one corner loaded (CORNERS=slow or CORNERS=fast), since a session with several
# mixes their latencies.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_ODB)
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]

# extracted parasitics where the stage has them, else estimates from placement
set spef [file rootname $::env(CLOCK_REPORT_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

source flow/lib/clock_report.tcl
puts "database $::env(CLOCK_REPORT_ODB), corner $::env(CORNERS), times in ps"
clock_report clk {rst_n scan_en test_mode}
report_clock_skew
clock_net_slew_report
