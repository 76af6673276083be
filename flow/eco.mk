# Functional ECOs on the released top. Each ECO NAME has its RTL and bench
# patches in eco/NAME/, applied in name order to a copy of rtl/ and tb/,
# and a stage that takes the patched cones into the top's final database.
ECOS = eco1
ECO_CELL_LIBS = $(COMB_LIBS) $(SEQ_LIBS) $(REPAIR_LIBS)

.PHONY: $(foreach eco,$(ECOS),$(eco)-sources $(eco)-synth $(eco)-final)

define functional_eco
$(eval E_$(1) = $(BUILD)/$(TOP_TOP)_$(1))

# patched copy of the sources
$$(E_$(1))/src/applied: $(sort $(wildcard rtl/*) $(wildcard tb/*) $(wildcard eco/$(1)/*.patch))
	@rm -rf $$(E_$(1))/src && mkdir -p $$(E_$(1))/src
	cp -r rtl tb $$(E_$(1))/src/
	@for file in $(sort $(wildcard eco/$(1)/*.patch)); do \
	  echo "patch $$$$file"; \
	  patch -p1 --no-backup-if-mismatch -s -d $$(E_$(1))/src < $$$$file || exit 1; \
	done
	@if find $$(E_$(1))/src -name '*.rej' | grep -q .; then echo "$(1): patch rejected"; exit 1; fi
	@touch $$@
$(1)-sources: $$(E_$(1))/src/applied

# synthesis of the patched RTL with the top's settings
$$(E_$(1))/keys/synth: $$(E_$(1))/src/applied flow/synth.tcl $(COMB_LIBS) FORCE
	$$(call key,$$(patsubst rtl/%,$$(E_$(1))/src/rtl/%,$(TOP_RTL)) flow/synth.tcl,$$(SYNTH_SETTINGS) $(TOP_KEEP_MODULES) $(TOP_BLACKBOXES) $(TOP_ABC_DELAY_PS))
$$(E_$(1))/synth.v: $$(E_$(1))/keys/synth
	$$(call synth,$(TOP_TOP),$$(patsubst rtl/%,$$(E_$(1))/src/rtl/%,$(TOP_RTL)),$(TOP_KEEP_MODULES),$(TOP_BLACKBOXES),$(TOP_ABC_DELAY_PS))
$(1)-synth: $$(E_$(1))/synth.v

# the cones that the patch changes, against the released top's netlist
$$(E_$(1))/cones.tcl: $$(E_$(1))/synth.v $(T)/synth.v flow/eco_cones.py
	python3 flow/eco_cones.py --start $(T)/synth.v --patched $$(E_$(1))/synth.v --top $(TOP_TOP) \
	  --liberty $(ECO_CELL_LIBS) --prefix $(1) --out $$@ --report $$(E_$(1))/cones.txt

# the patched cones in the released top's final database, placed in free
# sites with every start cell locked, and routed where pins changed
$$(E_$(1))/keys/1_insert: $(T)/6_final.odb $$(E_$(1))/cones.tcl flow/eco_insert.tcl flow/route_retry.tcl flow/load_corners.tcl flow/legalize.tcl $(TOP_SDC_FILES) $(TOP_PART_LIB) $(TOP_PART_FAST_LIB) FORCE
	$$(call key,$(T)/6_final.odb $$(E_$(1))/cones.tcl flow/eco_insert.tcl flow/route_retry.tcl flow/load_corners.tcl flow/legalize.tcl $(TOP_SDC_FILES) $(TOP_PART_LIB) $(TOP_PART_FAST_LIB),$$(TOP_SETTINGS))
$$(E_$(1))/1_insert.odb: $$(E_$(1))/keys/1_insert $(FAST_COMB_LIBS)
	@mkdir -p $$(E_$(1))/logs
	IN=$(T)/6_final.odb OUT=$$@ CONES=$$(E_$(1))/cones.tcl ECO=$(1) TOP=$(TOP_TOP) SDC=$(TOP_SDC) CLOCK_TREE_BUILT=1 \
	MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) FILL_CELLS='$(FILL_CELLS)' THREADS=$(TOP_THREADS) \
	LIBS='$$(LIBS) $(TOP_PART_LIB)' FAST_LIBS='$$(FAST_LIBS) $(TOP_PART_FAST_LIB)' \
	/usr/bin/time -v -o $$(E_$(1))/logs/1_insert.time \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $$(E_$(1))/logs/1_insert.log flow/eco_insert.tcl > /dev/null

# final views, as the released top's
$$(E_$(1))/keys/6_final: $$(E_$(1))/1_insert.odb flow/final.tcl flow/load_corners.tcl $(TOP_SDC_FILES) FORCE
	$$(call key,$$(E_$(1))/1_insert.odb flow/final.tcl flow/load_corners.tcl $(TOP_SDC_FILES),$$(TOP_SETTINGS))
$$(E_$(1))/6_final.odb: $$(E_$(1))/keys/6_final $(FAST_COMB_LIBS)
	IN=$$(E_$(1))/1_insert.odb OUT=$$@ TOP=$(TOP_TOP) SDC=$(TOP_SDC) CLOCK_TREE_BUILT=1 THREADS=$(TOP_THREADS) \
	LIBS='$$(LIBS) $(TOP_PART_LIB)' FAST_LIBS='$$(FAST_LIBS) $(TOP_PART_FAST_LIB)' \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $$(E_$(1))/logs/6_final.log flow/final.tcl > /dev/null
$(1)-final: $$(E_$(1))/6_final.odb $$(E_$(1))/6_final.gds
endef

$(foreach name,$(ECOS),$(eval $(call functional_eco,$(name))))
$(foreach name,$(ECOS),$(eval $(call stream,$(E_$(name)),$(TOP_PART_LEF),$(TOP_TOP),$(P)/6_final.gds)))

# Sign-off of each ECO's top after the released top's, since two top
# sign-offs side by side may overrun the machine's memory, and the ECO's
# route before both, since the router must not run beside a top sign-off
define eco_signoff
signoff-$(1): $(1)-final signoff-part signoff-top
	$$(SIGNOFF_RUN) signoff/$(TOP_TOP)_$(1).toml --out $$(BUILD)/signoff/$(TOP_TOP)_$(1) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS); \
	  echo $$$$? > $$(BUILD)/signoff/$(TOP_TOP)_$(1).status
signoff-top: | $(1)-final

# the project's own checks on the ECO's top, with the patched RTL
ECO_CHECK_VARS_$(1) = CHECKS=$$(BUILD)/checks_$(1) TOP_NETLIST=$$(E_$(1))/6_final.v CHECK_TOP=$$(E_$(1))/6_final \
  CHECK_TOP_DB=$$(E_$(1))/6_final.odb IR_TOP_POWER=$$(BUILD)/signoff/$(TOP_TOP)_$(1)/power/instances.tsv \
  TOP_RTL='$$(patsubst rtl/%,$$(E_$(1))/src/rtl/%,$$(TOP_RTL))'
endef
$(foreach name,$(ECOS),$(eval $(call eco_signoff,$(name))))

# an ECO's top views and hand-off files, beside the released levels', with
# the released top's constraints
define eco_handoff
$$(E_$(1))/$(TOP_TOP)_$(1).lef: $$(E_$(1))/6_final.odb flow/part_abstract.tcl
	IN=$$< OUT=$$@ openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $$(E_$(1))/logs/abstract.log \
	  flow/part_abstract.tcl > /dev/null
$$(E_$(1))/$(TOP_TOP)_$(1)_%.lib: $$(E_$(1))/6_final.odb flow/part_view.tcl $(TOP_SDC_VIEW) $(P)/$(PART_TOP)_%.lib $(FAST_COMB_LIBS) $(TYPICAL_COMB_LIBS)
	IN=$$< OUT=$$@ TOP=$(TOP_TOP) SDC=$(TOP_SDC_VIEW) CORNER=$$* VIEW_LIBS='$$(VIEW_LIBS_$$*) $(P)/$(PART_TOP)_$$*.lib' \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit -log $$(E_$(1))/logs/view_$$*.log flow/part_view.tcl > /dev/null
HANDOFF_SDC_LIBS_$(TOP_TOP)_$(1) = $$(HANDOFF_SDC_LIBS_$(TOP_TOP))
$$(eval $$(call handoff_level,$$(E_$(1)),$(TOP_TOP)_$(1),func pdoff shift,$(TOP_SDC_FILES) $(TOP_PART_LIB) $(TOP_PART_FAST_LIB),$(TOP_TOP)))
endef
$(foreach name,$(ECOS),$(eval $(call eco_handoff,$(name))))
handoff: $(foreach name,$(ECOS),$(foreach suffix,.odb .gds .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib \
  _$(corner).spef) $(foreach mode,func pdoff shift,_$(mode).sdc),$(HANDOFF)/$(TOP_TOP)_$(name)/$(TOP_TOP)_$(name)$(suffix)))
