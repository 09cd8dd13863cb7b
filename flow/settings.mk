# rcs flow settings

# design
export DESIGN_NAME = rcs
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export SDC_FILE = constraints/rcs_func.sdc
export SHIFT_SDC_FILE = constraints/rcs_shift.sdc
export MACRO_NAME = fakeregfile_128x64
export NUM_CORES = 8

# libraries, slow corner, LVT; the macro's last, since the first file sets the units
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export LIB_FILES = $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/fakeregfile_128x64.lib
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# Beside the platform's own list, bar the flops that have no scan twin (DFFHQx4, falling-edge
# and reset flops) and the latches. The RTL's ICGx1 instances stay, since placed cells are kept.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 2.16

# The outline fixed at RTL freeze: 6,517 um2 of cells, 5,618 um2 of macros and 208 um2 of taps
# at 54% utilization, 1.6 times as tall as wide.
export CORE_WIDTH = 118.692
export CORE_HEIGHT = 192.780
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export MACRO_HALO = 1.08
export MACRO_HALO_PINS = 3.0
export MIN_BAND_WIDTH = 4.32
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_SUPPLY_LAYER = M8
export MAX_SUPPLY_LAYER = M9

# floorplan bands, by instance path
export FIFO_MACROS = u_cmp_group_*/u_fifo/u_macro
export CHILD_MACROS = u_child_bank_*/u_sram/u_macro
export PARENT_MACROS = u_parent_bank_*/u_sram/u_macro
export PORT_CELLS = u_cmp_group_*
export CROSSBAR_CELLS = u_cmp_xbar/*
export CHILD_CELLS = u_child_bank_*
export CENTER_CELLS = u_chain_xbar/* u_rep_intake/* u_apb_regs/*
export PARENT_CELLS = u_parent_bank_* u_release_arb/*
export EAST_CELLS = u_release_arb/rel_*

# power grid
export PDN_RAIL_PITCH = 0.54
export PDN_STRAP_PITCH = 5.4
export PDN_STRAP_OFFSET = 0.3
export PDN_STRAP_WIDTH = 0.12
export PDN_STRAP_SPACING = 0.072
export PDN_TOP_PITCH = 10.8
export PDN_STACK_ROWS = 8
export PDN_TOP_WIDTH = 1.9
export PDN_SRAM_PITCH = 0.96

# placement
export PLACE_DENSITY = 0.62

# scan
export SCAN_CHAINS_CORE = 23
export SCAN_CHAIN_MAX = 500
export ASYNC_INPUTS = rst_n presetn

# fast corner and SLVT, for the clock tree and every later stage
export FAST_LIB_FILES = $(subst _SS_,_FF_,$(filter-out %fakeregfile_128x64.lib,$(LIB_FILES))) \
                        $(LIB_DIR)/fakeregfile_128x64.lib
export SLVT_SLOW_LIB_FILES = $(subst _LVT_,_SLVT_,$(filter-out %fakeregfile_128x64.lib,$(LIB_FILES)))
export SLVT_FAST_LIB_FILES = $(subst _LVT_,_SLVT_,$(filter-out %fakeregfile_128x64.lib,$(FAST_LIB_FILES)))
export SLVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# SLVT cells that repair must not use, and the delay cells that only hold repair may use
export LVT_ONLY_CELLS = *DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL HB*_SL
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# clock tree
export CLOCK_WIRE_LAYER = M5
export PORT_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export MACRO_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export CLOCK_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CLOCK_MAX_SKEW = 40

# Each clock is delayed at its port while its latest sink, as the placement estimates it at SS,
# stays within its figure here: 350 ps, the common figure, less 5 ps of margin, plus what the
# estimate runs over the routed tree (20 ps for clk, whose long wires it overrates, and none for
# pclk). A delay buffer adds about 14 ps.
export CLOCK_LATEST_TARGET = clk 365 pclk 345
export CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_L

# The neighbours' clock arrival at their port registers, which their trees are built to at SS,
# and what such a tree gives at FF (the plan's clock budget)
export NEIGHBOUR_ARRIVAL_SLOW = 350
export NEIGHBOUR_ARRIVAL_FAST = 205

# timing repair after the tree
export SETUP_MARGIN = 10
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export HOLD_MARGIN = 10

# routing
export ROUTING_ADJUSTMENT = 0.25
export ROUTE_TIME_LIMIT = 3600
export ECO_HOLD_MARGIN = 5

# Release 1.2 puts delay cells in front of each output's port buffer until the output holds by
# the margin. The plan, Port hold, derives the number of cells.
export PORT_HOLD_CELL = HB4xp67_ASAP7_75t_L
export PORT_HOLD_MARGIN = 5
export PORT_HOLD_CELLS_MAX = 4

# final layout; each row is filled with fillers of its own threshold voltage
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The platform ships no layout of the register file, so its cell stays empty in the GDS.
export GDS_ALLOW_EMPTY = fakeregfile_.*
