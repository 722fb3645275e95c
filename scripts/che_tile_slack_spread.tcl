# openroad -exit scripts/che_tile_slack_spread.tcl, with DEF set to a placed or routed tile
source flow/common/platform.tcl
set def $::env(DEF)
set limit 100.0

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach file $libs(ss) {
  read_liberty $file
}
read_def $def
read_sdc constraints/che_tile_func.sdc
source flow/common/rc.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# a stage is every register first reached k edges after the coefficient input
# register, forward from coef_data through all registers. It stands at edge
# 6 + k, as the coefficient input register stands at edge 6.
set frontier {}
foreach bterm [$block getBTerms] {
  if {[string match coef_data* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend frontier [$bterm getNet]
  }
}
if {![llength $frontier]} {
  error "no coef_data port in $def"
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

# worst setup slack of the multiply (8 to 10), sum (11) and round (12, 13) stages
set worst_slacks {}
for {set edge 8} {$edge <= 13} {incr edge} {
  set worst 1e30
  set count 0
  dict for {inst at} $edge_of {
    if {$at != $edge} {
      continue
    }
    incr count
    set name [string map {\\ {}} [$inst getName]]
    set slack [get_property [get_pins $name/D] slack_max]
    if {$slack < $worst} {
      set worst $slack
      set worst_name $name
    }
  }
  if {!$count || $worst >= 1e29} {
    error "edge $edge: no timed register"
  }
  puts [format "stage %2d  %4d registers  worst setup slack %7.1f ps  at %s" $edge $count $worst $worst_name]
  lappend worst_slacks $worst
}

set spread [expr {[tcl::mathfunc::max {*}$worst_slacks] - [tcl::mathfunc::min {*}$worst_slacks]}]
puts [format "spread %.1f ps, limit %.1f ps" $spread $limit]
if {$spread > $limit} {
  puts "FAIL: slack spread over the multiply, sum and round stages"
  exit 1
}
puts "PASS: slack spread"
