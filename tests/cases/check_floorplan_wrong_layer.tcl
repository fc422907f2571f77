# Layout settings with signals allowed on M8

source [file join [file dirname [info script]] .. .. flow config.tcl]

# Let signals climb onto the supply layers
set routing(signal_top) M8
