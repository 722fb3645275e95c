source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 4

source flow/top/libraries.tcl
read_db $build/1_floorplan.odb
read_sdc constraints/${design}_func.sdc

# each plain flop becomes its scan twin under the same name, shift enable on scan_en
# the scan input takes the flop's own output until the chains are stitched by location
# after global placement, so that no data pin is left open.
set block [ord::get_db_block]
set shift_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> plain flavour]} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $plain]_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $shift_enable
  set output [[$scan_flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
puts "scan flops swapped in: $swapped"

# no plain flop may remain
set plain_left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend plain_left [$inst getName]
  }
}
if {[llength $plain_left]} {
  error "[llength $plain_left] flops have no scan twin, such as [lindex $plain_left 0]"
}

write_db $build/2_scan.odb
write_def $build/2_scan.def
