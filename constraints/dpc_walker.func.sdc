# Walker and launch gate, functional mode
source constraints/dpc_walker.flow.sdc

# Hold scan off in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
