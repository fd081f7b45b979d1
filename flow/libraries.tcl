set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# slow corner views, and the fast ones too from the clock tree on
if {![info exists corners]} {
  set corners SS
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt [concat $::env(PLACE_VT) [expr {[info exists ::eco_vt] ? $::env(ECO_VT) : {}}]] {
      read_liberty {*}$corner_option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]] 0]
    }
  }

  # the SRAMs have a typical view only, read at both corners
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
}

# once the design is linked
proc prepare_timing {} {
  # the platform bars the fractional drive strengths, repair must not add clock
  # gates, and SLVT comes only from the budgeted swap
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* *_ASAP7_75t_SL}]

  source $::env(PLATFORM_DIR)/setRC.tcl
  read_sdc $::env(FLOW_DIR)/flow.sdc
}
