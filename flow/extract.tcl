set_thread_count $::env(NUM_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance. Each takes the kit's figure per cut, in ohms, from the extract
# section of its Magic technology file, which sign-off's extraction applies too.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
