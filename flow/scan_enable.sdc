# SCAN ENABLE
# The flow leaves scan_en free, so that repair builds a buffer tree for its ten
# thousand loads. It needs no timing, because both sign-off modes hold it
# constant by case analysis.
unset_case_analysis [get_ports scan_en]
