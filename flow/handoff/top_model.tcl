# Liberty view of xseq_top at one corner, written as flow/xseq_tile/abstract.tcl writes the partition's

source flow/handoff/libraries.tcl
read_db $::env(HANDOFF_ODB)
read_sdc flow/handoff/top_views.sdc
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
set_propagated_clock [all_clocks]

# write_timing_model counts a source latency into the model
set_clock_latency -source 0 [all_clocks]

# slew budgets
# With the driving cell of the top's constraints, the bank responses reach up to 20.4 ps
# at SS and the ingress data 73 ps, so the budgets sit just above those.
set bank_slew 25
set input_slew 80
set bank_inputs [get_ports bank_rsp_data*]
set other_inputs [delete_from_list [all_inputs] [concat [get_ports {clk tck}] $bank_inputs]]
set inputs [concat $bank_inputs $other_inputs]
set outputs [all_outputs]

set test_ports {tms tdi trst_n tdo}
set core_period [get_property [get_clocks clk] period]
set test_period [get_property [get_clocks tck] period]

proc budget_slews {} {
  global bank_inputs other_inputs bank_slew input_slew
  set_input_transition $bank_slew $bank_inputs
  set_input_transition $input_slew $other_inputs
}

proc port_period {port} {
  global test_ports core_period test_period
  expr {[get_full_name $port] in $test_ports ? $test_period : $core_period}
}

# Each input's worst setup (side max) or hold (side min) slack for a rising and a
# falling input, {pin,check,edge,clock_edge slack}; an input with no path to a register
# has none. The test ports meet registers on both edges of tck, so each edge is
# measured apart there, and elsewhere the port's slack stands for the one edge.
proc measured {side} {
  global inputs test_ports
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set values [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      if {$name in $test_ports} {
        foreach clock_edge {rising falling} to {-rise_to -fall_to} {
          set paths [find_timing_paths -${edge}_from $port $to [get_clocks tck] -path_delay $side -group_path_count 1]
          if {[llength $paths]} {
            dict set values "$name,$check,$edge,$clock_edge" [get_property [lindex $paths 0] slack]
          }
        }
        continue
      }
      set slack [get_property $port slack_${side}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      dict set values "$name,$check,$edge,any" $slack
    }
  }
  return $values
}

# A setup time is the capture edge less the slack, and a hold time the edge before it
# less the slack: for a falling clock edge, half a period.
proc check_time {pin check clock_edge slack} {
  set period [port_period [get_ports $pin]]
  set edge_time [expr {$clock_edge eq "falling" ? $period / 2.0 : ($check eq "setup" ? $period : 0.0)}]
  expr {$edge_time - $slack}
}

