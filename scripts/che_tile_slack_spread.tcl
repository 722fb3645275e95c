# openroad -exit scripts/che_tile_slack_spread.tcl, with DEF set to a placed or routed tile;
# SPEF names the parasitics of a routed tile where they do not lie beside its DEF
source flow/common/platform.tcl
set def $::env(DEF)
set limit 100.0

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach file $libs(ss) {
  read_liberty $file
}
read_def $def
set block [ord::get_db_block]

# routed when any signal net has wires
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# a routed tile is timed on its extracted wires and its clock tree
if {$routed} {
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $def].spef"}]
  if {![file readable $spef]} {
    fail "$def is routed, but its parasitics $spef cannot be read"
  }
  set ::clock_tree_built 1
  read_sdc constraints/che_tile_func.sdc
  set_propagated_clock [all_clocks]
  source flow/common/rc.tcl
  read_spef $spef

  # parasitics of another layout leave most drivers bare
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr bare
    }
  }
  if {$bare > 10} {
    fail "$bare drivers of loaded nets have no parasitics in $spef"
  }
  set basis "extracted parasitics, propagated clocks"
} else {
  read_sdc constraints/che_tile_func.sdc
  source flow/common/rc.tcl
  estimate_parasitics -placement
  set basis "placement parasitics, ideal clocks"
}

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
    fail "edge $edge: no timed register"
  }
  puts [format "stage %2d  %4d registers  worst setup slack %7.1f ps  at %s" $edge $count $worst $worst_name]
  lappend worst_slacks $worst
}

set spread [expr {[tcl::mathfunc::max {*}$worst_slacks] - [tcl::mathfunc::min {*}$worst_slacks]}]
puts [format "spread %.1f ps, limit %.1f ps, on %s" $spread $limit $basis]
if {$spread > $limit} {
  fail "slack spread over the multiply, sum and round stages"
}
puts "PASS: slack spread"
