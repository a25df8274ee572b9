# Slow corner for setup and fast for hold. The SRAMs have one typical view, read into both.
proc read_corner_libraries {} {
  global platform
  set lib_dir $platform/lib/NLDM
  define_corners SS FF
  foreach corner {SS FF} {
    foreach vt $::env(VT_LIST) {
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] end]
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}
