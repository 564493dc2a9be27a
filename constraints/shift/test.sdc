# Test inputs in scan shift mode

# Hold every register on its scan input, so that only the chains are timed
set_case_analysis 1 [get_ports scan_en]

# Hold the reset synchronizers bypassed, so that the reset ports drive the resets directly
set_case_analysis 1 [get_ports scan_mode]
