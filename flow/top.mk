# top level: floorplan from the partition's abstract, grid with the bump map, placement
TOP_THREADS ?= 4
# the routed partition's abstract; CI, which stops at placement, gives the
# placed partition's, which has the same outline and pins
TOP_PART_LEF ?= $(P)/$(PART_TOP).lef
TOP_PART_LIB ?= $(P)/$(PART_TOP)_slow.lib
TOP_PART_FAST_LIB = $(P)/$(PART_TOP)_fast.lib
TOP_SRAM = fakeram_256x64
TOP_BUMPS = flow/bumps.csv
TOP_PLACE_DENSITY = 0.60
BUMP_PITCH = 40
BUMP_PAD = 16
TOP_REPAIR_HOLD_MARGIN_PS = 10
# The tree stage's hold margin. In run 019 the worst hold path read
# +16.7 ps there and -15.5 ps at sign-off, a scan hop between leaves of
# the old tree. A margin of 35 ps on the planned tree took 10,941 buffers
# and stopped at the 40% bound (RSZ-0060), since every scan hop within a
# leaf has about 15 ps. With 20 ps in run 020 the tree stage read +14.2 ps
# and sign-off +2.6 ps, so its worst path lost 11.6 ps on the way, and the
# margin keeps that loss with 8 ps to spare
TOP_TREE_HOLD_MARGIN_PS = 20
# Setup margin of the repair at global route. Routed setup read 5.9 ps
# better than at global route in run 020 and equalled sign-off's
TOP_GRT_SETUP_MARGIN_PS = 10
# and hold and slew margins there. Sign-off read hold 8.1 ps under zero on
# 22 scan endpoints and slew 29 ps over on seven pins in run 021, where
# routing took 3.3 ps of hold from global route and flat timing read the
# scan inputs into the partitions 4.3 ps worse than the partition's view
TOP_GRT_HOLD_MARGIN_PS = 15
TOP_GRT_SLEW_MARGIN_PERCENT = 10
# Repair on the routed database, which passes through unchanged when it
# meets setup and hold. Run 024's routed top lost 33 ps of hold from
# global route and missed by 10.6 ps at FF at sign-off on 51 SRAM
# write-data paths, where the SRAM clock arrives 45 ps after the packer's
# registers. 0 leaves the stage out
TOP_REPAIR ?= 1
BUMP_BAD = tests/cases/bumps_channel_vdd_sw
TOP_SETTINGS = $(SETTINGS) TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) BUMP_PAD=$(BUMP_PAD)

.PHONY: top-clock-report integration-figures top-floorplan top-pdn top-cts top-route top-final top-final-image top-views top-bumps top-report top-image check-bumps check-bumps-bad

# stage, script, input, inputs that the result depends on beyond the
# previous stage, the script and the constraints
define top_stage
$(T)/keys/$(1): $(3) flow/$(2).tcl flow/load.tcl $(TOP_SDC_FILES) $(4) FORCE
	$$(call key,$(3) flow/$(2).tcl flow/load.tcl $(TOP_SDC_FILES) $(4),$$(TOP_SETTINGS))
$(T)/$(1).odb: $(T)/keys/$(1) | $(REPAIR_LIBS)
	@mkdir -p $(T)/logs
	IN=$(3) OUT=$$@ TOP=$(TOP_TOP) SDC=$(TOP_SDC) THREADS=$(TOP_THREADS) \
	LEFS='$$(LEFS) $(TOP_PART_LEF)' LIBS='$$(LIBS) $(TOP_PART_LIB)' \
	PART_MASTER=$(PART_TOP) SRAM_MASTER=$(TOP_SRAM) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	BUMPS=$(TOP_BUMPS) BUMP_PAD=$(BUMP_PAD) \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(T)/logs/$(1).log flow/$(2).tcl > /dev/null
endef

$(eval $(call top_stage,2_1_floorplan,top_floorplan,$(T)/synth.v,$(TOP_PART_LEF)))
$(eval $(call top_stage,2_2_pdn,top_pdn,$(T)/2_1_floorplan.odb,$(TOP_PART_LEF) $(TOP_BUMPS)))
$(eval $(call top_stage,2_3_scan,scan_swap,$(T)/2_2_pdn.odb))
$(eval $(call top_stage,3_place,top_place,$(T)/2_3_scan.odb,$(TOP_PART_LEF) $(TOP_PART_LIB) flow/legalize.tcl))
$(eval $(call top_stage,3_4_scan_stitch,top_scan_stitch,$(T)/3_place.odb))

