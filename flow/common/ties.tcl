# Shared tie cells: each constant net gets one tie cell for every group of up
# to $tie_fanout macro pins that lie within $tie_span of each other. Synthesis
# leaves one tie cell per constant, and the repair would give every load its
# own, which put 1,389 cells on the SRAM pin edges of a slice. This runs
# before global placement, with only macros and taps placed. Each tie is put
# on a free site in the pin channel beside its pins and kept there, because
# the placer does not pull a cell towards the pins of a constant net. Loads
# of standard cells and ports stay on the first tie.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr {round($tie_span * $dbu)}]
set offset [expr {round(($macro_halo + 0.5) * $dbu)}]

# Rows, and the sites that placed cells already take in each. The pin
# channels have no rows, and the mouths of the channels are kept for the hold
# buffers and wires of the pins, so ties go beside them.
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach entry $rows {
    lassign $entry row_y row
    if {$row_y + [[$row getBBox] dy] > [$box yMin] && $row_y < [$box yMax]} {
      dict lappend taken $row_y [list [$box xMin] [$box xMax]]
    }
  }
}

# the free site nearest x in the rows nearest y that reach x, searched outwards
proc free_tie_site {x y width} {
  upvar rows rows taken taken
  set candidates {}
  foreach entry $rows {
    lassign $entry row_y row
    set row_box [$row getBBox]
    if {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax]} {
      lappend candidates [list [expr {abs($row_y - $y)}] $row]
    }
  }
  foreach candidate_row [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate_row 1]
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set pitch [$row getSpacing]
    set origin [$row_box xMin]
    set site [expr {$origin + round(double($x - $origin) / $pitch) * $pitch}]
    set used [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    for {set step 0} {$step < 100} {incr step} {
      foreach left [list [expr {$site + $step * $pitch}] [expr {$site - $step * $pitch}]] {
        if {$left < $origin || $left + $width > [$row_box xMax]} {
          continue
        }
        set free 1
        foreach span $used {
          if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          dict lappend taken $row_y [list $left [expr {$left + $width}]]
          return [list $left $row_y [$row getOrient]]
        }
      }
    }
  }
  error "ties: no free site near $x $y"
}

set ties {}
foreach inst [$block getInsts] {
  if {[string match $tie_cells [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}

set tie_count 0
set shared_nets {}
foreach tie $ties {
  set master [$tie getMaster]
  foreach iterm [$tie getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set output $iterm
    }
  }
  set net [$output getNet]

  # loads by macro, or among the standard cells, in the order of their y
  set groups [dict create]
  foreach load [$net getITerms] {
    if {$load eq $output} {
      continue
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$load getAvgXY] found x y
      dict lappend groups [$inst getName] [list $y $x $load]
    }
  }

  foreach key [dict keys $groups] {
    set loads [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $key]]]

    # chunks of nearby loads
    set chunks {}
    set chunk {}
    foreach load $loads {
      lassign $load y x
      if {[llength $chunk] > 0} {
        lassign [lindex $chunk 0] first_y first_x
        if {[llength $chunk] >= $tie_fanout || $y - $first_y > $span || abs($x - $first_x) > $span} {
          lappend chunks $chunk
          set chunk {}
        }
      }
      lappend chunk $load
    }
    lappend chunks $chunk

    foreach chunk $chunks {
      set sum_x 0
      set sum_y 0
      foreach load $chunk {
        lassign $load y x
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $chunk]}]
      set y [expr {$sum_y / [llength $chunk]}]

      # a start outside the macro's halo, on the pins' side
      set box [[$block findInst $key] getBBox]
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $offset - [$master getWidth]}]
      } else {
        set x [expr {[$box xMax] + $offset}]
      }

      set name "tie_shared_$tie_count"
      incr tie_count
      set new_tie [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block "${name}_net"]
      lassign [free_tie_site $x [expr {$y - [$master getHeight] / 2}] [$master getWidth]] site_x site_y orient
      $new_tie setOrient $orient
      $new_tie setLocation $site_x $site_y
      $new_tie setPlacementStatus FIRM
      [$new_tie findITerm [[$output getMTerm] getName]] connect $new_net
      foreach load $chunk {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $new_net
      }

      # The repair would split a shared tie net again.
      $new_net setDoNotTouch 1
      lappend shared_nets $new_net
    }
  }

  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

global_connect
puts "shared tie cells: $tie_count for [llength $ties] constant nets"
