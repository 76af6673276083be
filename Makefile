THREADS ?= 4
SIGNOFF_JOBS ?= 6
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

BUILD = build
KIT = $(BUILD)/kit
P = $(BUILD)/wce_part
T = $(BUILD)/songea_wce

include flow/wce_part.mk
include flow/songea_wce.mk

# kit views, slow corner for mapping and placement; LVT gives flops and clock buffers
VT = LVT RVT
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SRAM = fakeram_256x64
MACRO_LEF = $(PLATFORM_DIR)/lef/$(SRAM).lef
MACRO_LIB = $(LIB_DIR)/$(SRAM).lib
# synthesis maps to LVT and RVT; timing repair may also take SLVT, within
# the specification's 25% of cells
REPAIR_VT = SLVT
LEFS = $(foreach vt,$(VT) $(REPAIR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $(MACRO_LEF)
COMB_LIBS = $(foreach vt,$(VT),$(patsubst $(LIB_DIR)/%.lib.gz,$(KIT)/%.lib,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_220122.lib.gz)))
SEQ_LIBS = $(foreach vt,$(VT),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
DFF_LIB = $(firstword $(SEQ_LIBS))
REPAIR_LIBS = $(foreach vt,$(REPAIR_VT),$(patsubst $(LIB_DIR)/%.lib.gz,$(KIT)/%.lib,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_220122.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
LIBS = $(COMB_LIBS) $(SEQ_LIBS) $(REPAIR_LIBS) $(MACRO_LIB)

# fast corner for hold, from the clock tree on
FAST_COMB_LIBS = $(foreach vt,$(VT) $(REPAIR_VT),$(patsubst $(LIB_DIR)/%.lib.gz,$(KIT)/%.lib,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_220122.lib.gz)))
FAST_SEQ_LIBS = $(foreach vt,$(VT) $(REPAIR_VT),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
FAST_LIBS = $(FAST_COMB_LIBS) $(FAST_SEQ_LIBS) $(MACRO_LIB)

# typical corner, for the partition's typical view
TYPICAL_COMB_LIBS = $(foreach vt,$(VT) $(REPAIR_VT),$(patsubst $(LIB_DIR)/%.lib.gz,$(KIT)/%.lib,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_220122.lib.gz)))
TYPICAL_LIBS = $(TYPICAL_COMB_LIBS) $(foreach vt,$(VT) $(REPAIR_VT),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) $(MACRO_LIB)

# fill and decap of every flavour in use, since a gap beside a cell takes a
# filler of that cell's implant
FILL_CELLS = $(foreach vt,$(VT) $(REPAIR_VT),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
  $(cell)_ASAP7_75t_$(subst VT,,$(vt))))
PYTHON_EXE ?= python3
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PRIMARY = $(subst VT,,$(firstword $(VT)))
MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
TAPCELL_TCL = $(PLATFORM_DIR)/openRoad/tapcell.tcl
TIELO = TIELOx1_ASAP7_75t_$(PRIMARY)/L
TIEHI = TIEHIx1_ASAP7_75t_$(PRIMARY)/H

FLOW_EXPORTS = THREADS FLOW_HOME PLATFORM_DIR TECH_LEF LEFS LIBS FAST_LIBS DONT_USE_CELLS MAKE_TRACKS TAPCELL_TCL \
  TIELO TIEHI PLACE_SITE TAP_CELL_NAME TAP_DISTANCE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PLACE_DENSITY \
  TOP_CHANNEL TOP_X_GRID TOP_EDGE TOP_STRIP TOP_MARGIN
export $(FLOW_EXPORTS)
SYNTH_SETTINGS = VT=$(VT) REPAIR_VT=$(REPAIR_VT) DONT_USE_CELLS=$(DONT_USE_CELLS)
SETTINGS = $(SYNTH_SETTINGS) PLACE_SITE=$(PLACE_SITE) TAP_CELL_NAME=$(TAP_CELL_NAME) \
  TAP_DISTANCE=$(TAP_DISTANCE) TOP=$(TOP_CHANNEL),$(TOP_X_GRID),$(TOP_EDGE),$(TOP_STRIP),$(TOP_MARGIN) HALO=$(MACRO_ROWS_HALO_X),$(MACRO_ROWS_HALO_Y) PLACE_DENSITY=$(PLACE_DENSITY)

.PHONY: all synth part-place part-cts part-route part-final part-final-image part-report part-image top-synth top-place ci-flow early \
  check-floorplan check-floorplan-bad check-cases clean-part FORCE
all: part-place part-report part-image

# a stage runs again only when the content of its inputs, script or settings changes
define key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(KIT)/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(dir $@)
	zcat $< > $@

# synthesis: name, top, rtl, keep, black boxes, delay
define synth
	@mkdir -p $(dir $@)/logs
	TOP=$(1) OUT=$@ OUT_DIR=$(dir $@) RTL='$(2)' KEEP_MODULES='$(3)' BLACKBOXES='$(4)' ABC_DELAY_PS=$(5) \
	SYNTH_LIBS='$(COMB_LIBS) $(SEQ_LIBS)' MACRO_LIBS='$(MACRO_LIB)' DFF_LIB=$(DFF_LIB) \
	ABC_DRIVER=BUFx2_ASAP7_75t_$(PRIMARY) ABC_LOAD_FF=3.898 MIN_BUF='BUFx2_ASAP7_75t_$(PRIMARY) A Y' \
	TIEHI='TIEHIx1_ASAP7_75t_$(PRIMARY) H' TIELO='TIELOx1_ASAP7_75t_$(PRIMARY) L' \
	yosys -q -c flow/synth.tcl -l $(dir $@)/logs/synth.log > /dev/null
	@tail -n 4 $(dir $@)/synth_stat.txt
endef

$(P)/keys/1_synth: $(PART_RTL) flow/synth.tcl $(COMB_LIBS) FORCE
	$(call key,$(PART_RTL) flow/synth.tcl,$(SYNTH_SETTINGS) $(PART_KEEP_MODULES) $(PART_ABC_DELAY_PS))
$(P)/1_synth.v: $(P)/keys/1_synth
	$(call synth,$(PART_TOP),$(PART_RTL),$(PART_KEEP_MODULES),,$(PART_ABC_DELAY_PS))

$(T)/keys/synth: $(TOP_RTL) flow/synth.tcl $(COMB_LIBS) FORCE
	$(call key,$(TOP_RTL) flow/synth.tcl,$(SYNTH_SETTINGS) $(TOP_KEEP_MODULES) $(TOP_BLACKBOXES) $(TOP_ABC_DELAY_PS))
$(T)/synth.v: $(T)/keys/synth
	$(call synth,$(TOP_TOP),$(TOP_RTL),$(TOP_KEEP_MODULES),$(TOP_BLACKBOXES),$(TOP_ABC_DELAY_PS))

# physical stages: folder, stage, script, input, top, sdc, inputs that the
# result depends on beyond the previous stage and the script
define stage
$(1)/keys/$(2): $(4) flow/$(3).tcl flow/load.tcl $(7) FORCE
	$$(call key,$(4) flow/$(3).tcl flow/load.tcl $(7),$$(SETTINGS))
$(1)/$(2).odb: $(1)/keys/$(2) | $(REPAIR_LIBS)
	@mkdir -p $(1)/logs
	IN=$(4) OUT=$$@ TOP=$(5) SDC=$(6) \
	openroad -no_init -no_splash -threads $$(THREADS) -exit -log $(1)/logs/$(2).log flow/$(3).tcl > /dev/null
endef

$(eval $(call stage,$(P),2_1_floorplan,part_floorplan,$(P)/1_synth.v,$(PART_TOP),$(PART_SDC)))
$(eval $(call stage,$(P),2_2_scan,scan_swap,$(P)/2_1_floorplan.odb,$(PART_TOP),$(PART_SDC)))
$(eval $(call stage,$(P),2_3_tapcell,part_tapcell,$(P)/2_2_scan.odb,$(PART_TOP),$(PART_SDC)))
$(eval $(call stage,$(P),2_4_pdn,part_pdn,$(P)/2_3_tapcell.odb,$(PART_TOP),$(PART_SDC)))
$(eval $(call stage,$(P),3_1_global_place,part_global_place,$(P)/2_4_pdn.odb,$(PART_TOP),$(PART_SDC),$(PART_SDC_FILES)))
$(eval $(call stage,$(P),3_2_scan_stitch,part_scan_stitch,$(P)/3_1_global_place.odb,$(PART_TOP),$(PART_SDC)))
$(eval $(call stage,$(P),3_3_resize,part_resize,$(P)/3_2_scan_stitch.odb,$(PART_TOP),$(PART_SDC),$(PART_SDC_FILES)))
$(eval $(call stage,$(P),3_place,part_detail_place,$(P)/3_3_resize.odb,$(PART_TOP),$(PART_SDC)))

# from the clock tree on, both corners are loaded; inputs as above, then any
# settings of the stage's own
define stage_corners
$(1)/keys/$(2): $(4) flow/$(3).tcl flow/load_corners.tcl flow/legalize.tcl $(7) FORCE
	$$(call key,$(4) flow/$(3).tcl flow/load_corners.tcl flow/legalize.tcl $(7),$$(SETTINGS) $(8))
$(1)/$(2).odb: $(1)/keys/$(2) $(FAST_COMB_LIBS)
	@mkdir -p $(1)/logs
	IN=$(4) OUT=$$@ TOP=$(5) SDC=$(6) $(8) \
	openroad -no_init -no_splash -threads $$(THREADS) -exit -log $(1)/logs/$(2).log flow/$(3).tcl > /dev/null
endef

$(eval $(call stage_corners,$(P),4_cts,cts,$(P)/3_place.odb,$(PART_TOP),$(PART_SDC),$(PART_SDC_FILES),SRAM_MASTER=$(SRAM)))
$(eval $(call stage_corners,$(P),5_1_grt,global_route,$(P)/4_cts.odb,$(PART_TOP),$(PART_SDC),$(PART_SDC_FILES),CLOCK_TREE_BUILT=1 MAX_ROUTING_LAYER=$(PART_MAX_ROUTING_LAYER) SETUP_MARGIN_PS=$(PART_GRT_SETUP_MARGIN_PS)))
$(eval $(call stage_corners,$(P),5_2_route,detail_route,$(P)/5_1_grt.odb,$(PART_TOP),$(PART_SDC),,CLOCK_TREE_BUILT=1 MAX_ROUTING_LAYER=$(PART_MAX_ROUTING_LAYER)))
$(eval $(call stage_corners,$(P),5_3_fill,fill,$(P)/5_2_route.odb,$(PART_TOP),$(PART_SDC),,CLOCK_TREE_BUILT=1 FILL_CELLS='$(FILL_CELLS)'))

# Vt swaps chosen on the extracted database, then made on the database as
# routed, since extraction drops the router's patches: folder, top, sdc,
# inputs beyond the routed database, libraries of both corners, the routed
# stage and this stage
define eco_stage
$(1)/keys/$(7): $(1)/$(6).odb flow/extract.tcl flow/eco.tcl flow/eco_apply.tcl flow/load_corners.tcl flow/legalize.tcl $(4) FORCE
	$$(call key,$(1)/$(6).odb flow/extract.tcl flow/eco.tcl flow/eco_apply.tcl flow/load_corners.tcl flow/legalize.tcl $(4),$$(SETTINGS) ECO_HOLD_FLOOR_PS=$$(ECO_HOLD_FLOOR_PS) ECO_SETUP_MARGIN_PS=$$(ECO_SETUP_MARGIN_PS) ECO_SLEW_MARGIN_PS=$$(ECO_SLEW_MARGIN_PS) ECO_HOLD_MARGIN_PS=$$(ECO_HOLD_MARGIN_PS))
$(1)/$(7).odb: $(1)/keys/$(7) $(FAST_COMB_LIBS)
	IN=$(1)/$(6).odb OUT=$(1)/$(7).spef \
	openroad -no_init -no_splash -threads $$(THREADS) -exit -log $(1)/logs/$(7)_extract.log flow/extract.tcl > /dev/null
	IN=$(1)/$(6).odb SPEF=$(1)/$(7).spef OUT=$(1)/$(7).swaps TOP=$(2) SDC=$(3) CLOCK_TREE_BUILT=1 \
	ECO_HOLD_FLOOR_PS=$$(ECO_HOLD_FLOOR_PS) ECO_SETUP_MARGIN_PS=$$(ECO_SETUP_MARGIN_PS) ECO_SLEW_MARGIN_PS=$$(ECO_SLEW_MARGIN_PS) ECO_HOLD_MARGIN_PS=$$(ECO_HOLD_MARGIN_PS) $(5) \
	openroad -no_init -no_splash -threads $$(THREADS) -exit -log $(1)/logs/$(7).log flow/eco.tcl > /dev/null
	IN=$(1)/$(6).odb SWAPS=$(1)/$(7).swaps OUT=$$@ \
	openroad -no_init -no_splash -threads $$(THREADS) -exit -log $(1)/logs/$(7)_apply.log flow/eco_apply.tcl > /dev/null
endef
$(eval $(call eco_stage,$(P),$(PART_TOP),$(PART_SDC),$(PART_SDC_FILES),,5_3_fill,5_4_eco))
$(eval $(call stage_corners,$(P),6_final,final,$(P)/5_4_eco.odb,$(PART_TOP),$(PART_SDC),,CLOCK_TREE_BUILT=1))

# stream out: the kit's cells merged into the routed DEF; the sram has no
# layout in the kit and stays an empty cell
GDS_FILES = $(foreach vt,$(VT) $(REPAIR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
define stream
$(1)/6_final.gds: $(1)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(LEFS) $(2) --reference-dir $(1) > /dev/null
	@# the DEF's folder also holds the partition's own abstracts, which klayout would read as well
	sed -i 's|</lefdef>|<read-lef-with-def>false</read-lef-with-def></lefdef>|' $(1)/klayout.lyt
	GDS_ALLOW_EMPTY='$(SRAM)' klayout -zz -rd design_name=$(3) -rd in_def=$(1)/6_final.def \
	  -rd in_files='$(GDS_FILES) $(4)' -rd seal_file= -rd out_file=$$@ -rd tech_file=$(1)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(1)/logs/6_gds.log; exit 1; }
endef
$(eval $(call stream,$(P),,$(PART_TOP),))

# final timing in func with extracted parasitics, one corner a session
define final_report
$(1)/reports/6_final_$(2).timing: $(1)/6_final.odb flow/final_report.tcl $(4)
	@mkdir -p $$(dir $$@)
	IN=$$< OUT=$$@ SDC=$(3) CORNER=$(2) CORNER_LIBS='$(5)' \
	openroad -no_init -no_splash -threads $$(THREADS) -exit -log $(1)/logs/final_report_$(2).log flow/final_report.tcl > /dev/null
	@sed -n '/^summary/,/^$$$$/p' $$@
endef
$(eval $(call final_report,$(P),slow,$(PART_SDC_FUNC),$(PART_SDC_FILES),$(LIBS)))
$(eval $(call final_report,$(P),fast,$(PART_SDC_FUNC),$(PART_SDC_FILES) $(FAST_COMB_LIBS),$(FAST_LIBS)))
PART_REPORTS = $(foreach corner,slow fast,$(P)/reports/6_final_$(corner).timing)

# the partition's views for the top: abstract, and Liberty one corner a
# session, since with several corners loaded every view gets the slow delays
$(P)/$(PART_TOP).lef: $(P)/6_final.odb flow/part_abstract.tcl
	IN=$< OUT=$@ openroad -no_init -no_splash -threads $(THREADS) -exit -log $(P)/logs/abstract.log \
	  flow/part_abstract.tcl > /dev/null
$(P)/$(PART_TOP)_placed.lef: $(P)/3_place.odb flow/part_abstract.tcl
	IN=$< OUT=$@ openroad -no_init -no_splash -threads $(THREADS) -exit -log $(P)/logs/abstract_placed.log \
	  flow/part_abstract.tcl > /dev/null
VIEW_LIBS_slow = $(LIBS)
VIEW_LIBS_typical = $(TYPICAL_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)
$(P)/$(PART_TOP)_%.lib: $(P)/6_final.odb flow/part_view.tcl $(PART_SDC_VIEW) $(FAST_COMB_LIBS) $(TYPICAL_COMB_LIBS)
	IN=$< OUT=$@ TOP=$(PART_TOP) SDC=$(PART_SDC_VIEW) CORNER=$* VIEW_LIBS='$(VIEW_LIBS_$*)' \
	openroad -no_init -no_splash -threads $(THREADS) -exit -log $(P)/logs/view_$*.log flow/part_view.tcl > /dev/null
PART_VIEWS = $(P)/$(PART_TOP).lef $(foreach corner,slow typical fast,$(P)/$(PART_TOP)_$(corner).lib)

# top level stages, from the netlist above and the partition's abstract
-include flow/top.mk

synth: $(P)/1_synth.v
top-synth: $(T)/synth.v
part-place: $(P)/3_place.odb
part-cts: $(P)/4_cts.odb
part-route: $(P)/5_2_route.odb
part-final: $(P)/6_final.odb $(P)/6_final.gds $(PART_VIEWS) $(PART_REPORTS)
top-place: $(T)/3_place.odb

# timing at the slow corner with placement parasitics, and the picture
$(P)/reports/3_place.timing: $(P)/3_place.odb flow/report_timing.tcl $(PART_SDC_FILES)
	@mkdir -p $(dir $@)
	IN=$< OUT=$@ TOP=$(PART_TOP) SDC=$(PART_SDC) \
	openroad -no_init -no_splash -threads $(THREADS) -exit -log $(P)/logs/report_timing.log flow/report_timing.tcl > /dev/null
	@sed -n '/^summary/,/^$$/p' $@
part-report: $(P)/reports/3_place.timing

$(P)/6_final.png: $(P)/6_final.odb flow/route_image.tcl
	IN=$< OUT=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit \
	  -log $(P)/logs/image.log flow/route_image.tcl > /dev/null
part-final-image: $(P)/6_final.png

$(P)/3_place.png: $(P)/3_place.odb flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd def_file=$(P)/3_place.def -rd lefs='$(TECH_LEF) $(LEFS)' -rd out=$@
part-image: $(P)/3_place.png

# sign-off: both levels from a clean checkout to GDS, the partition's run
# first since the top's reads its verdict, then the project's own checks;
# every step runs, and the target fails if any of them failed. With make -j 2
# the partition's run goes on while the top is built.
OWN_CHECKS = check-floorplan-final check-bumps check-clamps check-reset-loads check-scan-shift check-scan-rtl \
  check-four-state-reset check-four-state-power-down check-flat-timing check-slvt check-ir check-upf
.PHONY: signoff signoff-part signoff-top check-floorplan-final check-floorplan-final-bad
# sign-off builds its benches with make, which must not see the flow's
# exported variables (LIBS holds Liberty files, which the linker then reads)
# SIGNOFF_FLAGS=--record writes the figures of a closing run to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_RUN = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(foreach name,$(filter-out FLOW_HOME,$(FLOW_EXPORTS)),-u $(name)) signoff run
signoff-part: part-final
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF_RUN) signoff/$(PART_TOP).toml --out $(BUILD)/signoff/$(PART_TOP) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  echo $$? > $(BUILD)/signoff/$(PART_TOP).status
signoff-top: top-final signoff-part
	$(SIGNOFF_RUN) signoff/$(TOP_TOP).toml --out $(BUILD)/signoff/$(TOP_TOP) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  echo $$? > $(BUILD)/signoff/$(TOP_TOP).status
signoff: signoff-part signoff-top $(foreach eco,$(ECOS),signoff-$(eco))
	@failed=""; \
	for level in $(PART_TOP) $(TOP_TOP) $(foreach eco,$(ECOS),$(TOP_TOP)_$(eco)); do \
	  [ "$$(cat $(BUILD)/signoff/$$level.status 2> /dev/null)" = 0 ] || failed="$$failed $$level"; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(foreach eco,$(ECOS),for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS_$(eco)) || failed="$$failed $(eco):$$check"; \
	done; )\
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and own check passed"

check-floorplan-final: $(P)/6_final.odb $(T)/2_1_floorplan.odb
	@mkdir -p $(P)/reports
	@channel=$$(python3 -c "import json; o = json.load(open('$(T)/outline.json')); \
	  print('%.3f' % max(c[2] - c[0] for c in o['channels']))") || exit 1; \
	DB=$< DEF=$(P)/6_final.def FINAL=1 TOP_PART_CHANNEL=$$channel MAX_ROUTING_LAYER=$(PART_MAX_ROUTING_LAYER) \
	  openroad -no_init -no_splash -exit -log $(P)/reports/check_floorplan_final.log scripts/check_floorplan.tcl > /dev/null; \
	  status=$$?; grep -E '^(pass|note|FAIL) ' $(P)/reports/check_floorplan_final.log; exit $$status

# the final utilization band, on databases with content added and taken away
check-floorplan-final-bad: $(P)/6_final.odb $(T)/2_1_floorplan.odb
	@mkdir -p $(P)/bad
	@channel=$$(python3 -c "import json; o = json.load(open('$(T)/outline.json')); \
	  print('%.3f' % max(c[2] - c[0] for c in o['channels']))") || exit 1; \
	for side in low high; do \
	  IN=$< OUT=$(P)/bad/6_final_$$side.odb SIDE=$$side openroad -no_init -no_splash -exit \
	    -log $(P)/bad/make_final_$$side.log tests/cases/floorplan_final_bad/make_bad.tcl > /dev/null || exit 1; \
	  if DB=$(P)/bad/6_final_$$side.odb DEF= FINAL=1 TOP_PART_CHANNEL=$$channel MAX_ROUTING_LAYER=$(PART_MAX_ROUTING_LAYER) \
	    openroad -no_init -no_splash -exit -log $(P)/bad/check_final_$$side.log scripts/check_floorplan.tcl > /dev/null; then \
	    echo "check-floorplan-final-bad: the check passed the $$side database"; exit 1; \
	  fi; \
	  while read -r expected; do \
	    grep -F "$$expected" $(P)/bad/check_final_$$side.log || { echo "check-floorplan-final-bad: no '$$expected' ($$side)"; exit 1; }; \
	  done < tests/cases/floorplan_final_bad/expected.txt; \
	done

# continuous integration: partition through placement, its checks, the top's netlist
ci-flow: $(P)/3_place.odb $(T)/synth.v
	@mkdir -p $(P)/reports
	@for mode in func:0:$(PART_SDC_FUNC) shift:1:$(PART_SDC_SHIFT); do \
	  name=$${mode%%:*}; rest=$${mode#*:}; log=$(P)/reports/ci_$$name.log; \
	  IN=$(P)/3_place.odb TOP=$(PART_TOP) SDC=$${rest#*:} GATES_OPEN=$${rest%%:*} \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $$log flow/ci_checks.tcl > /dev/null; \
	  status=$$?; grep -E '^(pass|FAIL) ' $$log; \
	  if grep -E '\[WARNING STA-0[0-9]{3}\]' $$log; then echo "FAIL $$name: constraint warnings"; exit 1; fi; \
	  [ $$status -eq 0 ] || exit 1; \
	done

early: $(P)/3_place.odb $(T)/synth.v
	signoff run signoff/wce_part.toml --early $(P)/3_place.odb --out $(BUILD)/early_wce_part
	signoff run signoff/songea_wce.toml --early $(T)/synth.v --out $(BUILD)/early_songea_wce

# floorplan and scan targets, and the same check on a database made wrong on purpose
CHECK_FLOORPLAN = FINAL=0 TOP_PART_CHANNEL='$(TOP_PART_CHANNEL)' MAX_ROUTING_LAYER=$(PART_MAX_ROUTING_LAYER) \
  openroad -no_init -no_splash -exit

check-floorplan: $(P)/3_place.odb
	@mkdir -p $(P)/reports
	@DB=$< $(CHECK_FLOORPLAN) -log $(P)/reports/check_floorplan.log scripts/check_floorplan.tcl > /dev/null; \
	  status=$$?; grep -E '^(pass|note|FAIL) ' $(P)/reports/check_floorplan.log; exit $$status

check-floorplan-bad: $(P)/3_place.odb
	@mkdir -p $(P)/bad
	IN=$< OUT=$(P)/bad/3_place.odb openroad -no_init -no_splash -exit -log $(P)/bad/make.log \
	  tests/cases/floorplan_bad/make_bad.tcl > /dev/null
	@if DB=$(P)/bad/3_place.odb $(CHECK_FLOORPLAN) -log $(P)/bad/check.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check-floorplan-bad: the check passed a bad database"; exit 1; \
	fi
	@while read -r expected; do \
	  grep -F "$$expected" $(P)/bad/check.log || { echo "check-floorplan-bad: no '$$expected'"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt

# the committed vectors are what the model writes now
check-cases:
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases > /dev/null
	@for file in $(BUILD)/cases/*.hex; do \
	  cmp -s $$file tests/cases/$$(basename $$file) || { echo "check-cases: $$(basename $$file) differs"; exit 1; }; \
	done
	@ls $(BUILD)/cases/*.hex | wc -l | xargs echo "check-cases: files equal:"

clean-part:
	rm -rf $(P)

FORCE:

# the project's own checks, after the library lists they read
include flow/checks.mk
include flow/signoff_checks.mk
include flow/handoff.mk
include flow/ci.mk
include flow/tests.mk
include flow/eco.mk

# a variable of the flow, for scripts run by hand
print-%:
	@echo $($*)
