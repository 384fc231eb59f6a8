# After the power grid of cianjur_pf

# Stop on any supply pin or strap that the grid leaves unconnected
check_power_grid -net VDD
check_power_grid -net VSS
