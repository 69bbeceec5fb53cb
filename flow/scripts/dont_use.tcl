# The stock step repairs timing without the list of cells that are kept out,
# so the list is set ahead of it.
set_dont_use $::env(DONT_USE_CELLS)
