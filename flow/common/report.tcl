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

# Supply pins of placed cells and macros that are on no net
proc count_unconnected_supplies {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}
