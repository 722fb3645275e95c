# openroad -exit scripts/estimated_spef.tcl, with DEF set to a placed layout, SDC to its constraints
# and SPEF to the file to write; MACRO_LEFS and MACRO_LIBS give its macros' views
source flow/common/platform.tcl

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach file $::env(MACRO_LEFS) {
  read_lef $file
}
foreach file $libs(ss) {
  read_liberty $file
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}
read_def $::env(DEF)
read_sdc $::env(SDC)

# wires from placement, with the flow's own layer values
source flow/common/rc.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
