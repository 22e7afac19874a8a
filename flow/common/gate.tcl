# Landing gate on a placed level: constraints, macros and supplies

# Every object query of the constraints file must match something.
proc unmatched_queries {sdc_file} {
  set source [open $sdc_file]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set empty {}
  foreach query [regexp -all -inline {\[(?:get_ports|get_pins|get_cells|get_nets|get_clocks)[^\[\]]*\]} $text] {
    if {[catch {uplevel #0 [list subst $query]} objects] || [llength $objects] == 0} {
      lappend empty $query
    }
  }
  return $empty
}

proc layout_gate {folder sdc_file supply_nets} {
  set block [ord::get_db_block]
  set faults {}

  check_setup -unconstrained_endpoints > $folder/unconstrained.rpt
  set report [open $folder/unconstrained.rpt]
  set lines [lsearch -all -inline -not [split [string trim [read $report]] \n] {}]
  close $report
  if {[llength $lines] > 0} {
    lappend faults "unconstrained endpoints: [lindex $lines 0]"
  }

  foreach query [unmatched_queries $sdc_file] {
    lappend faults "constraint matches nothing: $query"
  }

  set core [$block getCoreArea]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
  foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    if {![$inst isFixed] || !$inside} {
      lappend faults "macro [$inst getName] not fixed inside the core"
    }
    foreach other $macros {
      set second [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend faults "macro [$inst getName] overlaps [$other getName]"
      }
    }
  }

  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && ([$iterm getNet] eq "NULL" || [lsearch -exact $supply_nets [[$iterm getNet] getName]] < 0)} {
        incr open_supplies
      }
    }
  }
  if {$open_supplies > 0} {
    lappend faults "$open_supplies supply pins on no supply net"
  }
  foreach net $supply_nets {
    if {[catch {check_power_grid -net $net} message]} {
      lappend faults "grid of $net: $message"
    }
  }

  set summary [open $folder/gate.txt w]
  foreach fault $faults {
    puts $summary "FAIL $fault"
  }
  puts $summary "[llength $faults] faults"
  close $summary
  foreach fault $faults {
    puts "gate: $fault"
  }
  return [llength $faults]
}
