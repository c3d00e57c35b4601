# EXTRACTION IN A SESSION OF ITS OWN
# Extracts a routed database with the platform's rules and writes the
# nominal SPEF. The extractor puts every wire of the database it reads in
# path order and drops the router's patch shapes, so a stage that must keep
# its wires as the router left them extracts a copy here, in a session of
# its own. Needs EXTRACT_ODB, EXTRACT_SPEF and RCX_RULES.
foreach variable {EXTRACT_ODB EXTRACT_SPEF RCX_RULES} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "eco_extract: $variable is not set"
  }
}
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)] || [file size $::env(EXTRACT_SPEF)] == 0} {
  error "eco_extract: no SPEF written to $::env(EXTRACT_SPEF)"
}
