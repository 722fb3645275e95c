# registers of the multiply, sum and round stages by edge, as the spread check counts them:
# every register first reached k edges after the coefficient input register stands at edge 6 + k
proc stage_registers {} {
  set block [ord::get_db_block]
  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[string match coef_data* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend frontier [$bterm getNet]
    }
  }

  set edge_of {}
  for {set edge 6} {$edge <= 13} {incr edge} {
    set seen {}
    set reached {}
    while {[llength $frontier]} {
      set frontier [lassign $frontier net]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          if {[[$iterm getMTerm] getName] eq "D" && ![dict exists $edge_of $inst]} {
            dict set reached $inst 1
          }
        } elseif {![regexp {^ICG} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend frontier [$output getNet]
            }
          }
        }
      }
    }
    foreach inst [dict keys $reached] {
      dict set edge_of $inst $edge
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    }
  }

  set stages {}
  dict for {inst edge} $edge_of {
    if {$edge >= 8} {
      dict lappend stages $edge [string map {\\ {}} [$inst getName]]
    }
  }
  if {[dict size $stages] != 6} {
    error "found [dict size $stages] of the six stages from edge 8 to 13"
  }
  return $stages
}

proc stage_worst_slacks {stages} {
  set worst {}
  dict for {edge names} $stages {
    set slacks {}
    foreach name $names {
      lappend slacks [get_property [get_pins $name/D] slack_max]
    }
    dict set worst $edge [tcl::mathfunc::min {*}$slacks]
  }
  return $worst
}

source tools/hooks.tcl

# Setup repair on the stages that lie more than gap below the best one, a few cells at a time.
# Their capture clocks take the aim as extra setup uncertainty, so that repair sees it as zero
# slack. No pass raises the aim by more than 40 ps, because a repair of a few cells leaves a
# larger miss as it is.
proc balance_stages {gap} {
  set stages [stage_registers]
  set clock_pins {}
  dict for {edge names} $stages {
    foreach name $names {
      lappend clock_pins $name/CLK
    }
  }

  # the clock's own setup uncertainty, read off one register, as STA has no query for it
  estimate_parasitics -placement
  set probe [lindex [dict get $stages 8] 0]
  set before [get_property [get_pins $probe/D] slack_max]
  set_clock_uncertainty -setup 0 [get_pins $probe/CLK]
  set uncertainty [expr {[get_property [get_pins $probe/D] slack_max] - $before}]
  unset_clock_uncertainty -setup [get_pins $probe/CLK]

  for {set pass 1} {$pass <= 4} {incr pass} {
    set worst [stage_worst_slacks $stages]
    set best [tcl::mathfunc::max {*}[dict values $worst]]
    set low [tcl::mathfunc::min {*}[dict values $worst]]
    puts [format "stage balance %d: worst setup slack by edge %s, spread %.1f ps" $pass \
      [join [lmap {edge slack} $worst {format "%d %.1f" $edge $slack}] ", "] [expr {$best - $low}]]
    if {$best - $low <= $gap} {
      return
    }
    set aim [expr {min($best - $gap, $low + 40)}]
    set_clock_uncertainty -setup [expr {$uncertainty + $aim}] [get_pins $clock_pins]
    repair_stage_setup
    unset_clock_uncertainty -setup [get_pins $clock_pins]
    detailed_placement
    estimate_parasitics -placement
  }
  set worst [stage_worst_slacks $stages]
  puts [format "stage balance: worst setup slack by edge %s" \
    [join [lmap {edge slack} $worst {format "%d %.1f" $edge $slack}] ", "]]
}
