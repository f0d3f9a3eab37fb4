# Slack that the round on extracted wires aims for, in ps; ends within it are left alone
set setup_margin 5
set hold_margin 3
