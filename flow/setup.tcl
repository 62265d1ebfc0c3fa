set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set revision $::env(REV)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/$level.cfg.tcl

# liberty by corner
proc corner_liberty {corner} {
  global platform vt_flavors macro_masters
  set code [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt $vt_flavors {
    set flavor [dict get {L LVT R RVT SL SLVT} $vt]
    # The kit holds two versions of the fast RVT SIMPLE library, whose cells
    # overlap. Sign-off reads these versions, so repair sees its delays.
    dict for {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${code}_nldm_$version.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${code}_nldm_220123.lib
  }
  # the kit gives the register files one typical view, read last for its ns units
  foreach master $macro_masters {
    set kit $platform/lib/NLDM/$master.lib
    if {[file exists $kit]} {
      lappend files $kit
    } else {
      lappend files $::env(ABSTRACT_DIR)/${master}_$corner.lib
    }
  }
  return $files
}

proc read_physical {} {
  global platform vt_flavors macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef [macro_lef $master]
  }
}

proc macro_lef {master} {
  global platform
  set kit $platform/lef/$master.lef
  if {[file exists $kit]} {
    return $kit
  }
  return $::env(ABSTRACT_DIR)/$master.lef
}

proc read_timing {corner} {
  global platform
  foreach file [corner_liberty $corner] {
    read_liberty $file
  }
}
