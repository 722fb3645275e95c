# openroad -exit scripts/register_fanout.tcl, with DEF set to a placed or routed layout of
# che_tile or che_top; MACRO_LEFS gives the top's macros
source flow/common/platform.tcl
set def $::env(DEF)
set limit 24

# registers of the broadcast paths, by their RTL names with the indices left out
set broadcast(che_tile) {
  u_fir.coefficient
  u_fir.coefficient_copy
  u_fir.tap_multipliers.half_multiplier.u_multiplier.first_coefficient
  u_fir.tap_multipliers.half_multiplier.u_multiplier.second_coefficient
  u_delay_line.valid
  u_delay_line.line_control.beat_control
  u_delay_line.line_control.beat_variant
}
set broadcast(che_top) {
  u_coef_store.coef_word
  u_coef_store.read_sram_3
  u_coef_store.read_valid_3
  u_coef_store.coef_valid
  u_bcast.g_region.region_coef
  u_bcast.region_valid
  u_bcast.region_sop
  u_bcast.region_last
  u_bcast.region_first
  u_bcast.region_variant
}

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach file $::env(MACRO_LEFS) {
    read_lef $file
  }
}
read_def $def
set block [ord::get_db_block]
set design [$block getName]
if {![info exists broadcast($design)]} {
  puts "FAIL: no broadcast registers are named for $design"
  exit 1
}

# sinks of a net: input pins and output ports, counted through buffers and inverters
proc sinks {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [sinks [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

proc register_count {count} {
  return [expr {$count == 1 ? "1 register" : "$count registers"}]
}

# A register's RTL name is its instance name without escapes, indices and the suffix
# that synthesis appends after a dollar sign.
proc rtl_name {name} {
  set name [string map {\\ {}} $name]
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

set groups [dict create]
foreach name $broadcast($design) {
  dict set groups $name [dict create registers 0 most 0 widest "" over {}]
}
set others [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr count [sinks [$iterm getNet]]
    }
  }
  set instance [string map {\\ {}} [$inst getName]]
  set name [rtl_name $instance]
  if {[dict exists $groups $name]} {
    dict with groups $name {
      incr registers
      if {$count > $most} {
        set most $count
        set widest $instance
      }
      if {$count > $limit} {
        lappend over [list $count $instance]
      }
    }
  } elseif {$count > $limit} {
    dict lappend others $name $count
  }
}

set faults {}
set judged 0
puts "registers on the broadcast paths of $design, limit $limit sinks"
dict for {name group} $groups {
  dict with group {
    incr judged $registers
    if {!$registers} {
      puts "  $name: no register"
      lappend faults "no register of $name"
      continue
    }
    puts "  $name: [register_count $registers], largest fanout $most ($widest)"
    foreach entry [lsort -integer -decreasing -index 0 $over] {
      puts "    [lindex $entry 0] sinks: [lindex $entry 1]"
    }
    if {[llength $over]} {
      lappend faults "[register_count [llength $over]] of $name above $limit sinks"
    }
  }
}

# registers off those paths above the limit, for the record only
dict for {name counts} $others {
  puts "note: off the broadcast paths, $name: [register_count [llength $counts]] above $limit sinks, up to [tcl::mathfunc::max {*}$counts]"
}

if {[llength $faults]} {
  puts "FAIL: [join $faults {, }]"
  exit 1
}
puts "PASS: [register_count $judged] on the broadcast paths of $design drive at most $limit sinks"
