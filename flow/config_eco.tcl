# ECO settings

# Kept apart from the stage settings, whose content the base stages' stamps
# hold, so that the base layout is not built again for them.

# New cells and nets take this prefix; the patch script gives the same one.
set eco(prefix) eco_
set eco(tie_low) TIELOx1_ASAP7_75t_L
set eco(tie_high) TIEHIx1_ASAP7_75t_L
# Base pins of a removed register's loads share a tie within this distance (um)
set eco(tie_share_distance) 20
set eco(tie_share_loads) 8
set eco(place_rounds) 30
# Taps on the base's repeater trees: a new cell's input takes a copy of its
# base net whose nearest pin is at least retap_gain um nearer; a copy of the
# other polarity, through a new inverter, must be retap_inverter_gain um
# nearer than the best copy of the same polarity; retap_inverters of them at
# most; retap_family nets of a tree looked at; retap_rounds of taps and
# placement
set eco(retap_gain) 10
set eco(retap_inverter_gain) 40
set eco(retap_inverters) 12
set eco(retap_inverter) INVx2_ASAP7_75t_L
set eco(retap_family) 64
set eco(retap_rounds) 2
# Margins of the repair on extracted wires, as after routing in the route stage
set eco(setup_margin) 15
set eco(hold_margin) 0
# Cells added or moved in all, by the statement of work; a larger
# value from ECO_MAX_CHANGED serves only to judge a patch that is over it
set eco(max_changed) [setting_from_env ECO_MAX_CHANGED 300]
# Setup repair of the patch by sizing, pin swaps and threshold swaps alone
set eco(setup_moves) size,swap,vt_swap
# Rounds of repair and routing at most
set eco(repair_rounds) 2
# Routing again of the nets that a round's markers name, times at most
set eco(marker_rounds) 3
# Remove the base cells that drive nothing once the patch is in (1), or leave
# them with open outputs (0), so that only the registers that the next
# stepping no longer has leave the base's placement
set eco(sweep) 0
# Threshold swaps on the last round's extracted wires: batches of cells on
# the paths that miss setup, rounds at most, and the hold slack (ps) that no
# swap may take the design below
set eco(close_batch) 20
set eco(close_rounds) 30
set eco(close_hold_margin) 2
