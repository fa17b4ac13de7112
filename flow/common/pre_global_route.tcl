# Before global routing: layer capacities and the setup margin of the repair after it

# The floorplan step stores FASTROUTE_TCL's layer adjustments in the database, so a change to them
# takes effect only when they are applied again here.
source $::env(FASTROUTE_TCL)

set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_GRT)
