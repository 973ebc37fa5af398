# scan_en held low
# The functional mode holds scan_en low by case analysis, which the power
# analysis does not follow. Left at the default activity, scan_en is high half
# the time, which opens every clock gate by its test enable and loads every
# scan flop from its chain neighbour.
set_power_activity -input_ports [get_ports scan_en] -activity 0 -duty 0
