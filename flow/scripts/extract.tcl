set out $::env(LEVEL_DIR)

# extraction of the routed database, in a session of its own, since it drops the router's patches
# from the database that it reads
read_db $out/5_2_route.odb
source flow/scripts/platform.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/5_2_route.spef
