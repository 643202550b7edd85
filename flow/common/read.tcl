# Technology, cells and macros at the slow corner
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
