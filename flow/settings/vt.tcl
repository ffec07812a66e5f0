# Threshold-voltage recovery settings

# Modes and corners checked, each mode in a session of its own
set vt_modes {func shift mbist}
set vt_corners {SS FF TT}

# Cells before the inputs of these hardened blocks keep their threshold voltage. A block's view
# checks setup at its pins against its own short paths, which allow more than its budget, and
# swaps on the spine took the slice inputs from about 600 to 700.6 ps at SS against the
# 680 ps budget (run 062).
set vt_fixed_block_inputs {acl_slice}

# Moves by threshold-voltage suffix. An LVT cell goes to RVT and an SLVT cell to LVT, one step
# per cell and run.
set vt_moves {L R SL L}

# Margins kept at every corner in every mode: setup as the setup ECO's, hold as the hold ECO's.
# An endpoint already under a margin before the stage keeps its own figure instead.
set vt_setup_margin_ps 5
set vt_hold_margin_ps 6

# An RVT cell is weaker than its LVT twin, and with every LVT cell of the slice taken to RVT,
# 36 pins went over the 320 ps slew limit. Pins are held this far inside their slew and
# capacitance limits, as the ECO's slew repair holds them.
set vt_slew_margin_pct 5

# Pins read from the slew and capacitance report, tightest first. Before the stage, one pin of
# the slice and none of the top lie within the margin.
set vt_check_count 2000

# Batches from the largest setup slack through a cell down. With every LVT cell of 100 ps or
# more taken at once, the slice missed setup at SS by 87 ps on 338 endpoints, so the steps are
# small near the margin.
set vt_slack_levels_ps {200 120 80 50 30 20}

# Part of an RVT cell's delay that its LVT twin does not have: on the slice's 200 worst paths at
# SS the swapped cells took 1.34 times as long. A path under its margin gives back its slowest
# swapped cells until this estimate covers the shortfall.
set vt_delay_share 0.25

# Levels of logic kept as they are before a side input of a clock network, such as a clock
# mux's select, and searched for swapped cells before a miss that names none
set vt_fanin_levels 3

# Paths read in one pass. Passes that take back the cells of each missing path, and passes
# before the stage gives up.
set vt_path_count 100000
set vt_path_passes 4
set vt_revert_passes 20
