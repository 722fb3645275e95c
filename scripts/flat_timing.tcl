# flat timing of a netlist with its parasitics, with DESIGN, NETLISTS, SDC, CORNER (ss or ff),
# SPEF and REPORTS set; BLOCK and BLOCK_SPEF name a hardened block whose every copy is linked
# from its netlist and gets its own parasitics. With CLOCK_TREE set to 0 the clocks are ideal.
source flow/common/platform.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set spef $::env(SPEF)
set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : ""}]
set block_spef [expr {[info exists ::env(BLOCK_SPEF)] ? $::env(BLOCK_SPEF) : ""}]
set clock_tree [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : 1}]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# every input must be there before anything is read
if {![info exists libs($corner)]} {
  fail "no corner $corner"
}
foreach file [concat $::env(NETLISTS) [list $::env(SDC) $spef $block_spef]] {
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
  puts "$design: $leaves leaf cells, [llength $copies] copies of $block linked from their netlist"
} else {
  puts "$design: $leaves leaf cells"
}

# The design's own parasitics go first. Each copy's parasitics are then added to the network
# of the net outside each of its pins, so that a net across the block's edge is one network
# through the pin's node. Read the other way round, the design's part of such a net would
# replace the copy's part.
read_spef $spef
foreach copy $copies {
  read_spef -path [get_full_name $copy] $block_spef
}

# constraints of one mode, clocks through their trees once the design has one
if {$clock_tree} {
  set ::clock_tree_built 1
}
# Flat, the mean clock arrival would take in the tiles' registers too, and the port budgets
# would count from another register than the design's own timing does. REFERENCES names
# that timing's register for each clock, and a copy of the constraints counts from it.
set sdc $::env(SDC)
if {[info exists ::env(REFERENCES)]} {
  if {[catch {open $::env(REFERENCES)} channel]} {
    fail "cannot read $::env(REFERENCES)"
  }
  set references [read $channel]
  close $channel
  set text [read [set channel [open $sdc]]]
  close $channel
  foreach {clock pin} $references {
    if {![llength [get_pins -quiet $pin]]} {
      fail "the reference register $pin of $clock is not in $design"
    }
    set count [regsub -all [format {\[at_mean_arrival %s\]} $clock] $text \
      [format {[list -clock %s -reference_pin [get_pins {%s}]]} $clock $pin] text]
    if {!$count} {
      fail "$sdc names no at_mean_arrival of $clock"
    }
  }
  if {[regexp {at_mean_arrival} $text]} {
    fail "$::env(REFERENCES) names no reference for every clock of $sdc"
  }
  set text [string map [list {[file dirname [info script]]} [file dirname [file normalize $sdc]]] $text]
  set sdc $::env(REPORTS).sdc
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
source flow/common/derates.sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: clocks are ideal, because $design has no clock tree yet"
}

proc spef_text {file} {
  set source [open $file]
  set text [read $source]
  close $source
  return $text
}

proc name_map {text} {
  set map [dict create]
  foreach {line key name} [regexp -all -inline -line {^(\*\d+) (\S+)$} $text] {
    dict set map $key $name
  }
  return $map
}

# a name of the file, through its name map and without escapes
proc spef_name {token map} {
  if {[dict exists $map $token]} {
    set token [dict get $map $token]
  }
  return [string map {\\ {}} $token]
}

# a pattern for a name whose writer may have escaped any character but letters and digits
proc name_pattern {name} {
  set pattern ""
  foreach character [split $name ""] {
    if {[string is alnum $character] || $character eq "_"} {
      append pattern $character
    } else {
      append pattern {\\?} "\\$character"
    }
  }
  return $pattern
}

