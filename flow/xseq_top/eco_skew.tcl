# Last ECO step: the partitions' clock branches balanced by threshold voltage
#
# After the ECO's routing the partitions' clock pins stood 39 ps apart at SS (u_tile4
# at 352.9 ps, u_tile0 and u_tile1 at 392.2 ps, as the mean of early and late arrival)
# and 34 ps apart at FF: bank responses into u_tile4 and u_tile5 missed setup by 20 ps
# at SS while hold into them kept 26 to 28 ps at FF, where u_tile0 and u_tile1 kept
# 2.0 ps of setup and 3.7 ps of hold (run top-eco-4). Each buffer of the partitions'
# tree takes the flavour that puts its partitions in the middle of their window. A
# slower flavour of a clock buffer adds about twice as much delay at SS as at FF, so a
# later branch gains about twice as much setup as it loses hold. Flavours keep every
# cell's layout and pins, so no placement or routing changes, and the extraction
# stands.
#
# Then hold misses at FF inside the top take a slower flavour on their data path where
# setup at SS keeps its margin.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_skew_in.odb 6_skew_in.sdc
source flow/xseq_top/extract.tcl
read_extracted $::env(RESULTS_DIR)/6_1_fill.spef
report_state "routed"
set block [ord::get_db_block]

# A step that fails stops the stage with its name, the state it was in and the error.
set ::state "loading"
proc step {name body} {
  set ::state $name
  set code [catch {uplevel 1 $body} message options]
  if {$code == 1} {
    utl::error FLW 988 "Stopped in $name ($::state): $message\n[dict get $options -errorinfo]"
  }
  return -code $code $message
}

proc stem {inst} {
  regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return $name
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [stem $inst]
}

# partition boundary
# A pin's direction comes from the partition's LEF view (OpenSTA's property query on a
# hardened block's pins is not used here).
set ::tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xseq_tile"} {
    lappend ::tiles [$inst getName]
  }
}
set ::tiles [lsort $::tiles]
set ::pins_in [dict create]
set ::pins_out [dict create]
foreach tile $::tiles {
  dict set ::pins_in $tile {}
  dict set ::pins_out $tile {}
  set timing_pins [dict create]
  foreach pin [get_pins -of_objects [get_cells $tile]] {
    dict set timing_pins [get_full_name $pin] $pin
  }
  foreach iterm [[$block findInst $tile] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND CLOCK} || [$mterm getName] eq "clk"} continue
    if {![dict exists $timing_pins $tile/[$mterm getName]]} {
      utl::error FLW 990 "No timing pin for $tile/[$mterm getName]."
    }
    set pin [dict get $timing_pins $tile/[$mterm getName]]
    if {[$mterm getIoType] eq "INPUT"} {
      dict lappend ::pins_in $tile $pin
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      dict lappend ::pins_out $tile $pin
    }
  }
}

# The worst slack in ps of the paths selected by args; 1000 where there is none.
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  set slack 1000.0
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# Each partition's setup at SS and hold at FF, on paths into and out of it, in ps
proc tile_margins {} {
  set margins [dict create]
  foreach tile $::tiles {
    set in [dict get $::pins_in $tile]
    set out [dict get $::pins_out $tile]
    dict set margins $tile [list \
      [worst -path_delay max -corner slow -to $in] \
      [worst -path_delay min -corner fast -to $in] \
      [worst -path_delay max -corner slow -from $out] \
      [worst -path_delay min -corner fast -from $out]]
    set values [dict get $margins $tile]
    if {[llength $values] != 4 || [lsearch -not -regexp $values {^-?[0-9.]+(e[-+]?[0-9]+)?$}] >= 0} {
      error "margins of $tile are not four numbers: $values"
    }
  }
  return $margins
}

# Partitions' margins are held to 8 ps: the worst partition first, then the sum.
proc score {margins} {
  set low 1000.0
  set sum 0.0
  dict for {tile values} $margins {
    set m [tcl::mathfunc::min {*}$values]
    set low [expr {min($low, $m)}]
    set sum [expr {$sum + min($m, 8.0)}]
  }
  return [expr {1000.0 * min($low, 8.0) + $sum}]
}

proc margin_text {margins} {
  set text {}
  dict for {tile values} $margins {
    append text [format "\n  %s setup in %.1f, hold in %.1f, setup out %.1f, hold out %.1f ps" $tile {*}$values]
  }
  return $text
}

proc flavoured {inst flavour} {
  regsub {_(R|L|SL)$} [[$inst getMaster] getName] "_$flavour" name
  return [[ord::get_db] findMaster $name]
}

