# Layout hooks of laypnr, sourced by the layout settings of release 1.2 through LAYOUT_HOOKS

# The hold repair pads endpoints that already meet its margin narrowly. This option limits it to
# the endpoints that miss the margin.
set hold_repair_options {-hold_missed_only}
