# Worst setup and hold slack over all path groups, and setup TNS, at each
# loaded corner
proc report_corners {label} {
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only}
      set slack [tcl::mathfunc::min {*}[regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]]
      puts "$label $corner [dict get {max setup min hold} $side] $slack"
    }
  }
  report_tns
}
