# flat timing, slvt share and ir drop of both levels together
CHECKS = $(BUILD)/checks
CHECK_THREADS = 3
CHECK_TIMEOUT = 3600
PART_COPIES = 4

.PHONY: check-flat-timing check-flat-timing-bad check-slvt check-slvt-bad check-ir check-ir-bad ir-images ir-images-bad

# inputs are the final views; CHECK_STAGE=3_place takes the placed databases
# instead, with netlists, estimated parasitics and vectorless power written
# from them, for trials before routing
CHECK_STAGE = 6_final
CHECK_PART_DB = $(P)/$(CHECK_STAGE).odb
CHECK_TOP_DB = $(T)/$(CHECK_STAGE).odb
ifeq ($(CHECK_STAGE),6_final)
CHECK_PART = $(P)/6_final
CHECK_TOP = $(T)/6_final
CHECK_CLOCKS = propagated
IR_PART_POWER = $(BUILD)/signoff/$(PART_TOP)/power/instances.tsv
IR_TOP_POWER = $(BUILD)/signoff/$(TOP_TOP)/power/instances.tsv
else
CHECK_PART = $(CHECKS)/$(CHECK_STAGE)/$(PART_TOP)
CHECK_TOP = $(CHECKS)/$(CHECK_STAGE)/$(TOP_TOP)
CHECK_CLOCKS = $(if $(filter 2_% 3_%,$(CHECK_STAGE)),ideal,propagated)
IR_PART_POWER = $(CHECK_PART).power.tsv
IR_TOP_POWER = $(CHECK_TOP).power.tsv
endif
STANDIN = $(filter-out 6_final,$(CHECK_STAGE))

# a missing input fails the check by name
define inputs
	@for file in $(2); do \
	  [ -r $$file ] || { echo "FAIL $(1): missing $$file"; exit 1; }; \
	done
endef

# a bad input passes only on the expected failure
define expect
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(2) || { echo "$(1): no '$$expected' in $(2)"; exit 1; }; \
	done < $(3)
	@echo "$(1): pass, the check failed as expected"
endef

# stand-ins are written afresh on each run, and the databases are no
# prerequisites, since their rules would start the flow
define standin_views
	$(call inputs,$(1),$(CHECK_PART_DB) $(CHECK_TOP_DB))
	@mkdir -p $(CHECKS)/$(CHECK_STAGE)
	@for level in $(PART_TOP) $(TOP_TOP); do \
	  IN=$(BUILD)/$$level/$(CHECK_STAGE).odb NETLIST=$(CHECKS)/$(CHECK_STAGE)/$$level.v \
	  SPEF=$(CHECKS)/$(CHECK_STAGE)/$$level.spef openroad -no_init -no_splash -threads 1 -exit \
	    scripts/placed_views.tcl > $(CHECKS)/$(CHECK_STAGE)/$$level.views.log 2>&1 \
	    || { echo "FAIL $(1): no stand-in views of $$level"; exit 1; }; \
	done
	@echo "note $(1): views of the $(CHECK_STAGE) databases, placement parasitics, clocks $(CHECK_CLOCKS)"
endef

define standin_power
	$(call inputs,$(1),$(CHECK_PART_DB) $(CHECK_TOP_DB))
	@mkdir -p $(CHECKS)/$(CHECK_STAGE)
	@for level in $(PART_TOP):$(PART_SDC) $(TOP_TOP):$(TOP_SDC); do \
	  name=$${level%%:*}; \
	  IN=$(BUILD)/$$name/$(CHECK_STAGE).odb OUT=$(CHECKS)/$(CHECK_STAGE)/$$name.power.tsv SDC=$${level#*:} \
	  ACTIVITY=$(STANDIN_ACTIVITY) openroad -no_init -no_splash -threads 1 -exit \
	    scripts/power_standin.tcl > $(CHECKS)/$(CHECK_STAGE)/$$name.power.log 2>&1 \
	    || { echo "FAIL $(1): no stand-in power of $$name"; exit 1; }; \
	done
	@echo "note $(1): the $(CHECK_STAGE) databases, vectorless power at an input activity of $(STANDIN_ACTIVITY)"
endef
STANDIN_ACTIVITY = 0.1

# flat timing, one session for each mode and corner, and a session that
# ends without a verdict (crash, time-out) fails
FLAT_MODES = func pdoff shift
FLAT_CORNERS = slow fast
FLAT_LIBS_slow = $(LIBS)
FLAT_LIBS_fast = $(FAST_LIBS)
FLAT_DIR = $(CHECKS)/flat_timing
FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt))
FLAT_INPUTS = $(CHECK_PART).v $(CHECK_TOP).v $(CHECK_PART).spef $(CHECK_TOP).spef \
  $(if $(STANDIN),,$(foreach corner,$(FLAT_CORNERS),$(P)/$(PART_TOP)_$(corner).lib))
