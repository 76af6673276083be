# power intent, read against the final top netlist and the DEF beside it
UPF = rtl/$(TOP_TOP).upf
UPF_DEF = $(TOP_NETLIST:.v=.def)
UPF_BAD = tests/cases/upf_bad
CHECK_UPF = python3 scripts/check_upf.py $(MODEL_ARGS) --part-ports rtl/$(PART_TOP).v --test-port test_mode

.PHONY: check-upf check-upf-bad handoff handoff-bad

check-upf: $(CELL_MODELS)
	$(call inputs,check-upf,$(UPF) $(TOP_NETLIST) $(UPF_DEF))
	@$(CHECK_UPF) --upf $(UPF) --top $(TOP_NETLIST) --def $(UPF_DEF)

check-upf-bad: $(CELL_MODELS)
	$(call inputs,check-upf-bad,$(UPF_BAD)/$(TOP_TOP).upf $(TOP_NETLIST) $(UPF_DEF))
	@mkdir -p $(CHECKS)/upf_bad
	@if $(CHECK_UPF) --upf $(UPF_BAD)/$(TOP_TOP).upf --top $(TOP_NETLIST) --def $(UPF_DEF) \
	  > $(CHECKS)/upf_bad/check.log 2>&1; then \
	  echo "check-upf-bad: the check passed a bad UPF"; exit 1; \
	fi
	$(call expect,check-upf-bad,$(CHECKS)/upf_bad/check.log,$(UPF_BAD)/expected.txt)

# hand-off files of both levels, with the power intent, bump map and ir drop.
# Parasitics come from the sign-off run, which must have judged these
# databases.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow typical fast
SIGNOFF_CORNER_slow = SS
SIGNOFF_CORNER_typical = TT
SIGNOFF_CORNER_fast = FF
HANDOFF_SDC_LIBS_$(PART_TOP) = LIBS='$(LIBS)' FAST_LIBS='$(FAST_LIBS)'
HANDOFF_SDC_LIBS_$(TOP_TOP) = LIBS='$(LIBS) $(TOP_PART_LIB)' FAST_LIBS='$(FAST_LIBS) $(TOP_PART_FAST_LIB)'

# level folder, level, modes, inputs of the mode constraints beyond the
# database, and the constraints' name where it is not the level's
define handoff_level
$(HANDOFF)/$(2)/$(2).odb $(HANDOFF)/$(2)/$(2).gds: $(HANDOFF)/$(2)/$(2).%: $(1)/6_final.%
	@mkdir -p $$(dir $$@)
	cp $$< $$@
$(HANDOFF)/$(2)/$(2).v: $(1)/6_final.odb
	@mkdir -p $$(dir $$@)
	cp $(1)/6_final.v $$@
$(HANDOFF)/$(2)/$(2).lef: $(1)/$(2).lef
	@mkdir -p $$(dir $$@)
	cp $$< $$@
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(2)/$(2)_$(corner).lib): $(HANDOFF)/$(2)/%: $(1)/%
	@mkdir -p $$(dir $$@)
	cp $$< $$@
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(2)/$(2)_$(corner).spef): $(HANDOFF)/$(2)/$(2)_%.spef: $(1)/6_final.odb
	$$(call inputs,handoff,$(BUILD)/signoff/$(2)/report.json $(BUILD)/signoff/$(2)/parasitics/$$(SIGNOFF_CORNER_$$*).spef)
	@python3 scripts/signoff_inputs.py $(BUILD)/signoff/$(2)/report.json $(1)/6_final.odb $(1)/6_final.gds
	@mkdir -p $$(dir $$@)
	cp $(BUILD)/signoff/$(2)/parasitics/$$(SIGNOFF_CORNER_$$*).spef $$@
$(foreach mode,$(3),$(HANDOFF)/$(2)/$(2)_$(mode).sdc): $(HANDOFF)/$(2)/$(2)_%.sdc: $(1)/6_final.odb \
  constraints/$(or $(5),$(2))_%.sdc flow/handoff_sdc.tcl $(4) $(FAST_COMB_LIBS)
	@mkdir -p $$(dir $$@) $(HANDOFF)/logs
	IN=$(1)/6_final.odb OUT=$$@ SDC=constraints/$(or $(5),$(2))_$$*.sdc THREADS=$(THREADS) $$(HANDOFF_SDC_LIBS_$(2)) \
	openroad -no_init -no_splash -threads $(THREADS) -exit -log $(HANDOFF)/logs/$(2)_$$*_sdc.log \
	  flow/handoff_sdc.tcl > /dev/null
