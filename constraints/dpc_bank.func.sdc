# Cache bank, functional mode
source constraints/dpc_bank.flow.sdc

# Hold scan off in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
