# Barred cells

# The floorplan and the placement repair steps size and buffer without the flow's list of barred cells,
# which let thousands of INVxp33 in; this sets the list ahead of them.
set_dont_use $::env(DONT_USE_CELLS)
