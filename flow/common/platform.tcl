# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set flavors {R L SL}                         ;# RVT, LVT and SLVT cells
set tap_master TAPCELL_ASAP7_75t_R

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Liberty files of one corner (ss, tt or ff) for every flavor
proc corner_libs {corner} {
  set tag [dict get {ss SS tt TT ff FF} $corner]
  set files {}
  foreach flavor $::flavors {
    set vt ${flavor}VT
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

proc read_technology {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $::flavors {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
}

proc read_corner {corner} {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

# Cells that repair and resizing may not pick. Scan flops and clock gates come
# only from synthesis and the scan swap, and DFFHQx4 has no scan twin.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
}

# Wire values for estimates
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  # Clock nets are kept on M5 and above, which the platform's average overstates.
  set_wire_rc -clock -layer M5
}

# Every core supply pin to VDD and VSS
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc full_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

# SRAM views: the platform ships a typical Liberty only
proc read_sram_views {} {
  read_lef $::platform_dir/lef/fakeram_256x64.lef
  read_liberty $::lib_dir/fakeram_256x64.lib
}
