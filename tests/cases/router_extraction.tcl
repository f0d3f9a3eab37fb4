# Bad input for the correlation check: the router's own extraction of the final database
read_db $::env(CASE_INPUT)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(CASE_SPEF)
