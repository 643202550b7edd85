# Netlist of a layout stage for the equivalence check
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# The scan chains end on outputs that the RTL ties low, so these ports come
# off this copy as they come off the reference. The top holds its
# feed-through nets with dont_touch, which is lifted here in this session
# only, since the database is not written back.
set removed 0
foreach bterm [$block getBTerms] {
  regsub {\[[0-9]+\]$} [$bterm getName] {} port
  if {$port in $::env(EQUIV_REMOVED_PORTS)} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "equivalence: $removed port bits removed"

# taps, fill and decaps carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
