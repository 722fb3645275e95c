source flow/common/platform.tcl
source flow/tile/plan.tcl
set_thread_count 4

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach file $libs(ss) {
  read_liberty $file
}
read_db $build/1_floorplan.odb
read_sdc constraints/${design}_func.sdc

# scan twins under the same names, shift enable on scan_en
# until the chains are stitched by location after global placement, each scan input takes
# its own flop's output, so that every data pin stays timed
set block [ord::get_db_block]
set shift_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(.*)$} [$master getName] -> plain flavour]} {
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

# every flop must now be a scan flop
set plain_left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_left
  }
}
if {$plain_left} {
  error "$plain_left flops have no scan twin"
}

write_db $build/2_scan.odb
write_def $build/2_scan.def
