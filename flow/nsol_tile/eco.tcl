# nsol_tile ECO settings

# Repair on extracted parasitics aims this far (ps) above the target, for the difference between
# the flow's extraction and sign-off's.
set eco_margin 5
