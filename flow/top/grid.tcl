set_voltage_domain -name CORE -power VDD -ground VSS

# strips: rails on M1 and M2 and straps on M5, as in the tiles
# die: a mesh of M8 and M9, whose M9 straps take the bumps and are the supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# the offset keeps the strap's via pads off the M6 scan pins on the west edge
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.3
# M8 and M9 carry no signals, so they are as wide as the drop needs (see the floorplan
# document). Both are kept to 2.0 um, the greatest width that the deck states for them
# (M8.W.5, M9.W.5), and wide straps need 1.0 um of spacing. The generator draws the
# middle M9 strap under each bump; m9_straps.tcl draws the rest of its group.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing [expr {$bump_pitch / 2 - $m9_strap_width}] \
  -pitch $bump_pitch -offset $bump_offset_x -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# A stack's M6 pad is as tall as its via rows. Eight rows keep it at 0.60 um, under M6's
# greatest width of 0.64 um, which ten rows under a wide M8 strap broke (M6.W.2).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M5 straps are their supply pins, joined to the M8 mesh by via stacks
define_pdn_grid -macro -cells che_tile -name tile -voltage_domains CORE -halo [list 0 $macro_halo_y 0 $macro_halo_y]
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# srams: upright, their M4 stripes run east-west, so M5 straps cross them, clear of both
# vertical edges, and via stacks lift the M5 straps to the M8 mesh. The halo keeps the
# straps of the strips off the pin edges, and has no height so that they still reach
# the rails of the rows above and below.
define_pdn_grid -macro -cells {fakeram_256x64 fakeram_256x128} -name sram -voltage_domains CORE \
  -halo [list $macro_halo_x 0 $macro_halo_x 0]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen
source flow/top/m9_straps.tcl
