# Parasitics of the top's own nets for flat timing: extracted once the top is
# routed, estimated from its global routes or its placement before that

foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(TOP_ESTIMATE) {
  extracted {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(TOP_SPEF)
  }
  global_routing {
    estimate_parasitics -global_routing -spef_file $::env(TOP_SPEF)
  }
  placement {
    estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
  }
  default {
    error "unknown estimate $::env(TOP_ESTIMATE)"
  }
}
report_parasitic_annotation
