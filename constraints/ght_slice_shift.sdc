# The core clock shifts at 10 ns.
set clk_period 10000

# Scan enable is high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
