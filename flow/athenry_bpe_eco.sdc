# Athenry-BPE industrial revision, as the ECO reads it (scan_en and scan_mode free)

source [file join [file dirname [info script]] athenry_bpe.sdc]

# Industrial margins
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 1.0 [current_design]
