# Libraries, views and wire values shared by every stage of the top's layout

source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/checks.tcl
set platform [kit_dir]
set_thread_count $::env(TOP_THREADS)

# Kit and bank views, slow corner
read_kit_lef
read_lef $::env(BANK_VIEWS)/scache_bank.lef
read_kit_liberty SS
read_liberty $::env(BANK_VIEWS)/scache_bank_SS.lib
kit_dont_use

# Wires
source $platform/setRC.tcl
# The platform leaves M8 and M9 without resistance, which the grid's drop analysis refuses. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
