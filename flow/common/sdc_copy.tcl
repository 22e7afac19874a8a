# Run-time copies of a constraints file for the layout steps

# Writes the file without the lines that match one of the patterns and with
# the extra lines at its end, and returns the copy's path.
proc sdc_copy {source target patterns {extra {}}} {
  set input [open $source]
  set output [open $target w]
  foreach line [split [read $input] \n] {
    set keep 1
    foreach pattern $patterns {
      if {[string match $pattern $line]} {
        set keep 0
      }
    }
    if {$keep} {
      puts $output $line
    }
  }
  foreach line $extra {
    puts $output $line
  }
  close $input
  close $output
  return $target
}

# The layout steps time scan shift and capture in one mode. The enable is
# left free so that the chains get hold repair, and its own paths are false
# because the tester holds it for whole patterns. The extra lines carry what
# the shift mode sets tighter than the functional one.
proc layout_sdc {source target enable {extra {}}} {
  sdc_copy $source $target [list "*set_case_analysis*$enable*"] \
    [concat [list "set_false_path -from \[get_ports $enable\]"] $extra]
}
