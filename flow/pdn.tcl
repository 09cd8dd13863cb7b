# rcs power grid

source flow/common.tcl
load_stage floorplan

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the standard cell grid
set rail $::env(PDN_RAIL_PITCH)
set strap $::env(PDN_STRAP_PITCH)
set top $::env(PDN_TOP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins $::env(MAX_SUPPLY_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_STRAP_WIDTH) -spacing $::env(PDN_STRAP_SPACING) \
    -pitch $strap -offset $::env(PDN_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap -offset 0.513

# The M8 straps sit between the M6 pairs, one net in each 5.4 um period, so that the stacked
# vias from M5 leave M6 free of the other net's straps.
set top_width $::env(PDN_TOP_WIDTH)
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$top / 2 - $top_width}] -pitch $top \
    -offset [expr {2.75 - ($top_width - 1.6) / 2}]
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top / 2 - $top_width}] -pitch $top \
    -offset [expr {2.75 - ($top_width - 1.6) / 2}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 carries signals, so M8 meets the grid by via stacks from M5 through M6 and M7. Their V6
# cuts need a wider pitch than the generated one to keep the deck's spacing, and the V8 cuts
# between M8 and M9 likewise. A stack has at most eight rows of cuts, because its M6 pad may be
# no taller than 0.64 um, and its V7 cuts then line up with the V6 cuts whose M7 enclosure they
# need.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(PDN_STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap each SRAM's M4 supply stripes on M5, and join those straps to M8 by stacks like the
# core's. The core's M5 straps stop at the macros, so without the stacks a macro's current would
# run out sideways on M6 to reach M8.
define_pdn_grid -name sram -macro -cells $::env(MACRO_NAME) -voltage_domains CORE \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_SRAM_PITCH) -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(PDN_STACK_ROWS)

pdngen -failed_via_report $reports/pdn_failed_vias.rpt

# check the grid
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/pdn_$net.rpt
}

save_stage pdn
save_def pdn