FLAT_TIMING = PART=$(PART_TOP) TOP=$(TOP_TOP) COPIES=$(PART_COPIES) CLOCKS=$(CHECK_CLOCKS) \
  PART_NETLIST=$(CHECK_PART).v TOP_NETLIST=$(CHECK_TOP).v PART_SPEF=$(CHECK_PART).spef TOP_SPEF=$(CHECK_TOP).spef \
  timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -threads 1 -exit

# The port budgets count from the register nearest the mean arrival of the
# top's own registers, as sign-off reads it with the partition's views, so a
# session of the top alone with those views names it first.
FLAT_REFERENCE = TOP=$(TOP_TOP) CLOCKS=$(CHECK_CLOCKS) TOP_NETLIST=$(CHECK_TOP).v TOP_SPEF=$(CHECK_TOP).spef \
  timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -threads 1 -exit
define flat_session
	@mkdir -p $(dir $(3))
	@rm -f $(3) $(3:.rpt=.reference)
	@if [ $(CHECK_CLOCKS) = propagated ]; then \
	  LIBS='$(FLAT_LIBS_$(2))' PART_VIEW=$(P)/$(PART_TOP)_$(2).lib SDC=$(4) OUT=$(3:.rpt=.reference) \
	  $(FLAT_REFERENCE) scripts/port_reference.tcl > $(3:.rpt=.reference.log) 2>&1 || rm -f $(3:.rpt=.reference); \
	fi
	@MODE=$(1) CORNER=$(2) LIBS='$(FLAT_LIBS_$(2))' SDC=$(4) OUT=$(3) REFERENCE=$(3:.rpt=.reference) \
	  $(FLAT_TIMING) scripts/flat_timing.tcl > $(3:.rpt=.log) 2>&1; status=$$?; \
	  grep -qE '^(pass|FAIL) flat ' $(3) 2> /dev/null \
	    || echo "FAIL flat $(1) $(2): ended with status $$status and no verdict, see $(3:.rpt=.log)" >> $(3)
endef

$(FLAT_DIR)/%.rpt: $(COMB_LIBS) $(FAST_COMB_LIBS) FORCE
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@,constraints/$(TOP_TOP)_$(word 1,$(subst _, ,$*)).sdc)

check-flat-timing:
	$(if $(STANDIN),$(call standin_views,check-flat-timing))
	$(call inputs,check-flat-timing,$(FLAT_INPUTS))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(CHECK_THREADS) $(FLAT_REPORTS)
	@grep -hE '^(pass|FAIL) flat ' $(FLAT_REPORTS) | tee $(FLAT_DIR)/summary.txt
	@passed=$$(grep -c '^pass' $(FLAT_DIR)/summary.txt); \
	  [ $$passed -eq $(words $(FLAT_REPORTS)) ] || { echo "check-flat-timing: FAIL, $$passed of $(words $(FLAT_REPORTS)) sessions pass"; exit 1; }
	@echo "check-flat-timing: pass, $(words $(FLAT_REPORTS)) sessions, clocks $(CHECK_CLOCKS)"

check-flat-timing-bad: $(COMB_LIBS)
	$(if $(STANDIN),$(call standin_views,check-flat-timing-bad))
	$(call inputs,check-flat-timing-bad,$(FLAT_INPUTS))
	$(call flat_session,shift,slow,$(CHECKS)/bad/flat_timing.rpt,tests/cases/flat_timing_bad/$(TOP_TOP)_shift.sdc)
	@if grep -q '^pass flat' $(CHECKS)/bad/flat_timing.rpt; then \
	  echo "check-flat-timing-bad: the check passed a bad input"; exit 1; \
	fi
	$(call expect,check-flat-timing-bad,$(CHECKS)/bad/flat_timing.rpt,tests/cases/flat_timing_bad/expected.txt)

