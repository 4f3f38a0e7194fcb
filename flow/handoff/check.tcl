# Checks of the top's timing model at one corner, timed as its parent would time it

set corner $::env(HANDOFF_CORNERS)
source flow/handoff/libraries.tcl
read_liberty $::env(HANDOFF_LIB)

# wrapper around the model
set channel [open $::env(HANDOFF_NETLIST)]
set netlist [read $channel]
close $channel
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+;} $netlist]
set names [lmap declaration $declarations { regsub {;$} [lindex $declaration end] {} }]
set wrapper [file join $::env(HANDOFF_WORK) xseq_top_${corner}_wrapper.v]
set channel [open $wrapper w]
puts $channel "module xseq_top_wrapper ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "xseq_top model ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design xseq_top_wrapper

# clocks, drivers and loads of the flat SDC
# The clock ports keep no driver, as where the model was written, from which the
# reference registers' arrivals come.
set channel [open $::env(HANDOFF_FLAT_SDC)]
set flat [split [read $channel] "\n"]
close $channel
foreach line $flat {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_load) } $line]
      || ([regexp {^set_driving_cell } $line] && ![regexp {get_ports \{(clk|tck)\}} $line])} {
    eval $line
  }
}

# The model's output delays start at its registers, and its clock tree arcs carry the
# insertion from clk, which only a propagated clock takes in.
set_propagated_clock [all_clocks]

# reference arrivals and the timer's output arrivals
set references [dict create]
set timer [dict create]
set channel [open $::env(HANDOFF_TIMES)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] kind name edge value
  switch -glob $kind {
    reference_* { dict set references $name,[string range $kind 10 end] $value }
    output_nominal_* { dict set timer $name,$edge,[string range $kind 15 end] $value }
  }
}
close $channel

proc period_of {port} {
  get_property [get_clocks [expr {[get_full_name $port] eq "tdo" ? "tck" : "clk"}]] period
}

# output delays, nominal
# The model starts each output's delay at the latest or earliest clock insertion of all
# its registers, so it may be later than the timer on the late side and earlier on the
# early side, but never the other way round.
set test_inputs [get_ports {tms tdi trst_n}]
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk tck}] $test_inputs]]
set_input_delay 0 -clock clk $core_inputs
set_input_delay 0 -clock tck $test_inputs
set_output_delay 0 -clock tck [get_ports tdo]
set_output_delay 0 -clock clk [delete_from_list [all_outputs] [get_ports tdo]]
set compared 0
set optimistic 0
set worst_late 0.0
set worst_early 0.0
set worst_optimism 0.0
set worst_optimistic "none"
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set slack [get_property $port slack_${side}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      if {![dict exists $timer $name,$edge,$side]} {
        puts "Mismatch: the model has a $side arrival of a $edge at $name, which the timer has not."
        incr optimistic
        continue
      }
      set timer_arrival [dict get $timer $name,$edge,$side]
      if {$side eq "max"} {
        set excess [expr {[period_of $port] - $slack - $timer_arrival}]
        set worst_late [expr {max($worst_late, $excess)}]
      } else {
        set excess [expr {$timer_arrival - $slack}]
        set worst_early [expr {max($worst_early, $excess)}]
      }
      if {$excess < -0.5} {
        incr optimistic
        if {$excess < $worst_optimism} {
          set worst_optimism $excess
          set worst_optimistic "the $side arrival of a $edge at $name"
        }
      }
      incr compared
    }
  }
}
set outputs_line [format "Output delays at %s: %d compared, %d optimistic by more than 0.5 ps, the most %.2f ps at %s; the model is up to %.2f ps later and %.2f ps earlier than the timer." \
  $corner $compared $optimistic [expr {-$worst_optimism}] $worst_optimistic $worst_late $worst_early]
puts $outputs_line

# port budgets
# A budget counts from the reference register's clock: an input arrives the budget after
# it, and an output's capture register sees it the budget before its own edge.
set budgeted [dict create]
foreach line $flat {
  if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*-reference_pin .*\[get_ports \{([^\}]+)\}\]$} \
          $line -> direction value clock side name]} {
    continue
  }
  set reference [dict get $references $clock,$side]
  set port [get_ports $name]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -$side [expr {$reference + $value}] $port
  } else {
    set_output_delay -clock $clock -$side [expr {$value - $reference}] $port
  }
  dict set budgeted $name $direction
}
# The parent's derate applies to the model's delays. Its setup and hold times carry
# their own.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

# The layout's own slacks under the same budgets, against which the model may be
# pessimistic but not optimistic
set layout [dict create]
set channel [open $::env(HANDOFF_LAYOUT_SLACKS)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name setup hold
  dict set layout $name [list $setup $hold]
}
close $channel

set report [open $::env(HANDOFF_REPORT) w]
puts $report "port,direction,setup_slack_ps,hold_slack_ps,layout_setup_slack_ps,layout_hold_slack_ps"
set missed 0
set disagreements 0
set worst_disagreement 0.0
set worst_disagreeing none
set worst_setup 1e9
set worst_hold 1e9
dict for {name direction} $budgeted {
  set port [get_ports $name]
  set slacks {}
  foreach side {max min} {
    set slack [expr {min([get_property $port slack_${side}_rise], [get_property $port slack_${side}_fall])}]
    lappend slacks $slack
  }
  lassign $slacks setup hold
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  if {$setup < 0 || $hold < 0} {
    incr missed
  }
  lassign [dict get $layout $name] layout_setup layout_hold
  foreach check {setup hold} model [list $setup $hold] timer [list $layout_setup $layout_hold] {
    if {![string is double -strict $timer] || abs($timer) > 1e6} continue
    set optimism [expr {$model - $timer}]
    if {$optimism > 0.5} {
      incr disagreements
    }
    if {$optimism > $worst_disagreement} {
      set worst_disagreement $optimism
      set worst_disagreeing "$check at $name"
    }
  }
  puts $report [format "%s,%s,%.2f,%.2f,%.2f,%.2f" $name $direction $setup $hold $layout_setup $layout_hold]
}
close $report
set unbudgeted [lmap port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $budgeted $name]} continue
  set name
}]
set budgets_line [format "Budgets at %s: %d ports, %d missed; worst setup %.2f ps, worst hold %.2f ps; no budget on %s." \
  $corner [dict size $budgeted] $missed $worst_setup $worst_hold [join $unbudgeted {, }]]
puts $budgets_line
set layout_line [format "Layout at %s under the same budgets: the model's slack is more than 0.5 ps above the layout's in %d checks, the most %.2f ps (%s)." \
  $corner $disagreements $worst_disagreement $worst_disagreeing]
puts $layout_line

# The verdict goes into the summary, so that the hand-off is written whole and then
# fails on it.
set summary [open $::env(HANDOFF_SUMMARY) w]
puts $summary $outputs_line
puts $summary $budgets_line
puts $summary $layout_line
puts $summary [expr {$optimistic || $missed || $disagreements ? "FAIL" : "PASS"}]
close $summary