# from the clock tree on, both corners, with the partition's view of each
define top_stage_corners
$(T)/keys/$(1): $(3) flow/$(2).tcl flow/load_corners.tcl flow/legalize.tcl $(TOP_SDC_FILES) $(TOP_PART_LIB) $(TOP_PART_FAST_LIB) FORCE
	$$(call key,$(3) flow/$(2).tcl flow/load_corners.tcl flow/legalize.tcl $(TOP_SDC_FILES) $(TOP_PART_LIB) $(TOP_PART_FAST_LIB),$$(TOP_SETTINGS) $(4))
$(T)/$(1).odb: $(T)/keys/$(1) $(FAST_COMB_LIBS)
	@mkdir -p $(T)/logs
	IN=$(3) OUT=$$@ TOP=$(TOP_TOP) SDC=$(TOP_SDC) THREADS=$(TOP_THREADS) \
	LIBS='$$(LIBS) $(TOP_PART_LIB)' FAST_LIBS='$$(FAST_LIBS) $(TOP_PART_FAST_LIB)' $(4) \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(T)/logs/$(1).log flow/$(2).tcl > /dev/null
endef

$(eval $(call top_stage_corners,4_cts,top_cts,$(T)/3_4_scan_stitch.odb,SRAM_MASTER=$(SRAM) PART_MASTER=$(PART_TOP) HOLD_MARGIN_PS=$(TOP_TREE_HOLD_MARGIN_PS)))
$(eval $(call top_stage_corners,5_1_grt,top_global_route,$(T)/4_cts.odb,CLOCK_TREE_BUILT=1 MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) PART_MASTER=$(PART_TOP) SETUP_MARGIN_PS=$(TOP_GRT_SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(TOP_GRT_HOLD_MARGIN_PS) SLEW_MARGIN_PERCENT=$(TOP_GRT_SLEW_MARGIN_PERCENT)))
$(eval $(call top_stage_corners,5_2_route,detail_route,$(T)/5_1_grt.odb,CLOCK_TREE_BUILT=1 MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER)))
# setup and hold repair on the routed database before fill, rerouting only
# the nets that it changed, with parasitics extracted in a session ahead of
# it; never beside a sign-off run of the top, since the two together
# overran the machine's memory
TOP_REPAIR_INPUTS = $(T)/5_2_route.odb flow/extract.tcl flow/top_repair.tcl flow/route_retry.tcl flow/load_corners.tcl flow/legalize.tcl \
  $(TOP_SDC_FILES) $(TOP_PART_LIB) $(TOP_PART_FAST_LIB)
TOP_REPAIR_SETTINGS = CLOCK_TREE_BUILT=1 MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) REPAIR=$(TOP_REPAIR) \
  REPAIR_HOLD_MARGIN_PS=$(TOP_REPAIR_HOLD_MARGIN_PS)
$(T)/keys/5_3_repair: $(TOP_REPAIR_INPUTS) FORCE
	$(call key,$(TOP_REPAIR_INPUTS),$(TOP_SETTINGS) $(TOP_REPAIR_SETTINGS))
$(T)/5_3_repair.odb: $(T)/keys/5_3_repair $(FAST_COMB_LIBS)
	IN=$(T)/5_2_route.odb OUT=$(T)/5_2_route.spef \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(T)/logs/5_3_extract.log flow/extract.tcl > /dev/null
	IN=$(T)/5_2_route.odb SPEF=$(T)/5_2_route.spef OUT=$@ TOP=$(TOP_TOP) SDC=$(TOP_SDC) THREADS=$(TOP_THREADS) \
	LIBS='$(LIBS) $(TOP_PART_LIB)' FAST_LIBS='$(FAST_LIBS) $(TOP_PART_FAST_LIB)' $(TOP_REPAIR_SETTINGS) \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(T)/logs/5_3_repair.log flow/top_repair.tcl > /dev/null
$(eval $(call top_stage_corners,5_4_fill,fill,$(T)/5_3_repair.odb,CLOCK_TREE_BUILT=1 FILL_CELLS='$(FILL_CELLS)'))

$(eval $(call eco_stage,$(T),$(TOP_TOP),$(TOP_SDC),$(TOP_SDC_FILES) $(TOP_PART_LIB) $(TOP_PART_FAST_LIB),THREADS=$(TOP_THREADS) LIBS='$$(LIBS) $(TOP_PART_LIB)' FAST_LIBS='$$(FAST_LIBS) $(TOP_PART_FAST_LIB)',5_4_fill,5_5_eco))

