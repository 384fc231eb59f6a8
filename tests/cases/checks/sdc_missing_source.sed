# Source a helper that does not exist, below the title
1a source constraints/port_budgets.tcl
