# Extraction for the timer

# The router's extraction reaches its timer only with -for_timing, so every
# report and view on routed wires extracts here.
extract_parasitics -ext_model_file $extraction_rules -for_timing
