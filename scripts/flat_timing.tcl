# sta -exit scripts/flat_timing.tcl, with DESIGN, NETLISTS, SDC, CORNER (ss or ff) and REPORTS set;
# BLOCK and BLOCK_SPEF name a hardened block whose every copy gets its own parasitics, and
# TOP_SPEF the design's own. Without TOP_SPEF the design's nets are timed as ideal wires, and
# with CLOCK_TREE set to 0 the clocks are ideal.
source flow/common/platform.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : ""}]
set block_spef [expr {[info exists ::env(BLOCK_SPEF)] ? $::env(BLOCK_SPEF) : ""}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set clock_tree [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : 1}]
set unannotated_limit 10

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# every input must be there before anything is read
if {![info exists libs($corner)]} {
  fail "no corner $corner"
}
foreach file [concat $::env(NETLISTS) [list $::env(SDC) $block_spef $top_spef]] {
  if {$file ne "" && ![file readable $file]} {
    fail "cannot read $file"
  }
}
if {$block ne "" && $block_spef eq ""} {
  fail "no parasitics for the copies of $block"
}

# cells and memories; the block is linked from its netlist, never from a timing view
foreach file $libs($corner) {
  read_liberty $file
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_liberty $macro_lib($ram)
}
foreach file $::env(NETLISTS) {
  read_verilog $file
}
if {![link_design $design]} {
  fail "$design does not link"
}

# every leaf must have a timing model, but for taps and fill
set physical [concat [list $tap_cell] $fill_cells]
set unresolved {}
set leaves 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  incr leaves
  if {[$inst liberty_cell] eq "NULL" && [get_property $inst ref_name] ni $physical} {
    lappend unresolved "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $unresolved]} {
  fail "[llength $unresolved] cells without a timing model, such as [lindex $unresolved 0]"
}
set copies {}
if {$block ne ""} {
  set copies [get_cells -hierarchical -filter "ref_name == $block"]
  if {![llength $copies]} {
    fail "no copy of $block in $design"
  }
}
if {[llength $copies]} {
  puts "$design: $leaves leaf cells, [llength $copies] copies of $block linked from their netlist"
} else {
  puts "$design: $leaves leaf cells"
}

# parasitics: each copy of the block, then the design's own nets
foreach copy $copies {
  read_spef -path [get_full_name $copy] $block_spef
}
if {$top_spef ne ""} {
  read_spef $top_spef
} else {
  puts "note: no parasitics for the nets of $design itself, which are timed as ideal wires"
}

# constraints of one mode, clocks through their trees once the design has one
if {$clock_tree} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "cannot read $::env(SDC): $message"
}
source flow/common/derates.sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: clocks are ideal, because $design has no clock tree yet"
}

# the copy of the block that holds a pin, or "" for the design's own
set copy_names [lmap copy $copies {string map {\\ {}} [get_full_name $copy]}]
proc copy_of {name} {
  set name [string map {\\ {}} $name]
  foreach copy $::copy_names {
    if {[string first "$copy/" $name] == 0} {
      return $copy
    }
  }
  return ""
}

proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

# Drivers that the parasitics leave out, but for nets without a load. A net across the
# block's boundary keeps the parasitics of its driver's side only, so its loads on the other
# side are missing by nature. Without the design's own parasitics only the block's nets count.
# Ideal clocks take no wire, so clock nets are left out of the count then.
report_parasitic_annotation -report_unannotated > $reports.annotation.rpt
set ideal {}
if {!$clock_tree} {
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend ideal [get_full_name $port]
    }
  }
}
set source [open $reports.annotation.rpt]
set unannotated {}
set section ""
set driver ""
foreach line [split [read $source] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq "partial" && [string match "  *" $line]} {
    if {$driver eq ""} {
      continue
    } elseif {[copy_of $name] ne [copy_of $driver]} {
      dict set crossing $driver 1
    } else {
      lappend unannotated "$driver to $name"
    }
    continue
  }
  set driver $name
  set pin [get_pins -quiet $name]
  if {($top_spef eq "" && [copy_of $name] eq "") || $name in $ideal || (!$clock_tree && [llength $pin] && [sta::is_clock $pin])} {
    set driver ""
    continue
  }
  if {$section eq "whole" && [has_loads $name]} {
    if {[llength $pin] && [get_property $pin direction] eq "input"} {
      dict set crossing $name 1
    } else {
      lappend unannotated $name
    }
  }
}
close $source
set listing [open $reports.unannotated.txt w]
puts $listing [join $unannotated \n]
close $listing
if {[llength $copies]} {
  set crossing_count [expr {[info exists crossing] ? [dict size $crossing] : 0}]
  puts "nets across the boundary of $block, with their driver's side only: $crossing_count"
}
puts "drivers of loaded nets without parasitics: [llength $unannotated]"

# worst paths, and the worst that cross the block's boundary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports.hold.rpt
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "setup worst %.1f ps, hold worst %.1f ps" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
if {[llength $copies]} {
  set boundary [get_pins -of_objects $copies]
  report_checks -path_delay max -through $boundary -group_path_count 5 -format full_clock_expanded > $reports.boundary_setup.rpt
  report_checks -path_delay min -through $boundary -group_path_count 5 -format full_clock_expanded > $reports.boundary_hold.rpt
  foreach kind {setup hold} {
    set source [open $reports.boundary_$kind.rpt]
    set text [read $source]
    close $source
    set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text]
    set worst [expr {[llength $slacks] ? [lindex $slacks 1] : "none"}]
    puts "$kind across the boundary of $block: worst $worst ps"
  }
}

set faults {}
if {[llength $unannotated] > $unannotated_limit} {
  lappend faults "[llength $unannotated] drivers without parasitics, such as [lindex $unannotated 0]"
}
if {$setup < 0} {
  lappend faults [format "setup slack %.1f ps" [sta::time_sta_ui $setup]]
}
if {$hold < 0} {
  lappend faults [format "hold slack %.1f ps" [sta::time_sta_ui $hold]]
}
if {[llength $faults]} {
  fail "$design [file tail $::env(SDC)] $corner: [join $faults {, }]"
}
puts [format "PASS: %s %s %s, setup %.1f ps, hold %.1f ps" $design [file tail $::env(SDC)] $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
