# Athenry-BPE industrial revision, scan shift mode

source [file join [file dirname [info script]] athenry_bpe_shift.sdc]

# Industrial margins
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 1.0 [current_design]
