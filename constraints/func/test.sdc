# Test inputs in functional mode

# Hold scan shifting off, so that every register loads its functional data
set_case_analysis 0 [get_ports scan_en]

# Hold the reset synchronizers in use, since the bypass serves scan alone
set_case_analysis 0 [get_ports scan_mode]
