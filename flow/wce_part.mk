# synthesis
PART_TOP = wce_part
PART_UNITS = wce_sram wce_icg wce_base wce_slot wce_win wce_span wce_seg wce_join wce_pstate \
  wce_score wce_csel wce_commit wce_part
PART_RTL ?= $(foreach unit,$(PART_UNITS),rtl/$(unit).v)
# flat: kept scorer and compare-select modules gave -859 ps against -217 ps
# unplaced, as ABC then maps each module without its input arrivals
PART_KEEP_MODULES =
PART_ABC_DELAY_PS = 1176

# constraints
PART_SDC = constraints/wce_part_flow.sdc
PART_SDC_FUNC = constraints/wce_part_func.sdc
PART_SDC_SHIFT = constraints/wce_part_shift.sdc
PART_SDC_FILES = $(PART_SDC) $(PART_SDC_FUNC) $(PART_SDC_SHIFT) constraints/wce_part_common.sdc
# timing views, without the drivers, derates and uncertainty that the top applies
PART_SDC_VIEW = constraints/wce_part_view.sdc

# floorplan and taps
PLACE_SITE = asap7sc7p5t
TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25

# the top's outline in um, as flow/top_floorplan.tcl builds it: least
# channel, x grid of the partition step, edge margin, strip and top margin;
# the partition takes its shape from them
TOP_CHANNEL = 10.0
TOP_X_GRID = 0.432
TOP_EDGE = 5.184
TOP_STRIP = 46.17
TOP_MARGIN = 1.0
MACRO_ROWS_HALO_X = 2
MACRO_ROWS_HALO_Y = 2

# placement
PLACE_DENSITY = 0.60

# routing
PART_MAX_ROUTING_LAYER = M6
# Setup margin of the repair at global route. In run 020 the flow's final
# report read +4.4 ps where sign-off read -0.755 ps on the same paths
PART_GRT_SETUP_MARGIN_PS = 10

# Vt swaps on the routed database stop short of this hold slack, which
# leaves the partition room for the few ps that flat timing reads worse
ECO_HOLD_FLOOR_PS = 10
# and swap on every path under this setup slack, since sign-off read
# -0.755 ps in run 020 where this stage's own extraction read +4.4 ps
ECO_SETUP_MARGIN_PS = 8
# and on drivers of pins within this margin of the 320 ps slew limit
ECO_SLEW_MARGIN_PS = 20
# Hold paths under this slack take slower flavours where setup allows
ECO_HOLD_MARGIN_PS = 5
