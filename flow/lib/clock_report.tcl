# Clock arrival by group of sinks, for one clock and the session's corners
#
# Usage, in a session with the design linked, its parasitics and a propagated clock:
#   source flow/lib/clock_report.tcl
#   clock_report clk {rst_n scan_en} [list "partition u_tile3" {u_tile3/*} "top" {!u_tile*}]
# Port registers are those behind an input or ahead of an output, leaving out the
# inputs that reach every register (reset, scan and test enables). Each line gives the
# number of sinks and the earliest, mean and latest arrival of the rising edge at their
# clock pins, the spread between earliest and latest, and the slowest rising slew. Arrivals are the late (max)
# path at rising clock pins, in the session's time unit.

# Lines go to this channel, stdout unless the caller sets another.
if {![info exists ::clock_report_channel]} {
  set ::clock_report_channel stdout
}

proc clock_report_stats {pins} {
  set times {}
  set slew 0
  foreach pin $pins {
    set pin_slew [get_property $pin slew_max_rise]
    if {$pin_slew ne "" && $pin_slew > $slew} {
      set slew $pin_slew
    }
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time ne "INF" && $time ne "-INF"} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $low $mean $high $slew]
}

proc clock_report_line {name pins} {
  set stats [clock_report_stats $pins]
  if {[llength $stats] == 0} {
    puts $::clock_report_channel [format "%-34s %6d  no arrival" $name [llength $pins]]
    return {}
  }
  lassign $stats count low mean high slew
  puts $::clock_report_channel [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $name $count $low $mean $high [expr {$high - $low}] $slew]
  return $stats
}

# Register clock pins below a net, through the tree's buffers and inverters
proc clock_report_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_report_sinks [$output getNet]]
        }
      }
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [[$iterm getInst] getName]
    }
  }
  return $sinks
}

proc clock_report_gated {gates} {
  set gated {}
  foreach gate $gates {
    set net [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated {*}[clock_report_sinks $net]
    }
  }
  return [lsort -unique $gated]
}

# Registers at the end of paths from inputs, and at the start of paths to outputs
proc clock_report_port_registers {clock ignored} {
  set names {}
  set sources [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources && [get_full_name $port] ni $ignored} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -to [get_pins -of_objects [all_registers] -filter "lib_pin_name == D"] \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend names [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] getName]
  }
  foreach path [find_timing_paths -from [all_registers -clock_pins] -to [all_outputs] \
      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    lappend names [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]] getName]
  }
  return [lsort -unique $names]
}

proc clock_report {clock {ignored_ports {}} {extra_groups {}}} {
  # standard cells only: a macro's clock pin is where its own tree starts
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match "*_ASAP7_75t_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set gate_cells [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  set gates [get_pins -quiet -of_objects $gate_cells -filter "direction == input && is_clock"]

  # Gated and port registers are found in the database, which a plain sta session lacks.
  set with_database [expr {[info commands ::ord::get_db_block] ne ""}]
  set gated_names {}
  set port_names {}
  if {$with_database} {
    set gated_names [clock_report_gated $gate_cells]
    set port_names [clock_report_port_registers $clock $ignored_ports]
  }

  set gated {}
  set free {}
  set port_sinks {}
  foreach pin $registers {
    if {!$with_database} {
      break
    }
    set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {$name in $gated_names} {
      lappend gated $pin
    } else {
      lappend free $pin
    }
    if {$name in $port_names} {
      lappend port_sinks $pin
    }
  }

  puts $::clock_report_channel [format "%-34s %6s %8s %8s %8s %8s %8s" "clock $clock: sinks" count earliest mean latest spread slew]
  set all [clock_report_line "registers" $registers]
  if {$with_database} {
    clock_report_line "  behind a clock gate" $gated
    clock_report_line "  on the free tree" $free
    clock_report_line "  port registers" $port_sinks
  }
  clock_report_line "clock gates (CLK)" $gates
  foreach {name pattern} $extra_groups {
    set pins {}
    set negated [string match "!*" $pattern]
    set pattern [string trimleft $pattern "!"]
    foreach pin $registers {
      if {[string match $pattern [get_full_name $pin]] != $negated} {
        lappend pins $pin
      }
    }
    clock_report_line $name $pins
  }
  return $all
}

# Worst slew on the clock network
# Every pin of every net that carries a clock counts: tree nodes, repeaters, gate inputs
# and sinks, not the registers alone. The five worst nets are listed, worst first. It
# fails where the timer finds no clock net or a pin without a slew.
proc clock_net_slew_report {} {
  set nets [sta::find_all_clk_nets]
  if {[llength $nets] == 0} {
    error "no clock nets found"
  }
  set pins 0
  set worst_by_net {}
  foreach net $nets {
    set worst -1.0
    set where {}
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin for $name"
      }
      incr pins
      foreach kind {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $kind]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
          set where [get_full_name $pin]
        }
      }
    }
    if {$worst >= 0} {
      lappend worst_by_net [list $worst $where [$net getName]]
    }
  }
  if {[llength $worst_by_net] == 0} {
    error "no slew on [llength $nets] clock nets"
  }
  set worst_by_net [lsort -real -decreasing -index 0 $worst_by_net]
  puts $::clock_report_channel [format "worst clock net slew %.1f at %s (net %s), %d pins on %d clock nets" \
    {*}[lindex $worst_by_net 0] $pins [llength $nets]]
  foreach entry [lrange $worst_by_net 0 4] {
    puts $::clock_report_channel [format "  %-40s %8.1f at %s" [lindex $entry 2] [lindex $entry 0] [lindex $entry 1]]
  }
  return [lindex $worst_by_net 0 0]
}
