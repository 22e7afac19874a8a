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
if {[llength [bare_layers]]} {
  read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*] 0]
  source $platform_dir/setRC.tcl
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
