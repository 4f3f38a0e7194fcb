# Hand-off views of xseq_tile from the final database: the abstract LEF, and the Liberty
# view of the one corner loaded (CORNERS), each corner in a session of its own.
#
# write_timing_model writes scalar setup and hold times at one input slew, and leaves
# the on-chip variation out. Both made the views optimistic:
# - The top reached some inputs across the spine with up to 457 ps of slew at SS, and a
#   pin buffer driven so slowly took 50 ps more than the view allowed (run top-eco-3,
#   flat timing). Each input now has a slew budget, written into the view as its
#   max_transition, which the top's repair and sign-off then hold: 20 ps on the bank
#   responses, whose budget is the tightest, and 80 ps on the other inputs.
# - The 5% derate on the partition's own data and clock paths was missing from the
#   views: the bank responses' setup came 14 ps worse in flat timing than on the views.
# So the setup and hold values are measured here by the timer, with the derate, as the
# clock period less each input's setup slack and as its negated hold slack, with every
# input timed from the clock's edge at the pin (views.sdc): the setup times at the slew
# budget and the hold times at no slew, each the worst case. write_timing_model still
# writes the rest of the view. Its own values, at the budget, must equal the timer's
# measured the same way without the derate, which checks the method on every view.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc flow/xseq_tile/views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# write_timing_model counts a source latency into the model
set_clock_latency -source 0 [all_clocks]

set bank_slew 20
set input_slew 80
set bank_inputs [get_ports bank_rsp_data*]
set other_inputs [delete_from_list [all_inputs] [concat [get_ports clk] $bank_inputs]]
set inputs [concat $bank_inputs $other_inputs]
set period [get_property [get_clocks clk] period]

proc budget_slews {} {
  global bank_inputs other_inputs bank_slew input_slew
  set_input_transition $bank_slew $bank_inputs
  set_input_transition $input_slew $other_inputs
}

# Each input's setup (side max) or hold (side min) time for a rising and a falling
# input, {pin,check,edge value}, from the timer's slacks; an input with no path to a
# register has none.
proc measured {side} {
  global inputs period
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set values [dict create]
  foreach port $inputs {
    foreach edge {rise fall} {
      set slack [get_property $port slack_${side}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      set value [expr {$side eq "max" ? $period - $slack : -$slack}]
      dict set values "[get_full_name $port],$check,$edge" $value
    }
  }
  return $values
}

set corner $::env(CORNERS)
set view $::env(RESULTS_DIR)/xseq_tile_$corner.lib
budget_slews
write_timing_model -scene $corner $view.model
set derated [measured max]
set_input_transition 0 $inputs
set derated [dict merge $derated [measured min]]
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0
  set_timing_derate -$side -net_delay 1.0
}
budget_slews
set nominal [dict merge [measured max] [measured min]]

# The model's setup and hold groups get the derated values, and each input but the clock
# its max_transition. A model value that is missing from the timer's, or differs from
# its nominal value by more than 0.5 ps, stops the step.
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
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*(bus|timing)\(} $line -> group]} {
    set check ""
    if {$group eq "bus"} {
      set pin ""
    }
  }
  regexp {timing_type : (setup|hold)_rising;} $line -> check
  regexp {^\s*(rise|fall)_constraint} $line -> edge
  if {$check ne "" && [regexp {^(\s*)values\("([-0-9.eE]+)"\);} $line -> indent model_value]} {
    set key "$pin,$check,$edge"
    if {![dict exists $nominal $key] || ![dict exists $derated $key]} {
      utl::error FLW 970 "The timer has no $check time for a $edge at $pin, which the model has."
    }
    set gap [expr {abs([dict get $nominal $key] - $model_value)}]
    set worst_gap [expr {max($worst_gap, $gap)}]
    if {$gap > 0.5} {
      utl::error FLW 971 [format "The timer's nominal %s time for a %s at %s, %.3f ps, differs from the model's %.3f ps." \
        $check $edge $pin [dict get $nominal $key] $model_value]
    }
    set line [format {%svalues("%.5f");} $indent [dict get $derated $key]]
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
set channel [open $view w]
puts -nonewline $channel [join $merged "\n"]
close $channel
file delete $view.model
utl::info FLW 973 [format "View %s: slew budgets on %d inputs, %d setup and hold times with the derate; the model's own were within %.3f ps of the timer's." \
  $corner $limited $replaced $worst_gap]

# The top's floorplan follows the LEF, so an unchanged LEF keeps its file and date.
set lef $::env(RESULTS_DIR)/xseq_tile.lef
write_abstract_lef -bloat_occupied_layers $lef.$corner
if {[file exists $lef] && [exec cat $lef] eq [exec cat $lef.$corner]} {
  file delete $lef.$corner
} else {
  file rename -force $lef.$corner $lef
}