HANDOFF_FILES += $(foreach suffix,.odb .gds .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(3),_$(mode).sdc),$(HANDOFF)/$(2)/$(2)$(suffix))
endef

$(eval $(call handoff_level,$(P),$(PART_TOP),func shift,$(PART_SDC_FILES)))
$(eval $(call handoff_level,$(T),$(TOP_TOP),func pdoff shift,$(TOP_SDC_FILES) $(TOP_PART_LIB) $(TOP_PART_FAST_LIB)))

$(HANDOFF)/$(TOP_TOP).upf: $(UPF)
	@mkdir -p $(dir $@)
	cp $< $@

# the map that the top's grid was built from, held to the outline first
$(HANDOFF)/bumps.csv: $(TOP_BUMPS) check-bumps
	@mkdir -p $(dir $@)
	cp $< $@

# check-ir runs again when its results are older than a database or the map
$(CHECKS)/ir/summary.txt: $(P)/6_final.odb $(T)/6_final.odb $(TOP_BUMPS)
	@$(MAKE) --no-print-directory check-ir || { rm -f $@; exit 1; }

$(HANDOFF)/ir_drop.txt: $(CHECKS)/ir/summary.txt scripts/handoff_ir.py
	$(call inputs,handoff,$(BUILD)/signoff/$(PART_TOP)/report.json $(BUILD)/signoff/$(TOP_TOP)/report.json)
	@python3 scripts/signoff_inputs.py $(BUILD)/signoff/$(PART_TOP)/report.json $(P)/6_final.odb
	@python3 scripts/signoff_inputs.py $(BUILD)/signoff/$(TOP_TOP)/report.json $(T)/6_final.odb
	@mkdir -p $(dir $@)
	python3 scripts/handoff_ir.py --check-dir $(CHECKS)/ir --rails $(IR_RAILS) --part $(PART_TOP) --top $(TOP_TOP) \
	  --part-signoff $(BUILD)/signoff/$(PART_TOP)/report.json --top-signoff $(BUILD)/signoff/$(TOP_TOP)/report.json \
	  --out $@ > /dev/null

# pictures of the top's drop on each rail
HANDOFF_IR_IMAGES = $(foreach rail,$(IR_IMAGE_RAILS),$(HANDOFF)/ir_$(rail).png)
$(HANDOFF)/ir_worst.txt: $(CHECKS)/ir/summary.txt scripts/ir_image.py
	@$(MAKE) --no-print-directory ir-images IR_DIR=$(CHECKS)/ir
	@mkdir -p $(dir $@)
	cp $(foreach rail,$(IR_IMAGE_RAILS),$(CHECKS)/ir/ir_$(rail).png) $(CHECKS)/ir/ir_worst.txt $(HANDOFF)/
$(HANDOFF_IR_IMAGES): $(HANDOFF)/ir_worst.txt

HANDOFF_FILES += $(HANDOFF)/$(TOP_TOP).upf $(HANDOFF)/bumps.csv $(HANDOFF)/ir_drop.txt $(HANDOFF)/ir_worst.txt \
  $(HANDOFF_IR_IMAGES)
HANDOFF_BAD = tests/cases/handoff_bad

handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > SHA256SUMS
	@cd $(HANDOFF) && ls -l $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) SHA256SUMS | awk '{print $$5, $$9}'

# a sign-off report that recorded another database and an ir item that
# cannot be read
handoff-bad:
	$(call inputs,handoff-bad,$(P)/6_final.odb $(CHECKS)/ir/summary.txt $(BUILD)/signoff/$(TOP_TOP)/report.json)
	@mkdir -p $(CHECKS)/handoff_bad
	@if python3 scripts/signoff_inputs.py $(HANDOFF_BAD)/report.json $(P)/6_final.odb \
	  > $(CHECKS)/handoff_bad/check.log 2>&1; then \
	  echo "handoff-bad: signoff_inputs.py passed a report of another database"; exit 1; \
	fi
	@if python3 scripts/handoff_ir.py --check-dir $(CHECKS)/ir --rails $(IR_RAILS) --part $(PART_TOP) --top $(TOP_TOP) \
	  --part-signoff $(HANDOFF_BAD)/report.json --top-signoff $(BUILD)/signoff/$(TOP_TOP)/report.json \
	  --out $(CHECKS)/handoff_bad/ir_drop.txt >> $(CHECKS)/handoff_bad/check.log 2>&1; then \
	  echo "handoff-bad: handoff_ir.py passed an unreadable ir item"; exit 1; \
	fi
	$(call expect,handoff-bad,$(CHECKS)/handoff_bad/check.log,$(HANDOFF_BAD)/expected.txt)