# Port registers held within the sign-off's skew limit (5% of the period
# from their mean at SS) by the flavour of their clock buffers. No other
# stage measures them, and run 024 stood 0.1 ps over the limit on five
# u_dist.place[1] data registers. The margin covers the difference
# between this session's parasitics and sign-off's (1.1 ps in run 022).
PORT_SKEW_LIMIT_PS = 58.8
PORT_SKEW_MARGIN_PS = 4
TOP_SKEW_INPUTS = $(T)/5_5_eco.odb flow/port_skew.tcl flow/eco_apply.tcl flow/load_corners.tcl $(TOP_SDC_FILES) \
  $(TOP_PART_LIB) $(TOP_PART_FAST_LIB)
TOP_SKEW_SETTINGS = CLOCK_TREE_BUILT=1 PORT_SKEW_LIMIT_PS=$(PORT_SKEW_LIMIT_PS) PORT_SKEW_MARGIN_PS=$(PORT_SKEW_MARGIN_PS) \
  ECO_HOLD_FLOOR_PS=$(ECO_HOLD_FLOOR_PS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS)
$(T)/keys/5_6_skew: $(TOP_SKEW_INPUTS) FORCE
	$(call key,$(TOP_SKEW_INPUTS),$(TOP_SETTINGS) $(TOP_SKEW_SETTINGS))
$(T)/5_6_skew.odb: $(T)/keys/5_6_skew $(FAST_COMB_LIBS)
	IN=$(T)/5_5_eco.odb SPEF=$(T)/5_5_eco.spef OUT=$(T)/5_6_skew.swaps TOP=$(TOP_TOP) SDC=$(TOP_SDC) \
	LIBS='$(LIBS) $(TOP_PART_LIB)' FAST_LIBS='$(FAST_LIBS) $(TOP_PART_FAST_LIB)' $(TOP_SKEW_SETTINGS) \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(T)/logs/5_6_skew.log flow/port_skew.tcl > /dev/null
	IN=$(T)/5_5_eco.odb SWAPS=$(T)/5_6_skew.swaps OUT=$@ \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(T)/logs/5_6_skew_apply.log flow/eco_apply.tcl > /dev/null
$(eval $(call top_stage_corners,6_final,final,$(T)/5_6_skew.odb,CLOCK_TREE_BUILT=1))
$(eval $(call stream,$(T),$(TOP_PART_LEF),$(TOP_TOP),$(P)/6_final.gds))

# the top's views for the chip: abstract, and Liberty one corner a session
# with the partition's view of the same corner
TOP_SDC_VIEW = constraints/songea_wce_view.sdc
$(T)/$(TOP_TOP).lef: $(T)/6_final.odb flow/part_abstract.tcl
	IN=$< OUT=$@ openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(T)/logs/abstract.log \
	  flow/part_abstract.tcl > /dev/null
$(T)/$(TOP_TOP)_%.lib: $(T)/6_final.odb flow/part_view.tcl $(TOP_SDC_VIEW) $(P)/$(PART_TOP)_%.lib $(FAST_COMB_LIBS) $(TYPICAL_COMB_LIBS)
	IN=$< OUT=$@ TOP=$(TOP_TOP) SDC=$(TOP_SDC_VIEW) CORNER=$* VIEW_LIBS='$(VIEW_LIBS_$*) $(P)/$(PART_TOP)_$*.lib' \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(T)/logs/view_$*.log flow/part_view.tcl > /dev/null
TOP_VIEWS = $(T)/$(TOP_TOP).lef $(foreach corner,slow typical fast,$(T)/$(TOP_TOP)_$(corner).lib)
top-views: $(TOP_VIEWS)

top-floorplan: $(T)/2_1_floorplan.odb
top-pdn: $(T)/2_2_pdn.odb
top-cts: $(T)/4_cts.odb
top-route: $(T)/5_2_route.odb
top-final: $(T)/6_final.odb $(T)/6_final.gds

# the bump map follows the outline; commit it again whenever this changes it
top-bumps: $(T)/2_1_floorplan.odb
	python3 scripts/gen_bumps.py --outline $(T)/outline.json --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) --out $(TOP_BUMPS)

