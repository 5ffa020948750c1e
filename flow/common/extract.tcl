# Extraction of routed wires

# Extract the routed wires and time with them
# One extraction model serves both corners, which differ in the cells.
# Extraction reorders the wires in memory, and the router cannot read some of
# the reordered wires at off-grid pins back (DRT-1010), so a stage extracts
# only after it has saved its database.
proc extract_routed {spef} {
  global platform_dir corners

  # Use the technology LEF's cut resistances
  # The platform's setRC.tcl writes 2 ohm for Via1 to Via4 into the database
  # for its wire estimates, a tenth of the LEF's 20 ohm.
  set tech [[ord::get_db] getTech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Report timing and electrical misses
proc report_routed {title} {
  puts "== $title"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
