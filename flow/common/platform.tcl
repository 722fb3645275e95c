set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# threshold flavours, in order of preference
set vt_suffixes {L R SL}
set vt_tags {LVT RVT SLVT}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach suffix $vt_suffixes {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}

# liberty by corner
set corner_files {ss SS_nldm ff FF_nldm tt TT_nldm}
foreach {corner tag} $corner_files {
  set libs($corner) {}
  foreach vt $vt_tags {
    lappend libs($corner) \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_220123.lib
  }
}

# memories have a typical view only, used at every corner
foreach ram {fakeram_256x64 fakeram_256x128} {
  set macro_lef($ram) $lef_dir/$ram.lef
  set macro_lib($ram) $lib_dir/$ram.lib
}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set fill_cells {}
foreach suffix $vt_suffixes {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$suffix
  }
}

# cells kept out of synthesis and repair
# DFFHQx4 and DFFLQx4 have no scan twin, and the set/reset flop has no scan form.
set dont_use_layout {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set dont_use_synthesis [concat $dont_use_layout SDF*]

# scan twins of the plain flops
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# Hold padding uses the delay cells on the fastest threshold alone. Their delay grows least from
# the fast corner to the slow one, so a hold fix at FF costs the least setup at SS.
set hold_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}

# The largest cell goes in first, which keeps the count of cells down, but not on the paths from
# input ports: there its coarse step would cost setup, so those get the finer cells only.
proc repair_hold {args} {
  set inputs {}
  foreach port [get_ports -quiet * -filter "direction == input"] {
    if {[get_property $port is_clock] || [string match scan_* [get_name $port]]} continue
    set net [[sta::sta_to_db_port $port] getNet]
    if {$net eq "NULL"} continue
    lappend inputs [$net getName]
    foreach iterm [$net getITerms] {
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend inputs [[$output getNet] getName]
      }
    }
  }
  set_dont_use [concat $::dont_use_layout BUF*]
  unset_dont_use [lindex $::hold_cells end]
  set_dont_touch [get_nets $inputs]
  repair_timing -hold {*}$args
  unset_dont_touch [get_nets $inputs]
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args
  unset_dont_use [get_lib_cells BUF*]
  set_dont_use $::dont_use_layout
}
