# Top power grid: rails and M5 and M6 straps in the strip and the channels,
# and M7 straps over the whole die, which are the top's supply pins
set previous_stage floorplan
source flow/common/open.tcl
source flow/top/settings.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip and channels
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset [expr {$m7_pitch / 2}]

# The rails of the port columns beside the slices meet no other strap, so
# each column gets an M5 pair of its own, from the strip to the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set column_width [expr {$port_column_sites * [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set column_rows [expr {$column_width - $macro_halo}]
set column_offset [expr {($column_rows - 2 * $m5_width - $m5_spacing) / 2}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch [expr {$core_width - $column_rows}] -offset $column_offset -number_of_straps 2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m7_cut_pitch $m7_cut_pitch]

# Each slice's M6 straps, its supply pins, meet the M7 straps above them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_macro -halo $macro_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch [list $m7_cut_pitch $m7_cut_pitch]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Every M6 strap of every slice must take vias from the M7 straps above it.
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set cuts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getTechVia] eq "NULL" && [[$sbox getBlockVia] getBottomLayer] eq $m6} {
        dict lappend cuts $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set straps 0
set bare {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_macro} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "pdn: [$inst getName] is not in R0"
  }
  lassign [$inst getLocation] origin_x origin_y
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net_name [[[$inst getITerm $mterm] getNet] getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m6} {
          continue
        }
        incr straps
        set x0 [expr {[$box xMin] + $origin_x}]
        set y0 [expr {[$box yMin] + $origin_y}]
        set x1 [expr {[$box xMax] + $origin_x}]
        set y1 [expr {[$box yMax] + $origin_y}]
        set landed 0
        foreach cut [dict get $cuts $net_name] {
          lassign $cut cx0 cy0 cx1 cy1
          if {$cx0 < $x1 && $x0 < $cx1 && $cy0 < $y1 && $y0 < $cy1} {
            set landed 1
            break
          }
        }
        if {!$landed} {
          lappend bare "[$inst getName] [$mterm getName] at y [expr {$y0 / 1000.0}]"
        }
      }
    }
  }
}
puts "pdn: $straps slice supply straps, [llength $bare] without a via from M7"
if {$straps == 0 || [llength $bare] > 0} {
  error "pdn: slice supply straps without a via from M7: [lrange $bare 0 4]"
}

write_db $::env(LEVEL_DIR)/pdn.odb
write_def $::env(LEVEL_DIR)/pdn.def
