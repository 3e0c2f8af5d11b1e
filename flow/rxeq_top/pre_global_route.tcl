# repair margins (ps) for the stock repair after global routing
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
