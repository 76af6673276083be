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
$$(E_$(1))/keys/1_insert: $(T)/6_final.odb $$(E_$(1))/cones.tcl flow/eco_insert.tcl flow/load_corners.tcl flow/legalize.tcl $(TOP_SDC_FILES) $(TOP_PART_LIB) $(TOP_PART_FAST_LIB) FORCE
	$$(call key,$(T)/6_final.odb $$(E_$(1))/cones.tcl flow/eco_insert.tcl flow/load_corners.tcl flow/legalize.tcl $(TOP_SDC_FILES) $(TOP_PART_LIB) $(TOP_PART_FAST_LIB),$$(TOP_SETTINGS))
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
