# Flat timing of xseq_top with its partitions as netlists, one corner

set corner $::env(FLAT_CORNER)
set work $::env(FLAT_WORK)
set with_spef [expr {$::env(FLAT_TOP_SPEF) ne ""}]
set problems {}

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# openroad links into its database, which needs the kit's LEF, and keeps the
# partitions as hierarchy so that their SPEF can go under their paths.
set in_openroad [expr {[info commands ord::get_db] ne ""}]
if {$in_openroad} {
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
if {$in_openroad} {
  link_design -hier xseq_top
} else {
  link_design xseq_top
}

# partition instances
set partitions {}
foreach cell [get_cells * -filter "ref_name == xseq_tile"] {
  lappend partitions [get_full_name $cell]
}
if {[llength $partitions] != 8} {
  lappend problems "found [llength $partitions] xseq_tile instances, expected 8"
}

# parasitics
# The top's SPEF covers its own nets, and each partition instance takes the
# partition's SPEF under its own path.
proc read_parasitics {} {
  global partitions
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
  }
}

if {$with_spef} {
  read_parasitics
}

# clocks
# Before the tree the clock port drives the registers directly, the clocks stay
# ideal and the port budgets count from the edge. After it, clock_tree_built
# makes the SDC measure the mean arrival and propagate the clocks.
set clock_loads [llength [get_pins -of_objects [get_nets clk] -filter "direction == input"]]
set clock_tree_built [expr {$clock_loads <= 64}]

# Port budgets count from the mean arrival of the top's own registers, as at the top's
# sign-off, where the partitions are views. Linked flat, the SDC would count the
# partitions' registers too: at FF their mean came 53 ps before the top's, which moved
# every port budget by as much (run top-eco-3). So the reference register is found
# here, on the clocks alone, and handed to the SDC (top_reference in its ports file).
proc own_registers {clock edge} {
  set pins {}
  foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
    if {[string match u_tile* [get_full_name $pin]]} continue
    lappend pins $pin
  }
  return $pins
}

proc clock_latency {pin edge offset} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  return [expr {($late + $early) / 2.0 - $offset}]
}

set references {}
if {$clock_tree_built} {
  create_clock -name clk -period 888 [get_ports clk]
  create_clock -name tck -period 40000 [get_ports tck]
  set_propagated_clock [all_clocks]
  foreach {clock period} {clk 888 tck 40000} {
    # The falling-edge registers, clocked through an inverter, are left out: only the
    # rising-edge ones give the latency of the clock's own edge directly.
    set rising [own_registers $clock rise]
    set latencies [lmap pin $rising {clock_latency $pin rise 0}]
    if {[llength $rising] == 0} {
      lappend problems "no register of the top's own on $clock"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set nearest {}
    foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $rising] {
      set off [expr {abs([clock_latency $pin rise 0] - $mean)}]
      if {$nearest eq {} || $off < [lindex $nearest 1]} {
        set nearest [list $pin $off]
      }
    }
    set ::top_reference($clock) [get_full_name [lindex $nearest 0]]
    lappend references $clock $period
  }
}

# the mean and the reference's latency, measured again under the SDC
proc own_mean {clock period} {
  set latencies [lmap pin [own_registers $clock rise] {clock_latency $pin rise 0}]
  return [list [llength $latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
}

# The SDC is read from the project's root as the flow reads it. Its loads come
# after the SPEF, which must therefore be read again.
read_sdc flow/xseq_top/func.sdc
if {$with_spef} {
  read_parasitics
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# A test may tighten the core clock to see the check fail.
if {[info exists ::env(FLAT_TIMING_TEST_PERIOD)]} {
  create_clock -name clk -period $::env(FLAT_TIMING_TEST_PERIOD) [get_ports clk]
  if {$clock_tree_built} {
    set_propagated_clock [get_clocks clk]
  }
}

# annotation
set unloaded 0
if {$with_spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated_file [open $work/unannotated.txt w]
  puts $unannotated_file $annotation
  close $unannotated_file
  # The clock tree's dummy loads (clkload*) drive nothing, so there is no wire to
  # annotate. A listed driver counts unless its pin is found and its net, if any,
  # reaches no other pin.
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    lappend problems "no annotation report"
  } else {
    foreach line [split $annotation "\n"] {
      if {![regexp {^ (\S+)$} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} continue
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0 || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] == 1} {
        incr unloaded
      }
    }
    set unannotated [expr {$unannotated - $unloaded}]
    if {$unannotated > 0 || $partial > 0} {
      lappend problems "$unannotated drivers without parasitics and $partial in part (unannotated.txt)"
    }
  }
}

# slack
proc slack_figures {side} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  return [list $worst $total]
}

