# ASAP7 views for jibe_sq on the seven-layer stack

set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set lib_dir $platform_dir/lib/NLDM
set tech_lef [setting_from_env PLATFORM_TECH_LEF $kit_dir/asap7_tech_m7.lef]
set cell_lefs [setting_from_env SC_LEF_FILES [lmap vt {L SL} {
  string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}]]
set macro_lefs [setting_from_env MACRO_LEF_FILES [lmap bank {fakeregfile_32x46 fakeregfile_64x64} {
  string cat $platform_dir/lef/$bank.lef
}]]
set macro_libs [setting_from_env MACRO_LIB_FILES [lmap bank {fakeregfile_32x46 fakeregfile_64x64} {
  string cat $lib_dir/$bank.lib
}]]

proc kit_libs {process} {
  set files {}
  foreach tag {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files {*}[glob $::lib_dir/asap7sc7p5t_${group}_${tag}_${process}_nldm_2*.lib*]
    }
  }
  return $files
}

# technology and cells
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Scripts that only look at the layout leave the timing views out.
if {[info exists layout_views_only] && $layout_views_only} {
  return
}

# corners
# The banks have a typical view only, which every corner shares. The flow
# repairs at the slow and fast corners, and checks may add the typical one.
suppress_message STA 1212
suppress_message STA 1140
if {![info exists timing_corners]} {
  set timing_corners {slow fast}
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set corner_libs [setting_from_env [string toupper $corner]_LIB_FILES [kit_libs $process]]
  foreach lib [concat $corner_libs $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# cells kept out of repairs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# wire parasitics
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
foreach {via resistance} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03} {
  set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -layers {M2 M3}
set_wire_rc -clock -layer M5
