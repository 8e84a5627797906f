# Athenry-BPE functional mode

# Scan off
# Shift enable low, reset synchronizers and clock gates in their functional state.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] athenry_bpe.sdc]
