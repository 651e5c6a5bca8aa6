# Arosa-PPE flow settings

DESIGN_TOP      = arosa_ppe
LANES           = 2
THREADS         = 8

PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7
LIB_DIR         = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR         = $(PLATFORM_DIR)/lef

# Synthesis
# Flops stay on RVT alone (one sequential library), the logic mixes RVT and LVT.
SYNTH_LIBS      = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/fakeram_256x64.lib \
                  $(LIB_DIR)/fakeram_256x128.lib
# DFFHQx4 has no scan twin, and the fractional-drive cells are too weak for the long wires of
# this block. Scan flops are left to the scan step. The DC clock gates (ICGx2p67DC to ICGx8DC)
# load the clock with 5.94 fF at CLK against 2.19 fF for ICGx1 to ICGx5, at 2.3 times the area
# of ICGx4 and with the same capacitance limit on GCLK; the tree builder sized 266 of the block's
# 350 gates to ICGx8DC when it could (1924cd1), so they are left out.
DONT_USE_CELLS  = *DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* ICG*DC_ASAP7*
SYNTH_DONT_USE  = $(DONT_USE_CELLS) SDF*
FUNC_SDC        = constraints/arosa_ppe_func.sdc
SHIFT_SDC       = constraints/arosa_ppe_shift.sdc
SIGNOFF_SDC_DIR = /opt/signoff

# Layout views
TECH_LEF        = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS       = $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(LEF_DIR)/fakeram_256x64.lef \
                  $(LEF_DIR)/fakeram_256x128.lef
SET_RC_TCL      = $(PLATFORM_DIR)/setRC.tcl
SITE            = asap7sc7p5t
TAP_CELL        = TAPCELL_ASAP7_75t_R

# Floorplan
# The outline, pin order file, starting utilization and the gaps that depend on the outline are
# the level's: flow/levels/LEVEL.mk, included by the Makefile.
MACRO_HALO      = 2.0
# SRAM pins lie on M4 tracks when the macro's y origin is a multiple of the M4 pitch (0.048 um).
# 2.16 um is also eight rows, so macros stay on the row grid too.
MACRO_Y_PITCH   = 2.16
TAP_DISTANCE    = 25
BANK_PATTERN    = *bank*
PEAK_LIST_PATTERN = *peak*
WINDOW_PATTERN  = *win*
TWIDDLE_PATTERN = *tw*
SIGNAL_LAYERS   = M2-M7

# Power grid
# The chip's M8 straps run east to west at a 40 um pitch for each rail, VDD from CHIP_M8_VDD_Y
# and VSS from CHIP_M8_VSS_Y above the die's south edge. The block's M7 straps cross all of them.
CHIP_M8_PITCH   = 40
CHIP_M8_VDD_Y   = 10
CHIP_M8_VSS_Y   = 30
M7_STRAP_PITCH  = 10.8
M7_STRAP_OFFSET = 2.7
M7_STRAP_WIDTH  = 0.544

# Scan
SCAN_CHAINS     = 16
SCAN_CFG_CHAINS = 1
SYNC_FIRST_PATTERN = *sync.stage1*

# Placement
# Weight of the nets behind clock gates in the timing-driven placement
GATE_NET_WEIGHT = 20

# Spare cells
# One cluster's mix, west to east; the tie cell goes in the middle. The pairs stand at both ends
# and the single cells in the middle, so every type is within 0.7 um of the cluster's centre or
# has a twin on either side. The grid keeps every row point within SPARE_GRID_REACH (um) of a
# spare of each type, which leaves room under the 20 um reach for the cell centres between points.
SPARE_CELLS      = SDFHx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
                   NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R \
                   NOR2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R
SPARE_TIE_CELL   = TIELOx1_ASAP7_75t_R
SPARE_CLOCK      = clk
SPARE_GRID_REACH = 19
SPARE_REACH      = 20
