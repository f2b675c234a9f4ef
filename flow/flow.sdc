source $::env(FUNC_SDC)

# TEST CONTROL
# The layout is timed in the functional mode with scan_en left free, so that
# repair buffers the enable and fixes hold along the chains, which the shift
# mode holds by case analysis.
unset_case_analysis [get_ports scan_en]
