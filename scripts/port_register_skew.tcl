# openroad -exit scripts/port_register_skew.tcl, with DEF set to a layout with its clock tree, SDC to
# its functional constraints, SPEF to its parasitics, SPEF_REPORT to the annotation report to
# write and CORNER to ss or ff; MACRO_LEFS and MACRO_LIBS give the views of its macros
source flow/common/platform.tcl
set corner $::env(CORNER)
set limit 30.0

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]
if {![info exists libs($corner)]} {
  fail "no corner $corner"
}
foreach file [concat [list $::env(DEF) $::env(SDC) $::env(SPEF)] $macro_lefs $macro_libs] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach file $macro_lefs {
  read_lef $file
}
foreach file $libs($corner) {
  read_liberty $file
}
foreach file $macro_libs {
  read_liberty $file
}
read_def $::env(DEF)
set block [ord::get_db_block]

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "cannot read $::env(SDC): $message"
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# the parasitics must cover every loaded net, or they belong to another layout
report_parasitic_annotation -report_unannotated > $::env(SPEF_REPORT)
set source [open $::env(SPEF_REPORT)]
set unannotated 0
foreach line [split [read $source] \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unannotated
    }
  }
}
close $source
if {$unannotated > 10} {
  fail "$unannotated drivers of loaded nets have no parasitics in $::env(SPEF)"
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# registers whose D a net reaches through buffers and inverters
proc input_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[input_registers [$output getNet]]
        }
      }
    }
  }
  return $found
}

# the register that drives a net through buffers and inverters
proc output_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return $inst
    } elseif {[is_repeater $inst]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        return [output_register $input]
      }
    }
  }
  return ""
}

# port registers, with the clock and scan ports left out
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
}
set registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || $name in $clock_ports || [regexp {^scan_} $name]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach inst [input_registers $net] {
      dict set registers [$inst getName] $name
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set inst [output_register $net]
    if {$inst ne ""} {
      dict set registers [$inst getName] $name
    }
  }
}
if {![dict size $registers]} {
  fail "no port register found"
}

# clock arrival at each, midway between early and late, by clock
sta::find_timing
set arrivals {}
dict for {name port} $registers {
  set pin [get_pins $name/CLK]
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    fail "no clock arrives at $name, the register of $port"
  }
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  set time [sta::time_sta_ui [expr {([$early arrival] + [$late arrival]) / 2}]]
  dict lappend arrivals $clock [list $time $name $port]
}

set faults 0
dict for {clock entries} $arrivals {
  set times [lmap entry $entries {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst {}
  set offset 0.0
  foreach entry $entries {
    set gap [expr {[lindex $entry 0] - $mean}]
    if {abs($gap) >= abs($offset)} {
      set offset $gap
      set worst $entry
    }
  }
  lassign $worst time name port
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  puts [format "%s %s: %d port registers, mean arrival %.1f ps, spread %.1f ps, worst %s (%s) at %+.1f ps" \
    $clock $corner [llength $entries] $mean $spread $name $port $offset]
  if {abs($offset) > $limit} {
    incr faults
  }
}
if {$faults} {
  fail "port registers of $faults clocks lie more than $limit ps from their mean arrival at $corner"
}
puts "PASS: every port register lies within $limit ps of its clock's mean arrival at $corner"
