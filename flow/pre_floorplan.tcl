# Before the floorplan of cianjur_pf

# Bar the listed cells before the floorplan's timing repair, which the stock step runs without them barred
set_dont_use $::env(DONT_USE_CELLS)
