# openroad -exit scripts/slvt_share.tcl, with DEF set to a placed or routed layout
source flow/common/platform.tcl
set def $::env(DEF)
set limit 32.0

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

# logic cells by flavour, without taps, fill and decap
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    error "$name is no standard cell of the kit"
  }
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {!$cells} {
  error "no cell in $def"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT %d of %d cells, %.1f%%, limit %.1f%%" $slvt $cells $share $limit]
if {$share > $limit} {
  puts "FAIL: SLVT share"
  exit 1
}
puts "PASS: SLVT share"
