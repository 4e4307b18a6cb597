# Extraction runs in a session of its own, because extract_parasitics drops the router's patch
# wires from the database that it reads, and a later detailed_route then stops on them (DRT-1010).
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