# slvt share of the standard cells, the partition counted once for each copy
SLVT_LIMIT = 25
SLVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SLVT_SHARE = COPIES=$(PART_COPIES) LIMIT=$(SLVT_LIMIT) openroad -no_init -no_splash -threads 1 -exit

check-slvt:
	$(call inputs,check-slvt,$(CHECK_PART_DB) $(CHECK_TOP_DB))
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/slvt_share.rpt
	@PART_DB=$(CHECK_PART_DB) TOP_DB=$(CHECK_TOP_DB) OUT=$(CHECKS)/slvt_share.rpt \
	  $(SLVT_SHARE) scripts/slvt_share.tcl > $(CHECKS)/slvt_share.log 2>&1; \
	  cat $(CHECKS)/slvt_share.rpt 2> /dev/null; grep -q '^pass slvt' $(CHECKS)/slvt_share.rpt 2> /dev/null

check-slvt-bad:
	$(call inputs,check-slvt-bad,$(CHECK_PART_DB) $(CHECK_TOP_DB))
	@mkdir -p $(CHECKS)/bad
	@rm -f $(CHECKS)/bad/slvt_part.odb $(CHECKS)/bad/slvt_share.rpt
	IN=$(CHECK_PART_DB) OUT=$(CHECKS)/bad/slvt_part.odb SLVT_LEF=$(SLVT_LEF) \
	openroad -no_init -no_splash -threads 1 -exit tests/cases/slvt_bad/make_bad.tcl > $(CHECKS)/bad/slvt_make.log 2>&1
	@if PART_DB=$(CHECKS)/bad/slvt_part.odb TOP_DB=$(CHECK_TOP_DB) OUT=$(CHECKS)/bad/slvt_share.rpt \
	  $(SLVT_SHARE) scripts/slvt_share.tcl > $(CHECKS)/bad/slvt_share.log 2>&1; then \
	  echo "check-slvt-bad: the check passed a bad input"; exit 1; \
	fi
	$(call expect,check-slvt-bad,$(CHECKS)/bad/slvt_share.rpt,tests/cases/slvt_bad/expected.txt)

# static ir drop at 1.25 x the workload power, each level fed at its own
# pins, and the partition's current at the top spread as its cells draw it
IR_VOLTS = 0.7
IR_SCALE = 1.25
IR_LIMIT_PCT = 3.0
IR_TOP_PCT = 1.8
IR_PART_PCT = 0.6
IR_SRAM_MW = 3
IR_TILE_UM = 10.8
IR_RAILS = VDD_SW:VDD VDD_AO: VSS:VSS
IR_DROP = SRAM_MASTER=$(TOP_SRAM) SRAM_MW=$(IR_SRAM_MW) SCALE=$(IR_SCALE) VOLTS=$(IR_VOLTS) \
  PART_MASTER=$(PART_TOP) PART_PIN_LAYER=M6 TILE=$(IR_TILE_UM) BUMP_LAYER=M9 BUMP_PAD=$(BUMP_PAD) \
  timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit
IR_TOTAL = python3 scripts/ir_total.py --rails $(IR_RAILS) --volts $(IR_VOLTS) --scale $(IR_SCALE) \
  --limit $(IR_LIMIT_PCT) --top-share $(IR_TOP_PCT) --part-share $(IR_PART_PCT)