set names {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_tile_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set candidates [lmap name [lsort -dictionary $names] {$block findInst $name}]

step "margins before balancing" {
  set start [tile_margins]
}
utl::info FLW 991 [format "Partitions' margins before balancing, score %.1f:%s" [score $start] [margin_text $start]]

# Each buffer's effect in each other flavour is measured alone, then the changes are
# chosen greedily on the sum of those effects, applied and measured; a second round
# follows where the measurement differs from that sum by 1 or more.
for {set round 0} {$round < 2} {incr round} {
  step "balancing round $round" {
    set base [tile_margins]
    set effects {}
    foreach inst $candidates {
      set own [$inst getMaster]
      foreach flavour {R L SL} {
        set master [flavoured $inst $flavour]
        if {$master eq "NULL" || $master eq $own} continue
        set ::state "balancing round $round, [$inst getName] as [$master getName]"
        $inst swapMaster $master
        set delta {}
        foreach tile $::tiles {
          set d {}
          foreach a [dict get [tile_margins] $tile] b [dict get $base $tile] {
            lappend d [expr {$a - $b}]
          }
          lappend delta $tile $d
        }
        $inst swapMaster $own
        lappend effects [list $inst $master $delta]
      }
    }
    # greedy on the linear model, one flavour a buffer
    set chosen [dict create]
    set model $base
    set best [score $model]
    while 1 {
      set pick {}
      foreach effect $effects {
        lassign $effect inst master delta
        set trial $base
        set trial_chosen [dict merge $chosen [dict create $inst $effect]]
        dict for {i e} $trial_chosen {
          foreach tile $::tiles {
            set values {}
            foreach v [dict get $trial $tile] d [dict get [lindex $e 2] $tile] {
              lappend values [expr {$v + $d}]
            }
            dict set trial $tile $values
          }
        }
        set s [score $trial]
        if {$s > $best + 0.5} {
          set best $s
          set pick $effect
          set model $trial
        }
      }
      if {$pick eq {}} break
      dict set chosen [lindex $pick 0] $pick
    }
    if {![dict size $chosen]} {
      utl::info FLW 992 "Round $round: no flavour change improves the partitions' margins."
      break
    }
    set undo {}
    dict for {inst effect} $chosen {
      lappend undo $inst [$inst getMaster]
      $inst swapMaster [lindex $effect 1]
      utl::info FLW 993 "Round $round: [$inst getName] to [[lindex $effect 1] getName]."
    }
    set measured [tile_margins]
    utl::info FLW 994 [format "Round %d: predicted score %.1f, measured %.1f:%s" $round $best [score $measured] \
      [margin_text $measured]]
    if {[score $measured] <= [score $base]} {
      foreach {inst master} $undo {
        $inst swapMaster $master
      }
      utl::warn FLW 995 "Round $round made the partitions' margins no better and is undone."
      break
    }
    # A second round only where the sum of single effects missed the measurement.
    if {abs([score $measured] - $best) < 1.0} break
  }
}
step "margins after balancing" {
  set balanced [tile_margins]
}
utl::info FLW 996 [format "Partitions' margins after balancing, score %.1f:%s" [score $balanced] [margin_text $balanced]]

# hold inside the top
# Each cell of a path that misses hold at FF by less than 1 ps of margin, from the
# endpoint back, takes the next slower flavour (SL, then L, then R) while the worst
# setup path through it keeps 10 ps at SS and the partition pins that it drives keep
# 1 ps of their 20 ps slew budget. A driver slowed here left one bank response pin at
# 20.46 ps in sign-off (run release-r1).
proc tile_pins_slew_ok {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] getName] ne "xseq_tile"} continue
      set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin for $name"
      }
      foreach kind {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $kind]
        if {![string is double -strict $slew]} {
          error "no slew at $name"
        }
        if {$slew > 19.0} {
          return 0
        }
      }
    }
  }
  return 1
}
set slower {_SL _L _L _R}
proc slow_down {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)(_R|_L|_SL)$} $name -> base flavour] || $flavour eq "_R"} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $base[dict get $::slower $flavour]]
  return 1
}
step "hold inside the top" {
  set slowed 0
  # Endpoints are kept as pins: a path found before a swap is not read after it.
  set endpoints [lmap path [find_timing_paths -path_delay min -corner fast -slack_max 1.0 -group_path_count 100 \
                              -endpoint_path_count 1] {get_property $path endpoint}]
  foreach endpoint $endpoints {
    set ::state "hold at [get_full_name $endpoint]"
    set cells {}
    foreach path [find_timing_paths -path_delay min -corner fast -to $endpoint] {
      foreach point [lrange [get_property $path points] 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[lsearch -exact $cells $cell] < 0} {
          lappend cells $cell
        }
      }
    }
    foreach cell [lreverse $cells] {
      if {[worst -path_delay min -corner fast -to $endpoint] >= 1.0} break
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      while {[slow_down $inst]} {
        if {[worst -path_delay max -corner slow -through [get_pins -of_objects $cell]] < 10.0
            || ![tile_pins_slew_ok $inst]} {
          $inst swapMaster $master
          break
        }
        set master [$inst getMaster]
        incr slowed
        if {[worst -path_delay min -corner fast -to $endpoint] >= 1.0} break
      }
    }
    utl::info FLW 997 [format "Hold at %s: %.1f ps at FF." [get_full_name $endpoint] [worst -path_delay min -corner fast -to $endpoint]]
  }
  utl::info FLW 998 "$slowed data-path cells moved to a slower flavour for hold."
}
report_state "balanced"

# Every cell must still be the one that was routed, in some flavour.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [stem $inst]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  utl::error FLW 999 "[llength $moved] cells changed beyond their flavour: [lrange $moved 0 4]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
