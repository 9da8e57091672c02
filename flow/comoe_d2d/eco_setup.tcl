# Timing ECO settings of the top

# Hold at the ports counts from the mean clock arrival, and the flow finds a
# different register for it than sign-off does (top-16: hold_flit[179] at
# 473.9 ps against entry_flit[607] at 468.4 ps at FF), so the flow read
# mesh_in_valid into same_stream[6][7] at +6.9 ps where sign-off reads +1.4 ps.
# The swap target keeps 2 ps of hold at FF at sign-off and in flat timing. It
# adds those 5.5 ps and 1 ps for the spread between builds.
set eco_hold_target 9
