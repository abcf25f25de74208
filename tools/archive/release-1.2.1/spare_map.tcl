# gatesyn script: maps the function module of a metal-only ECO onto the spare cell types
# MAP_INPUT, MAP_OUTPUT and MAP_CELLS come from scripts/eco_spares.py
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 1
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_dont_use -quiet {sg13g2_*}
unset_dont_use $env(MAP_CELLS)
read_rtl -top spare_patch $env(MAP_INPUT)
synthesize -goal area -effort $env(MAP_EFFORT)
write_verilog $env(MAP_OUTPUT)
