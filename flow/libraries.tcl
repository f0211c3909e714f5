set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set memories {fakeram7_256x32 fakeram7_64x256}

proc read_physical {} {
  global platform vt_tags memories
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach memory $memories {
    read_lef $platform/lef/$memory.lef
  }
}

# slow is SS 0.63 V 100 C, fast is FF 0.77 V 0 C
proc read_timing {corners} {
  global platform vt_names memories
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS fast FF typical TT} $corner]
    foreach vt $vt_names {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib.gz
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach memory $memories {
      read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
    }
  }
  source $platform/liberty_suppressions.tcl
}

proc read_constraints {} {
  global platform
  read_sdc constraints/flow.sdc
  source $platform/setRC.tcl
}

# the platform's list without SDF*, so that the scan flops can be sized, and DFFHQx4, which has no scan twin
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}
}
