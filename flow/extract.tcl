# Parasitics of a routed database, in a session of its own
# Extraction takes the router's patches off the wires of the database in memory, so a
# session that goes on to write a database has it done here instead.
# EXTRACT_DB is the database, EXTRACT_SPEF the SPEF written.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(EXTRACT_DB)

# The cut layers get the platform's via resistances (setRC.tcl), which their LEF lacks.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
