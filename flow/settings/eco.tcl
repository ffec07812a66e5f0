# ECO settings

# setup repair on extracted parasitics
set eco_setup_margin_ps 5

# hold repair on extracted parasitics, in each mode, to this margin at SS and FF
set eco_hold_margin_ps 5