set summary [open $work/summary.txt w]
puts $summary "corner $corner, [expr {$clock_tree_built ? {clocks propagated} : {clocks ideal, no tree yet}}]"
if {$with_spef} {
  puts $summary "wires from $::env(FLAT_TOP_SPEF) and $::env(FLAT_PARTITION_SPEF)"
  puts $summary "$unloaded drivers with no load, such as the tree's dummy loads, have no wire to annotate"
} else {
  puts $summary "no SPEF: wires are not counted"
}
foreach {clock period} $references {
  lassign [own_mean $clock $period] count mean
  set reference [get_pins $::top_reference($clock)]
  puts $summary [format "port budgets against %s: the top's own %d rising-edge registers at %.1f ps on average, reference %s at %.1f ps" \
    $clock $count $mean $::top_reference($clock) [clock_latency $reference rise 0]]
}
if {[info exists ::env(FLAT_TIMING_TEST_PERIOD)]} {
  puts $summary "test run: clk period $::env(FLAT_TIMING_TEST_PERIOD) ps instead of the SDC's"
}

foreach {side label} {max setup min hold} {
  lassign [slack_figures $side] worst total
  puts $summary [format "%-6s worst %9.1f ps  TNS %11.1f ps" $label $worst $total]
  if {$worst < 0} {
    lappend problems [format "%s slack %.1f ps" $label $worst]
  }
}

# reports
# Every report must hold at least one path, so that a constraint that matched
# nothing shows up as an empty report instead of a clean one.
proc path_report {name arguments} {
  global work problems
  set file $work/$name.rpt
  report_checks {*}$arguments > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {\((MET|VIOLATED)\)} $text]} {
    lappend problems "empty report $name"
  }
  return $text
}

proc worst_line {text} {
  if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return [format "%9.1f ps" $slack]
  }
  return "    no path"
}

foreach {side label} {max setup min hold} {
  path_report ${label}_worst [list -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end]
  path_report ${label}_paths [list -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout capacitance slew}]
}

# bank port
# Both ends of these paths sit on different branches of the clock tree, the
# partition's flop and the top's reference register, so the clock split shows
# in the expanded clock paths.
set bank_inputs [get_ports bank_rsp_data*]
set bank_outputs [get_ports bank_req_*]
foreach {side label} {max setup min hold} {
  set inward [path_report bank_rsp_${label} [list -path_delay $side -from $bank_inputs \
    -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded]]
  set outward [path_report bank_req_${label} [list -path_delay $side -to $bank_outputs \
    -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded]]
  puts $summary [format "bank_rsp_data to partition flops, %-5s %s" $label [worst_line $inward]]
  puts $summary [format "partition flops to bank_req,      %-5s %s" $label [worst_line $outward]]
}

# Each partition's bank port window: its bank responses and requests on their own, and
# the clock latency of the partition flop at the end of the worst response path
proc worst_path {arguments} {
  set paths [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  return [lindex $paths 0]
}
if {$clock_tree_built} {
  puts $summary "\nbank port by partition, ps: response setup, hold; request setup, hold; clock at the response flop"
  for {set t 0} {$t < 8} {incr t} {
    set responses [get_pins -quiet u_tile$t/bank_rsp_data*]
    set requests [get_pins -quiet u_tile$t/bank_req_*]
    if {[llength $responses] == 0 || [llength $requests] == 0} {
      lappend problems "no bank port pins on u_tile$t"
      continue
    }
    set figures {}
    set latency {}
    foreach {side arguments} [list max [list -from $bank_inputs -through $responses] \
                                   min [list -from $bank_inputs -through $responses] \
                                   max [list -through $requests -to $bank_outputs] \
                                   min [list -through $requests -to $bank_outputs]] {
      set path [worst_path [concat -path_delay $side $arguments]]
      if {$path eq {}} {
        lappend problems "no bank port path on u_tile$t"
        break
      }
      lappend figures [get_property $path slack]
      if {$latency eq {} && $side eq "max"} {
        set flop [get_cells -of_objects [get_property $path endpoint]]
        set clock_pin [get_pins -of_objects $flop -filter "is_clock"]
        set latency [get_property [lindex $clock_pin 0] arrival_max_rise]
      }
    }
    if {[llength $figures] == 4} {
      puts $summary [format "  u_tile%d %8.1f %8.1f %8.1f %8.1f %8.1f" $t {*}$figures $latency]
    }
  }
}

set worst_file [open $work/setup_worst.rpt]
puts $summary "\nworst setup paths\n[read $worst_file]"
close $worst_file
set worst_file [open $work/hold_worst.rpt]
puts $summary "worst hold paths\n[read $worst_file]"
close $worst_file

# clock arrival across the hierarchy: the top's registers and each partition's
if {$clock_tree_built} {
  source flow/lib/clock_report.tcl
  set groups [list "top registers" "!u_tile*"]
  for {set t 0} {$t < 8} {incr t} {
    lappend groups "partition u_tile$t" "u_tile$t/*"
  }
  set clock_file $work/clock_arrival.rpt
  set ::clock_report_channel [open $clock_file w]
  clock_report clk {} $groups
  close $::clock_report_channel
  set clock_text [open $clock_file]
  puts $summary "\nclock arrival, ps\n[read $clock_text]"
  close $clock_text
}

foreach problem $problems {
  puts $summary "FAIL: $problem"
}
close $summary

exit [expr {[llength $problems] > 0}]
