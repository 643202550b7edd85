# Technology, cells and macros, at the slow corner unless the stage names
# its corners (slow, typical, fast) in the variable corners
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

if {![info exists corners]} {
  set corners slow
}
set corner_libraries {slow LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env([dict get $corner_libraries $corner]) {
      read_liberty -corner $corner $library
    }
  }
} else {
  foreach library $::env([dict get $corner_libraries $corners]) {
    read_liberty $library
  }
}
