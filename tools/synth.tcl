# rcs synthesis

# take the output folder, then the RTL files
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out
set_thread_count $::env(NUM_CORES)

# read libraries and wires
foreach lib $::env(LIB_FILES) { read_liberty $lib }
set_dont_use $::env(DONT_USE_CELLS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(MACRO_LEF)
flow_source $::env(SET_RC_TCL)

# Registers keep their names and polarity, and constant or equal ones stay, so that the
# RTL check and the equivalence check pair them one to one.
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every gate keeps the path of its unit in its name, so that the floorplan can size its bands,
# while logic is still optimized across the units' borders.
set_keep_hierarchy -all -across

# Each scan output gets a tie cell of its own, which the stitch removes.
set_tie_cells -per_port

# read design and constraints
read_rtl -top $::env(DESIGN_NAME) {*}$sources
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep the bank clock gates, also one whose enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L"]

# synthesize and write
synthesize -stages $out/stages
write_netlist -flat -paths $out/$::env(DESIGN_NAME).v
write_register_record -flat $out/registers.tsv

# report
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 10 > $out/paths.txt
report_self_check > $out/self_check.txt
