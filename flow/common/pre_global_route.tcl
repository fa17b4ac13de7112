# Setup margin of the repair after global routing
set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_GRT)