# Each output's latest (side max) or earliest (side min) arrival after its clock's edge
# at the pin, {pin,side,edge value}, from the slack against a zero output delay
proc arrivals {side} {
  global outputs
  set values [dict create]
  foreach port $outputs {
    set period [port_period $port]
    foreach edge {rise fall} {
      set slack [get_property $port slack_${side}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      set value [expr {$side eq "max" ? $period - $slack : $slack}]
      dict set values "[get_full_name $port],$side,$edge" $value
    }
  }
  return $values
}

# The timer's figures come before the model, since write_timing_model leaves the
# parasitics of the ports' nets reduced at its own loads.
set corner $::env(HANDOFF_CORNERS)
set view $::env(HANDOFF_LIB)
budget_slews
set derated [measured max]
set late [arrivals max]
set early [arrivals min]
set_input_transition 0 $inputs
set derated [dict merge $derated [measured min]]

# The port budgets count from a reference register at each clock, which the flat SDC of
# the functional mode names. Its clock arrival goes to the budget check with the outputs' arrivals.
set channel [open $::env(HANDOFF_FLAT_SDC)]
set flat [read $channel]
close $channel
set references [dict create]
foreach {line clock pin} [regexp -all -inline {get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $flat] {
  dict set references $clock $pin
}
if {[dict size $references] != 2} {
  utl::error FLW 980 "The flat SDC names reference registers for [dict keys $references], not for clk and tck."
}
set reference_times [dict create]
dict for {clock pin} $references {
  foreach side {max min} {
    dict set reference_times $clock,$side [get_property [get_pins $pin] arrival_${side}_rise]
  }
}

foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0
  set_timing_derate -$side -net_delay 1.0
  set_timing_derate -$side -cell_delay 1.0 [get_lib_cells */fakeram_256x64]
}
set_timing_derate -late -cell_check 1.0 [get_lib_cells */fakeram_256x64]
budget_slews
set nominal [dict merge [measured max] [measured min]]
set nominal_late [arrivals max]
set nominal_early [arrivals min]

# figures for the budget and output checks
set channel [open $::env(HANDOFF_TIMES) w]
puts $channel "kind,name,edge,value"
dict for {key value} $reference_times {
  lassign [split $key ,] clock side
  puts $channel "reference_$side,$clock,rise,$value"
}
dict for {key value} $late {
  lassign [split $key ,] port side edge
  puts $channel "output_max,$port,$edge,$value"
}
dict for {key value} [dict merge $nominal_late $nominal_early] {
  lassign [split $key ,] port side edge
  puts $channel "output_nominal_$side,$port,$edge,$value"
}
dict for {key value} $early {
  lassign [split $key ,] port side edge
  puts $channel "output_min,$port,$edge,$value"
}
close $channel

write_timing_model -scene $corner $view.model

# The model's setup and hold groups get the derated values, and each input but the
# clocks its max_transition. A model value that is missing from the timer's, or differs
# from its nominal value by more than 0.5 ps, stops the step. The outputs' delays stay
# the model's own, and check.tcl compares them with the timer's.
set channel [open $view.model]
set lines [split [read $channel] "\n"]
close $channel
set limits [dict create]
foreach port $bank_inputs { dict set limits [get_full_name $port] $bank_slew }
foreach port $other_inputs { dict set limits [get_full_name $port] $input_slew }
set merged {}
set pin ""
set check ""
set edge ""
set limited 0
set replaced 0
set worst_gap 0.0
set mismatches {}
set clock_edges [dict create]
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*(bus|timing)\(} $line -> group]} {
    set check ""
    if {$group eq "bus"} {
      set pin ""
    }
  }
  if {[regexp {timing_type : (\w+);} $line -> type]} {
    if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge]} {
      dict lappend clock_edges $pin,$check $clock_edge
    } elseif {$type ni {rising_edge falling_edge min_clock_tree_path max_clock_tree_path}} {
      utl::error FLW 975 "The model has a $type arc at $pin, which this step does not check."
    }
  }
  regexp {^\s*(rise|fall)_constraint} $line -> edge
  if {$check in {setup hold} && [regexp {^(\s*)values\("([-0-9.eE]+)"\);} $line -> indent model_value]} {
    set key "$pin,$check,$edge,$clock_edge"
    if {![dict exists $nominal $key]} {
      set key "$pin,$check,$edge,any"
      if {[llength [lsort -unique [dict get $clock_edges $pin,$check]]] > 1} {
        utl::error FLW 979 "The model has $check checks on both clock edges at $pin, which one slack can't tell apart."
      }
    }
    if {![dict exists $nominal $key] || ![dict exists $derated $key]} {
      utl::error FLW 970 "The timer has no $check time for a $edge at $pin, which the model has."
    }
    set nominal_time [check_time $pin $check $clock_edge [dict get $nominal $key]]
    set derated_time [check_time $pin $check $clock_edge [dict get $derated $key]]
    set gap [expr {abs($nominal_time - $model_value)}]
    set worst_gap [expr {max($worst_gap, $gap)}]
    if {$gap > 0.5} {
      lappend mismatches [format "the timer's nominal %s time for a %s at %s, %.3f ps, against the model's %.3f ps" \
        $check $edge $pin $nominal_time $model_value]
    }
    set line [format {%svalues("%.5f");} $indent $derated_time]
    incr replaced
  }
  lappend merged $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $limits $pin]} {
    lappend merged "${indent}max_transition : [dict get $limits $pin];"
    incr limited
  }
}
if {$limited != [dict size $limits]} {
  utl::error FLW 972 "Slew budgets went to $limited of [dict size $limits] inputs."
}
if {$replaced == 0} {
  utl::error FLW 974 "The model has no setup or hold time."
}
utl::info FLW 978 [format "View %s: %d setup and hold times, the model's own within %.3f ps of the timer's nominal ones." \
  $corner $replaced $worst_gap]
if {[llength $mismatches]} {
  foreach mismatch $mismatches {
    puts "Mismatch: $mismatch"
  }
  utl::error FLW 971 "[llength $mismatches] of the model's values differ from the timer's by more than 0.5 ps."
}
set channel [open $view w]
puts -nonewline $channel [join $merged "\n"]
close $channel
file delete $view.model
utl::info FLW 973 "View $corner: slew budgets on $limited inputs, $replaced setup and hold times with the derate."
