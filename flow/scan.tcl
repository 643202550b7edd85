# Scan flip-flops after the floorplan and scan chains after placement

# DFFHQN and SDFH share D, CLK and QN, and SDFH adds SE and SI. With SE low it
# stores D as DFFHQN does. The masters differ in pins, so each flop is made
# anew under its own name on the same nets.
proc swap_scan_flops {enable_port exclude} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  if {$swapped == 0} {
    error "scan: no flip-flop to swap"
  }
  puts "scan: $swapped flip-flops swapped for scan flip-flops"
}

# Chains are cut from the flops sorted south to north, so each chain holds a
# band of the core, and run west to east through that band in columns that
# alternate up and down. SDFH has only QN, so every stage inverts. Chain k
# takes the port bits first_bit + k. Where a clock port is named, only the
# flops on that clock join, so that no chain crosses between clocks. A region
# height, if given, splits a band into regions of that height, which the chain
# takes one after the other from the south, so that flops far apart in one
# column are not joined back and forth. The southmost region is split at its
# middle column, and its eastern half comes last, so that the chain starts
# and ends there, near the scan ports.
proc stitch_scan_chains {input_port output_port chain_count column_width {first_bit 0} {clock_port ""} {region_height 0}} {
  set block [ord::get_db_block]
  set column_dbu [expr {round($column_width * [$block getDbUnitsPerMicron])}]
  set region_dbu [expr {round($region_height * [$block getDbUnitsPerMicron])}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {$clock_port ne "" && [clock_source $inst] ne $clock_port} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    set band {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set column [expr {$x / $column_dbu}]
      set height [expr {$column % 2 ? -$y : $y}]
      set region [expr {$region_dbu > 0 ? $y / $region_dbu : 0}]
      lappend band [list $inst $column $height $region]
    }
    set band [lsort -integer -index 2 $band]
    set band [lsort -integer -index 1 $band]
    set band [lsort -integer -index 3 $band]
    set south [lsearch -all -inline -integer -index 3 $band 0]
    if {[llength $south] < [llength $band]} {
      set middle [lindex $south [expr {[llength $south] / 2}] 1]
      set first {}
      set last {}
      foreach flop $south {
        if {[lindex $flop 1] <= $middle} {
          lappend first $flop
        } else {
          lappend last $flop
        }
      }
      set band [concat $first [lsearch -all -inline -integer -index 3 -not $band 0] $last]
    }

    set bit [expr {$first_bit + $chain}]
    set net [[$block findBTerm "$input_port\[$bit\]"] getNet]
    foreach flop $band {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }
    connect_scan_output $block "$output_port\[$bit\]" $net
    puts "scan: chain $bit holds [llength $band] flip-flops"
  }
}

# The clock port behind a flop's clock pin, through buffers and clock gates
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The RTL ties each scan output low, by a tie cell behind a port buffer. The
# buffer stays and takes the chain's last QN, and a tie cell left without
# loads goes.
proc connect_scan_output {block port net} {
  set port_net [[$block findBTerm $port] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $port_net
    set bterm [$block findBTerm $port]
    $bterm disconnect
    $bterm connect $net
  }
  remove_unloaded_tie $tie_net
}

proc remove_unloaded_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
