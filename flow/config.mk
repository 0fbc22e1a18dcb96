export DESIGN_NAME = wfp_chip
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/wfp_flow.sdc
# the hooks after the tree read the SDC again, and SDC_FILE is unset by then
export WFP_FLOW_SDC = $(SDC_FILE)
export WFP_CONSTRAINTS = $(PROJECT_DIR)/constraints

export NUM_CORES = 8

# kit SRAM views, all three corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# the stock flow repairs a single corner unless both are named
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
# no generic ABC pass inside synth: its fast mapping ran before the adders' carry networks reached
# the cell mapping and left a 40-bit accumulate 28 cells deep (3.2 ns at the slow corner without
# wires, against 14 levels in the Kogge-Stone network ahead of it); without it a lane's worst
# register-to-register path fell from 4.58 to 4.11 ns and its accumulate paths by 0.59 ns, for 10%
# more lane area (run record r23)
export SYNTH_ARGS = -noabc

# booth multipliers and Kogge-Stone adders: the lanes, filter and solver are multiplier chains
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ABC otherwise takes input pads for buffers
export DONT_USE_CELLS = sg13g2_IOPad*

# floorplan: the core is square and sized for 52% of cells and macros at the floorplan
# (2.041 mm2 with scan flops and ties, run record r08: 1981 um); each side adds a 40 um ring gap,
# the 180 um I/O cell, the 70 um bond pad and the 70 um seal ring
CORE_SIDE ?= 1981
export DIE_AREA = 0 0 $(shell expr $(CORE_SIDE) + 720) $(shell expr $(CORE_SIDE) + 720)
export CORE_AREA = 360 360 $(shell expr $(CORE_SIDE) + 360) $(shell expr $(CORE_SIDE) + 360)
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE = 70
export FOOTPRINT_TCL = $(FLOW_DIR)/pad.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export DONT_BUFFER_PORTS = 1

# scan flops go in before the power grid, since scan_replace crashes once the grid exists
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_ends.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl

export MACRO_PLACE_HALO = 40 40
# under a name of its own, since the placement stage erases the floorplan's variables
export WFP_MACRO_HALO = $(MACRO_PLACE_HALO)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
# timing-driven global placement: the worst paths of r22 at global route run through wires that
# placement spread without regard to slack (review table, row F2)
export GPL_TIMING_DRIVEN = 1
# not routability-driven: its cell inflation (+9.5% in r23) spread the band's units over the upper
# SRAM strip, where r23's worst path at global route crossed the strip three times through its 60 um
# channel; global route used 22% of its resources with no overflow in r22 and r23
export GPL_ROUTABILITY_DRIVEN = 0
# the zones are sized for a density of 0.70; at 0.60 the placer spread the band's units over the
# strips (run record r11)
export PLACE_DENSITY = 0.70

# scan chains are stitched by location once the cells have places, so that the placement repair
# buffers the scan enable and the longer links
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_keep.tcl
# the raw banks' BIST stages are fenced along their pin edges first (run record r28), and with each
# its read register of the capture unit, bank=register (run record r29)
export WFP_BIST_FENCES = raw_bank0 raw_bank1
export WFP_FENCE_READ_REGS = raw_bank0=u_capture.raw0_dout_reg raw_bank1=u_capture.raw1_dout_reg
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl

# repair_timing at placement leaves chains of rebuffer cells on some paths; a hook takes them out.
# The scan-out drivers are kept through that repair, and freed by the hook after it
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/scan_keep.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/unbuffer.tcl

# the root muxes select clocks ahead of any reference pin, where report_checks -from never ends
export SKIP_REPORT_METRICS = 1

# clock tree, routing and finishing
include $(FLOW_DIR)/config_cts.mk
include $(FLOW_DIR)/config_route.mk
