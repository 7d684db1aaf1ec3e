# ==============================================================================
# spef.tcl                    Parasitics of the routed block at one corner
# ==============================================================================
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# The technology LEF has no cut resistance. Sign-off takes the platform's RC
# settings in ohms, with V9 as V8, and so does this extraction.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit has one set of RC rules, which serves as the maximum at the slow
# corner and as the minimum at the fast one.
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
