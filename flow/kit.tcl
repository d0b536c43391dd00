set platform $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeregfile_32x46 fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeram7_64x256}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $platform/lef/$macro.lef
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}

# liberty by corner, each threshold voltage; the macros have one typical view for both
proc corner_libs {corner} {
  global platform macro_libs
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return [concat $libs $macro_libs]
}

proc read_kit_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# the corners of a session: slow (SS) for setup, fast (FF) for hold; the stages load both, a session that
# must read as sign-off reads one corner loads that one alone
set kit_corner_libs {slow SS fast FF}
proc read_kit_timing {{corners {slow fast}}} {
  global platform kit_corner_libs
  source $platform/liberty_suppressions.tcl
  # the fast XOR tables carry arcs that the slow ones lack, and both corners read the same macro views
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs [dict get $kit_corner_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  set ::kit_corners $corners
}
