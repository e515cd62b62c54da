set_thread_count $env(THREADS)
read_lef $env(TECH_LEF)
foreach file $env(CELL_LEFS) {
    read_lef $file
}
read_db $env(VIEW_DB)

# The kit has one set of extraction rules, so every corner's file comes from the same extraction.
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(VIEW_FILE)
