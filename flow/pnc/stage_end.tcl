# Top detailed routing and stage end

# Route in detail on the top's layers, and return the router's violation count
proc route_in_detail {} {
  set drc_file $::env(RESULTS_DIR)/drc.rpt
  detailed_route -output_drc $drc_file \
    -bottom_routing_layer $::env(PNC_MIN_ROUTING_LAYER) -top_routing_layer $::env(PNC_MAX_ROUTING_LAYER) -verbose 1
  return [count_markers $drc_file]
}

# Save the stage's database and DEF
proc save_stage {} {
  write_db  $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).odb
  write_def $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).def
}
