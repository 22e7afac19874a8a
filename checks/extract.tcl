# Parasitics of one routed level for the flat timing sessions

set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_db $database
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# layer resistances
# A stage database written before the platform's layer values were set (the
# second ECO slice's) has none, and the extraction then guessed every layer's
# resistance 31 to 42% high, which read that slice's accumulate loop 8.9 ps
# worse in flat timing. Such a database gets the values that the layout
# stages set, in the Liberty's units.
proc bare_layers {} {
  set bare {}
  foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
    if {[[[ord::get_db_tech] findLayer $name] getResistance] <= 0} {
      lappend bare $name
    }
  }
  return $bare
}
# The platform's values are kilohm and femtofarad a micron of wire and kilohm
# a cut, and the database keeps ohm a square, picofarad a square micron and
# ohm a cut. Its set_layer_rc is not sourced here, because a Liberty read
# only for its units moved the extraction of a database that had them too.
if {[llength [bare_layers]]} {
  set tech [ord::get_db_tech]
  set handle [open $platform_dir/setRC.tcl]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> name resistance capacitance]} {
      set layer [$tech findLayer $name]
      set width [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
      $layer setResistance [expr {$resistance * 1000.0 * $width}]
      $layer setCapacitance [expr {$capacitance / $width / 1000.0}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name resistance]} {
      [$tech findLayer $name] setResistance [expr {$resistance * 1000.0}]
    }
  }
  close $handle
  puts "extract: the platform's layer values set in $database, which had none"
}
if {[llength [bare_layers]]} {
  puts "extract: FAIL, no resistance for [join [bare_layers] { }] in $database"
  exit 1
}

# ASAP7 has one set of extraction rules, so the same file serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
puts "extract: [file size $spef] bytes in $spef"