check-bumps: $(T)/2_1_floorplan.odb
	@mkdir -p $(T)/reports
	python3 scripts/check_bumps.py --outline $(T)/outline.json --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) $(TOP_BUMPS)
	@python3 scripts/gen_bumps.py --outline $(T)/outline.json --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) \
	  --out $(T)/reports/bumps.csv > /dev/null
	@cmp -s $(T)/reports/bumps.csv $(TOP_BUMPS) \
	  || { echo "$(TOP_BUMPS) is not the map of the current outline: run make top-bumps"; exit 1; }

check-bumps-bad:
	@mkdir -p $(T)/reports
	@if python3 scripts/check_bumps.py --outline $(BUMP_BAD).outline.json --pitch $(BUMP_PITCH) \
	  --pad $(BUMP_PAD) $(BUMP_BAD).csv > $(T)/reports/check_bumps_bad.log 2>&1; then \
	  echo "check-bumps-bad: the check passed a bad map"; exit 1; \
	fi
	@grep -F "over the channel" $(T)/reports/check_bumps_bad.log

# timing at the slow corner with placement parasitics, and the picture
$(T)/reports/3_place.timing: $(T)/3_place.odb flow/report_timing.tcl $(TOP_SDC_FILES)
	@mkdir -p $(dir $@)
	IN=$< OUT=$@ TOP=$(TOP_TOP) SDC=$(TOP_SDC) THREADS=$(TOP_THREADS) LIBS='$(LIBS) $(TOP_PART_LIB)' \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(T)/logs/report_timing.log flow/report_timing.tcl > /dev/null
	@sed -n '/^summary/,/^$$/p' $@
top-report: $(T)/reports/3_place.timing

$(T)/3_place.png: $(T)/3_place.odb flow/top_image.tcl
	IN=$< OUT=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(TOP_THREADS) -exit \
	  -log $(T)/logs/image.log flow/top_image.tcl > /dev/null
top-image: $(T)/3_place.png

$(T)/6_final.png: $(T)/6_final.odb flow/route_image.tcl
	IN=$< OUT=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(TOP_THREADS) -exit \
	  -log $(T)/logs/final_image.log flow/route_image.tcl > /dev/null
top-final-image: $(T)/6_final.png

# clock arrival and slew by group at each corner, on the final database
# with sign-off's parasitics
CLOCK_SPEF_slow = SS
CLOCK_SPEF_typical = TT
CLOCK_SPEF_fast = FF
$(T)/reports/clock_groups_%.txt: $(T)/6_final.odb scripts/clock_groups.tcl $(P)/$(PART_TOP)_%.lib
	@mkdir -p $(dir $@)
	DB=$< OUT=$@ SDC=constraints/$(TOP_TOP)_func.sdc SPEF=$(BUILD)/signoff/$(TOP_TOP)/parasitics/$(CLOCK_SPEF_$*).spef \
	LIBS='$(VIEW_LIBS_$*) $(P)/$(PART_TOP)_$*.lib' SRAM_MASTER=$(TOP_SRAM) PART_MASTER=$(PART_TOP) PERIOD_PS=1176 \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $(T)/logs/clock_groups_$*.log scripts/clock_groups.tcl > /dev/null
	@cat $@
top-clock-report: $(foreach corner,slow typical fast,$(T)/reports/clock_groups_$(corner).txt)

# signal ports by side and the insertion delay of both clocks at each corner,
# for the integration guide
$(T)/reports/pin_table.rst: $(T)/6_final.odb scripts/pin_table.tcl
	@mkdir -p $(dir $@) $(T)/logs
	DB=$< OUT=$@ PART_MASTER=$(PART_TOP) openroad -no_init -no_splash -threads 1 -exit -log $(T)/logs/pin_table.log \
	  scripts/pin_table.tcl > /dev/null
	@cat $@

$(T)/reports/clock_latency.txt: $(foreach corner,slow typical fast,$(T)/reports/clock_groups_$(corner).txt)
	@$(foreach corner,slow typical fast,grep -q '^latency ring_clk' $(T)/reports/clock_groups_$(corner).txt \
	  || { echo "FAIL integration-figures: no latency in $(T)/reports/clock_groups_$(corner).txt"; exit 1; };)
	@{ $(foreach corner,slow typical fast,\
	  sed -n 's/^latency /$(corner) ($(CLOCK_SPEF_$(corner)) parasitics) /p' $(T)/reports/clock_groups_$(corner).txt;) } > $@
	@[ -s $@ ] || { echo "FAIL integration-figures: $@ is empty"; exit 1; }
	@cat $@

integration-figures: $(T)/reports/pin_table.rst $(T)/reports/clock_latency.txt