# folder, bump map
define ir_levels
	@mkdir -p $(1)
	@rm -f $(1)/part.rpt $(1)/part_map.tsv $(1)/top.rpt $(1)/summary.txt
	@LEVEL=part DB=$(CHECK_PART_DB) NETS='VDD VSS' BUMPS= POWER=$(IR_PART_POWER) MAP_IN= MAP_OUT=$(1)/part_map.tsv \
	  OUT=$(1)/part.rpt $(IR_DROP) scripts/ir_drop.tcl > $(1)/part.log 2>&1; \
	  grep -q '^done ir part' $(1)/part.rpt 2> /dev/null \
	  || { grep -h '^FAIL' $(1)/part.rpt 2> /dev/null || echo "FAIL ir part: no result, see $(1)/part.log"; exit 1; }
	@LEVEL=top DB=$(CHECK_TOP_DB) NETS='VDD_SW VDD_AO VSS' BUMPS=$(2) POWER=$(IR_TOP_POWER) MAP_IN=$(1)/part_map.tsv \
	  MAP_OUT= OUT=$(1)/top.rpt $(IR_DROP) scripts/ir_drop.tcl > $(1)/top.log 2>&1; \
	  grep -q '^done ir top' $(1)/top.rpt 2> /dev/null \
	  || { grep -h '^FAIL' $(1)/top.rpt 2> /dev/null || echo "FAIL ir top: no result, see $(1)/top.log"; exit 1; }
endef

check-ir:
	$(if $(STANDIN),$(call standin_power,check-ir))
	$(call inputs,check-ir,$(CHECK_PART_DB) $(CHECK_TOP_DB) $(IR_PART_POWER) $(IR_TOP_POWER) $(TOP_BUMPS))
	$(call ir_levels,$(CHECKS)/ir,$(TOP_BUMPS))
	@sed -n '/^net /,/^$$/p' $(CHECKS)/ir/part.rpt $(CHECKS)/ir/top.rpt
	@$(IR_TOTAL) --top $(CHECKS)/ir/top.rpt --part $(CHECKS)/ir/part.rpt > $(CHECKS)/ir/summary.txt; \
	  status=$$?; cat $(CHECKS)/ir/summary.txt; exit $$status

check-ir-bad:
	$(if $(STANDIN),$(call standin_power,check-ir-bad))
	$(call inputs,check-ir-bad,$(CHECK_PART_DB) $(CHECK_TOP_DB) $(IR_PART_POWER) $(IR_TOP_POWER) $(TOP_BUMPS))
	@mkdir -p $(CHECKS)/bad/ir
	python3 tests/cases/ir_bad/make_bad.py $(TOP_BUMPS) $(CHECKS)/bad/ir/bumps.csv
	$(call ir_levels,$(CHECKS)/bad/ir,$(CHECKS)/bad/ir/bumps.csv)
	@if $(IR_TOTAL) --top $(CHECKS)/bad/ir/top.rpt --part $(CHECKS)/bad/ir/part.rpt > $(CHECKS)/bad/ir/summary.txt; then \
	  echo "check-ir-bad: the check passed a bad input"; exit 1; \
	fi
	$(call expect,check-ir-bad,$(CHECKS)/bad/ir/summary.txt,tests/cases/ir_bad/expected.txt)

# pictures of the top's drop by rail, from the voltage files of check-ir
IR_DIR ?= $(CHECKS)/ir
IR_IMAGE_RAILS = VDD_AO VDD_SW VSS
IR_IMAGE = python3 scripts/ir_image.py --ground VSS --volts $(IR_VOLTS) --bin $(IR_TILE_UM)
IR_IMAGE_BAD = tests/cases/ir_image_bad

ir-images:
	$(call inputs,ir-images,$(T)/outline.json $(foreach rail,$(IR_IMAGE_RAILS),$(IR_DIR)/top_$(rail).voltage.csv))
	@$(IR_IMAGE) --dir $(IR_DIR) --rails $(IR_IMAGE_RAILS) --outline $(T)/outline.json

# a voltage file cut short
ir-images-bad:
	@rm -rf $(CHECKS)/ir_images_bad && mkdir -p $(CHECKS)/ir_images_bad
	@cp $(IR_IMAGE_BAD)/top_VDD_AO.voltage.csv $(CHECKS)/ir_images_bad/
	@if $(IR_IMAGE) --dir $(CHECKS)/ir_images_bad --rails VDD_AO --outline $(IR_IMAGE_BAD)/outline.json \
	  > $(CHECKS)/ir_images_bad/check.log 2>&1; then \
	  echo "ir-images-bad: ir_image.py passed a voltage file cut short"; exit 1; \
	fi
	$(call expect,ir-images-bad,$(CHECKS)/ir_images_bad/check.log,$(IR_IMAGE_BAD)/expected.txt)
