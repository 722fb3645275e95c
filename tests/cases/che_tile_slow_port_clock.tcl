# openroad -exit tests/cases/che_tile_slow_port_clock.tcl, with DEF set to the routed tile and OUTPUT
# to the copy to write: the clock buffer of the register behind lane_data[0] becomes a hold
# buffer, which delays that leaf of the tree by far more than 30 ps
source flow/common/platform.tcl
read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
read_def $::env(DEF)
set block [ord::get_db_block]

set net [[$block findBTerm "lane_data\[0\]"] getNet]
set register ""
for {set depth 0} {$register eq "" && $depth < 8} {incr depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      set register $inst
    } else {
      set net [[$inst findITerm Y] getNet]
    }
  }
}

foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
set master [[$buffer getMaster] getName]
regsub {^BUFx[0-9a-z]+} $master HB1xp67 slow
$buffer swapMaster [[ord::get_db] findMaster $slow]
puts "[$buffer getName]: $master swapped for $slow, ahead of [$register getName]"
write_def $::env(OUTPUT)
