# Reset inputs in scan shift

# Hold both resets inactive while the chains shift
# In shift the synchronizers are bypassed, so a reset pin would reach the units'
# reset registers, the register domain's copy of the core reset state and the
# gated port outputs with no register between. The test program keeps both pins
# high through every shift, so none of those paths is timed here.
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]
