# Prefetch cache top, functional mode
source constraints/boreray_dpc.flow.sdc

# Hold scan off and let the clock gate divide the control clock
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
