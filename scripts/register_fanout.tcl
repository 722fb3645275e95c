# openroad -exit scripts/register_fanout.tcl, with DEF set to a placed or routed layout
source flow/common/platform.tcl
set def $::env(DEF)
set limit 24

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
# the top also needs its macros' views
if {[info exists ::env(MACRO_LEFS)]} {
  foreach file $::env(MACRO_LEFS) {
    read_lef $file
  }
}
read_def $def
set block [ord::get_db_block]

# sinks of a net, counted through buffers and inverters
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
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

# REGISTERS, where set, names the register groups judged, as glob patterns
set patterns {*}
if {[info exists ::env(REGISTERS)]} {
  set patterns $::env(REGISTERS)
}
proc judged {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set registers 0
set over {}
set most 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || ![judged [$inst getName] $patterns]} {
    continue
  }
  incr registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set count [sinks [$iterm getNet]]
    set most [expr {max($most, $count)}]
    if {$count > $limit} {
      lappend over [list $count [$inst getName]]
    }
  }
}
if {!$registers} {
  error "no register in $def"
}

puts "registers $registers, largest fanout $most sinks, limit $limit"
foreach entry [lsort -integer -decreasing -index 0 $over] {
  puts "  [lindex $entry 0] sinks: [lindex $entry 1]"
}
if {[llength $over]} {
  puts "FAIL: [llength $over] registers drive more than $limit sinks"
  exit 1
}
puts "PASS: register fanout"
