# Liberty views of each corner
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach file $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $file
  }
}
