PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_COPIES := $(WORK_HOME)/lib
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# DESIGN
export PLATFORM = sky130hd
export DESIGN_NAME = mseq
export DESIGN_NICKNAME = mseq
export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/mseq_revb_80_func.sdc
export MSEQ_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_DIR)/constraints/mseq_shift.sdc

# MACROS AND CORNERS
# The LEF copies give every input pin an antenna gate area, which the kit's
# views leave out.
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_COPIES)/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_COPIES)/$(sram)_TT_1p8V_25C.lib)
# The flow times and repairs at both corners. The SRAMs have a typical view
# only, which serves at each.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# PARASITICS
# The kit's maximum extraction rules, which sign-off reads at ss, where the
# tree's insertion delay and window are measured.
export SLOW_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# FLOORPLAN
# The plan's notched outline, grown by 60 um in each direction because the
# measured cells at placement gave 47.5% on the first one. The 1,000 x 800 um
# notch for the DDR controller is unchanged. The core keeps 10 um from every
# edge, the notch's inner edges included.
export DIE_AREA = 0 0 2960 0 2960 1960 1960 1960 1960 2760 0 2760
export CORE_AREA = 10.12 10.88 2949.88 10.88 2949.88 1949.6 1949.88 1949.6 1949.88 2749.12 10.12 2749.12
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 5 5
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl

# RECTANGULAR DERIVATIVE
# The same netlist on a plain 2,400 x 3,040 um rectangle, with the core 10 um
# inside every edge. It has macro and pin scripts of its own, and every other
# stage serves both outlines.
ifeq ($(FLOW_VARIANT),rect)
export DIE_AREA = 0 0 2400 3040
export CORE_AREA = 10.12 10.88 2389.88 3029.12
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_rect.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins_rect.tcl
export REPAIR_MAX_FANOUT = 64
export CLOCK_ROOT_TARGET = 3.02
else
export SPARE_CORNER_KEEPOUT = 1750 1750 1960 1960
endif

# SCAN
# Flops become scan flops after the floorplan and are stitched after a first
# placement. No chain may end on a synchronizer's first stage (meta).
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_FIRST_STAGE = *_sync.meta*

# SPARES
# Clusters of spare cells join the design after global placement, so that
# the resizer sees their loads and the tree builder their flops.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# PLACEMENT
export PLACE_DENSITY = 0.55
export PRE_RESIZE_TCL = $(FLOW_DIR)/clock_gates.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl

# CLOCK TREE
# Inverters carry the trunk and branches, and clock buffers drive the leaf
# clusters. Left to choose, the tree builder put a clock buffer at three of the
# upper levels of every path. A buffer stage costs about 0.4 ns at ss and an
# inverter stage 0.2 to 0.3 ns, so that tree came out 0.5 ns longer, over the
# insertion target before any root delay.
CLOCK_CELLS := inv_2 inv_4 inv_6 inv_8 inv_12 inv_16 clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16
CLOCK_INVERTERS := inv_4 inv_6 inv_8 inv_12 inv_16
CLOCK_LEAF_CELLS := clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16
clock_cells = {$(foreach cell,$(1),sky130_fd_sc_hd__$(cell))}
export CTS_ARGS = -buf_list $(call clock_cells,$(CLOCK_CELLS)) \
  -root_buf $(call clock_cells,$(CLOCK_INVERTERS)) -tree_buf $(call clock_cells,$(CLOCK_INVERTERS)) \
  -sink_clustering_buffer $(call clock_cells,$(CLOCK_LEAF_CELLS))
export PRE_CTS_TCL = $(FLOW_DIR)/tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired with 0.15 ns in hand, since the flow's parasitics are only
# estimates until sign-off extracts them.
export HOLD_SLACK_MARGIN = 0.15

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
# The stock antenna repair after global routing keeps no margin, so the hook
# below repairs in its place.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_routes.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/routed_tree.tcl
