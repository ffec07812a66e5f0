# ECO settings

# setup repair on extracted parasitics
set eco_setup_margin_ps 5
