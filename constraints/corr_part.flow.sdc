source constraints/corr_part.func.sdc

# The flow leaves scan_en free, so that the shift paths are timed and their hold repaired.
unset_case_analysis [get_ports scan_en]

# scan_en reaches every flop, and a tester changes it slowly: its tree gets the whole period
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
