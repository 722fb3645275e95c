# openroad -exit scripts/scan_chains.tcl, with DEF set to a stitched layout and CHAINS to the file
# to write; MACRO_LEFS and BLOCK_CHAINS describe the hardened blocks that the chains pass through
source flow/common/platform.tcl
set block_chains {}
set block_flops {}
if {[info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne ""} {
  set source [open $::env(BLOCK_CHAINS)]
  foreach line [split [read $source] \n] {
    if {[lindex $line 0] eq "chain"} {
      dict set block_chains [lindex $line 7] [list [lindex $line 9] [lindex $line 3] [lindex $line 5]]
    } elseif {[lindex $line 0] eq "flop"} {
      dict lappend block_flops [lindex $line 1] [lrange $line 2 end]
    }
  }
  close $source
}

if {![file readable $::env(DEF)]} {
  puts "FAIL: cannot read $::env(DEF)"
  exit 1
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
read_def $::env(DEF)
set block [ord::get_db_block]

# the cells that a chain may pass through between two scan flops
proc stage_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock]} {
    return block
  } elseif {[regexp {^SDF} $master]} {
    return flop
  } elseif {[regexp {^(BUF|HB)} $master]} {
    return buffer
  } elseif {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  } elseif {[regexp {^AND2} $master]} {
    return gate
  } elseif {[regexp {^DLL} $master]} {
    return latch
  }
  return other
}

# names as the netlist writes them, without the layout's escapes
proc plain_name {inst} {
  return [string map [list "\\\[" "\[" "\\\]" "\]"] [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# every way on from a net: a scan input, a block's scan input or a scan output port, through
# buffers, inverters and lockup latches. Past an AND gate, which the scan outputs have, only
# a port counts.
proc next_stages {net sense depth {gated 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 100} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $sense]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind [stage_kind $inst]
    if {$gated && $kind ni {buffer inverter}} {
      continue
    }
    switch $kind {
      flop {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $sense]
        }
      }
      block {
        if {[regexp {^scan_in\[} $pin]} {
          lappend found [list block $inst $sense $pin]
        }
      }
      buffer - latch {
        lappend found {*}[next_stages [output_net $inst] $sense [expr {$depth + 1}] $gated]
      }
      inverter {
        lappend found {*}[next_stages [output_net $inst] [expr {!$sense}] [expr {$depth + 1}] $gated]
      }
      gate {
        lappend found {*}[next_stages [output_net $inst] $sense [expr {$depth + 1}] 1]
      }
    }
  }
  return $found
}

# trace each chain from its scan input
set chains {}
set lines {}
set faults 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
foreach chain [lsort -integer $chains] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set sense 0
  set length 0
  set flops {}
  set visited {}
  set end ""
  while 1 {
    set stages [next_stages $net $sense 0]
    if {[llength $stages] == 0} {
      break
    }
    if {[llength $stages] > 1} {
      puts "chain $chain forks after $length flops: [llength $stages] ways on"
      incr faults
      break
    }
    lassign [lindex $stages 0] kind object sense pin
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $visited $object]} {
      puts "chain $chain loops after $length flops"
      incr faults
      break
    }
    dict set visited $object 1
    if {$kind eq "flop"} {
      set sense [expr {!$sense}]
      incr length
      lappend flops [list $length $sense [plain_name $object]]
      set net [[$object findITerm QN] getNet]
    } else {
      if {![dict exists $block_chains $pin]} {
        puts "chain $chain enters [$object getName] at $pin, and no block chain file describes it"
        incr faults
        break
      }
      lassign [dict get $block_chains $pin] out_pin block_length block_polarity
      foreach flop [dict get $block_flops [lindex [regexp -inline {[0-9]+} $pin] 0]] {
        lassign $flop position flop_sense flop_name
        lappend flops [list [expr {$length + $position}] [expr {$sense ^ $flop_sense}] "[plain_name $object]/$flop_name"]
      }
      incr length $block_length
      set sense [expr {$sense ^ $block_polarity}]
      set net [[$object findITerm $out_pin] getNet]
    }
  }
  if {$end eq ""} {
    if {$length == 0} {
      puts "chain $chain: scan_in\[$chain\] reaches no scan flop, not stitched"
    } else {
      puts "chain $chain breaks after $length flops"
      incr faults
    }
    continue
  }
  # polarity 1: the scan output is the complement of the bit shifted in. A flop's sense is 1
  # where its QN holds the complement.
  puts "chain $chain: $length flops, polarity $sense, scan_in\[$chain\] to $end"
  lappend lines "chain $chain length $length polarity $sense from scan_in\[$chain\] to $end"
  foreach flop $flops {
    lappend lines "flop $chain [join $flop { }]"
  }
}

set output [open $::env(CHAINS) w]
puts $output [join $lines \n]
close $output
if {$faults} {
  puts "FAIL: $faults chains cannot be traced"
  exit 1
}
