# Extraction leaves its segments in the database, and a database written after it lost wires in the GDS and
# showed min-area faults on M2, so this session writes none.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