# The timer joins the two parts of a net across the block's edge at the pin's node, but its
# annotation report does not see a part that is missing. Each edge pin with a net outside
# must therefore be a node of the design's parasitics and a port of the block's, but for
# ideal clocks, which take no wire.
set edge_pins 0
set missing {}
if {[llength $copies]} {
  set text [spef_text $block_spef]
  set map [name_map $text]
  set ports [dict create]
  foreach {line port} [regexp -all -inline -line {^\*P (\S+) } $text] {
    dict set ports [spef_name $port $map] 1
  }

  set text [spef_text $spef]
  set map [name_map $text]
  set keys [dict create]
  dict for {key name} $map {
    dict set keys [string map {\\ {}} $name] $key
  }
  foreach copy $copies {
    set name [string map {\\ {}} [get_full_name $copy]]
    set key [expr {[dict exists $keys $name] ? [dict get $keys $name] : $name}]
    set nodes [dict create]
    foreach {line pin} [regexp -all -inline -line "^\\*I [name_pattern $key]:(\\S+) " $text] {
      dict set nodes [spef_name $pin $map] 1
    }
    foreach pin [get_pins -of_objects $copy] {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] < 2} {
        continue
      }
      set leaf [lindex [get_pins -quiet -of_objects $net -filter "is_hierarchical == false"] 0]
      if {!$clock_tree && $leaf ne "" && [sta::is_clock $leaf]} {
        continue
      }
      incr edge_pins
      set port [string range [string map {\\ {}} [get_full_name $pin]] [string length $name/] end]
      if {![dict exists $nodes $port]} {
        lappend missing "$name/$port in [file tail $spef]"
      }
      if {![dict exists $ports $port]} {
        lappend missing "$name/$port in [file tail $block_spef]"
      }
    }
  }
  unset text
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

# Every driver of a loaded net must reach each of its loads through parasitics. A load that
# the driver's network misses is a net cut at the block's edge or a net that the parasitics
# leave out. Ideal clocks take no wire, so their nets are left out then.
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
set cut {}
set section ""
foreach line [split [read $source] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [string match "  *" $line]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$name in $ideal || (!$clock_tree && [llength $pin] && [sta::is_clock $pin])} {
    continue
  }
  if {$section eq "partial"} {
    lappend cut $name
  } elseif {$section eq "whole" && [has_loads $name]} {
    lappend unannotated $name
  }
}
close $source
set listing [open $reports.unannotated.txt w]
puts $listing [join [concat $unannotated $cut] \n]
close $listing
if {[llength $copies]} {
  puts "pins on the edges of the copies of $block: $edge_pins, [llength $missing] of them missing from the parasitics"
}
puts "drivers of loaded nets without parasitics: [llength $unannotated]"
puts "drivers with loads out of reach of their parasitics: [llength $cut]"

# worst paths, and the worst that cross the block's edge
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
    puts "$kind across the edge of $block: worst $worst ps"
  }
}

# With REGISTER_GROUPS set, the worst setup slack of the paths that start at each group's
# registers: a group is a register name without its bit index, as the fanout check lists it.
set faults {}
if {[info exists ::env(REGISTER_GROUPS)]} {
  set listing [open $reports.register_groups.txt w]
  foreach group $::env(REGISTER_GROUPS) {
    set registers {}
    foreach cell [get_cells -quiet -hierarchical "${group}*"] {
      set name [get_full_name $cell]
      set rest [string range $name [string length $group] end]
      if {[string first $group $name] == 0 && [regexp {^(\[[0-9]+\])*\$_[A-Z]*DFF} $rest]} {
        lappend registers $cell
      }
    }
    if {![llength $registers]} {
      lappend faults "no register of the group $group"
      continue
    }
    set worst ""
    foreach path [find_timing_paths -from $registers -path_delay max -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      lappend faults "no timed path from the group $group"
      continue
    }
    set line [format "registers %s: %d, worst setup slack from them %.1f ps" $group [llength $registers] $worst]
    puts $line
    puts $listing $line
  }
  close $listing
}
if {[llength $missing]} {
  lappend faults "[llength $missing] edge pins missing from the parasitics, such as [lindex $missing 0]"
}
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] drivers without parasitics, such as [lindex $unannotated 0]"
}
if {[llength $cut]} {
  lappend faults "[llength $cut] drivers with loads out of reach of their parasitics, such as [lindex $cut 0]"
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
