# PARASITIC EXTRACTION OF A ROUTED DATABASE
# OpenRCX takes a via's resistance from its cut layer, which the technology LEF leaves at
# zero. The cut resistances here are the platform's own (its setRC.tcl, in kilohms there);
# V9, which the platform leaves out, takes V8's.
# extract_parasitics drops the detailed router's patches from the database in memory, so
# a stage writes its database before it extracts, or extracts in a session of its own.
proc extract_routed {spef} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
}
