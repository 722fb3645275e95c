# slow corner: cells, memories and the tile's own view
foreach file $libs(ss) {
  read_liberty $file
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_liberty $macro_lib($ram)
}
if {[file exists $tile_lib(ss)]} {
  read_liberty $tile_lib(ss)
} else {
  puts "tile timing view $tile_lib(ss) not found: paths at the tiles are not timed"
}
