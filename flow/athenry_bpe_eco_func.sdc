# Athenry-BPE industrial revision, functional mode

source [file join [file dirname [info script]] athenry_bpe_func.sdc]

# Industrial margins
# The base constraints are read unchanged, and only the hold uncertainty and
# the data-net slew limit are tightened for aging.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 1.0 [current_design]
