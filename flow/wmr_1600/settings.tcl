# ============================================================================
# settings.tcl : repair settings of the top at 625 ps
# ============================================================================

# Read by flow/wmr/setup.tcl for the grade's top (LEVEL_SETTINGS).

# Inputs keep the common hold margin alone.  The extra 15 ps of the
# released top cost the video and scan inputs hold buffers that the
# absolute input budget of 270 ps no longer leaves room for at 625 ps: the
# flat check read scan_in to the tiles' chain heads at -22.6 ps and the
# video input stage s0 at 26.6 ps with it.
set port_hold_margin 0

# The flat check times ports from the mean clock arrival of all registers,
# the tiles' included, which lies about 30 ps later at FF than the top's
# own, so the video and scan outputs took -9.9 ps of hold there.
set port_output_hold_margin 25

# Slack beyond the target goes back to area, at a lower price of the
# period, since the repairs at 625 ps took the top from 62.3% to 63.9%
# utilization against 63.0% (runs/grade_top.rst).
set setup_margin     0
set level_opt_config {-spend_slack 1 -area_per_period 0.3}
