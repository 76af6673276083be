# scan shift, four-state and clamp checks, each with a run on a wrong input
CHECKS = $(BUILD)/checks
PART_NETLIST ?= $(P)/6_final.v
TOP_NETLIST ?= $(T)/6_final.v
SCAN_SIMULATOR ?= verilator
CHECK_TIMEOUT ?= 3600
CELL_MODELS = $(CHECKS)/cells.v
CLOCK_GATE_MODEL = scripts/icg_model.v
SRAM_MODEL = tb/fakeram_256x64.v
MODEL_ARGS = --cells $(CELL_MODELS) --clock-gate $(CLOCK_GATE_MODEL) --sram $(SRAM_MODEL)
SCAN_BAD = tests/cases/scan_shift_bad
CLAMPS_BAD = tests/cases/clamps_bad
RESET_LOADS_BAD = tests/cases/reset_loads_bad
FOUR_STATE_BAD = tests/cases/four_state_bad
SCAN_RTL_BAD = tests/cases/scan_rtl_bad

.PHONY: check-scan-shift check-scan-shift-bad check-four-state-reset check-four-state-power-down \
  check-four-state-bad check-scan-rtl check-scan-rtl-bad check-clamps check-clamps-bad check-reset-loads check-reset-loads-bad part-place-netlist

# cell models written from the kit's Liberty at run time, where the clock
# gate has no function and so takes its own model
$(CELL_MODELS): $(COMB_LIBS) $(SEQ_LIBS) $(REPAIR_LIBS)
	@mkdir -p $(dir $@)
	@yosys -q -l $(CHECKS)/cells.log \
	  -p '$(foreach lib,$^,read_liberty -overwrite -ignore_miss_func $(lib);) write_verilog -noattr $@' > /dev/null

# the partition's placed netlist, for the checks until the final one exists
$(CHECKS)/wce_part_3_place.v: $(P)/3_place.odb scripts/scan_shift_netlist.tcl
	@mkdir -p $(dir $@)
	IN=$< OUT=$@ openroad -no_init -no_splash -exit -log $(CHECKS)/wce_part_3_place.log \
	  scripts/scan_shift_netlist.tcl > /dev/null
part-place-netlist: $(CHECKS)/wce_part_3_place.v

# scan chains traced and shifted on the gate netlists of both levels
SCAN_SHIFT = python3 scripts/scan_shift.py $(MODEL_ARGS) --bench scripts/scan_shift_tb.sv \
  --simulator $(SCAN_SIMULATOR) --timeout $(CHECK_TIMEOUT)

check-scan-shift: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan_shift
	@$(SCAN_SHIFT) --part $(PART_NETLIST) --top $(TOP_NETLIST) --out $(CHECKS)/scan_shift

check-scan-shift-bad: $(CELL_MODELS)
	@rm -rf $(CHECKS)/scan_shift_bad && mkdir -p $(CHECKS)/scan_shift_bad
	python3 $(SCAN_BAD)/make_bad.py $(MODEL_ARGS) $(PART_NETLIST) $(CHECKS)/scan_shift_bad/wce_part.v
	@if $(SCAN_SHIFT) --part $(CHECKS)/scan_shift_bad/wce_part.v --out $(CHECKS)/scan_shift_bad \
	  > $(CHECKS)/scan_shift_bad/check.log 2>&1; then \
	  echo "check-scan-shift-bad: the check passed a bad netlist"; exit 1; \
	fi
	@while read -r expected; do \
	  grep -F "$$expected" $(CHECKS)/scan_shift_bad/check.log \
	    || { echo "check-scan-shift-bad: no '$$expected'"; exit 1; }; \
	done < $(SCAN_BAD)/expected.txt
	@echo "check-scan-shift-bad: pass"

# four-state runs of the RTL in Icarus
FOUR_STATE = python3 scripts/four_state.py --timeout $(CHECK_TIMEOUT)
FOUR_STATE_MODELS = $(SRAM_MODEL) $(CELL_MODELS) $(CLOCK_GATE_MODEL)
POWER_DOWN_DUMP = --dump-scope four_state_power_down_tb.dut --design rtl/$(TOP_TOP).v --skip 'u_part[0-9]+|u_macro'

check-four-state-reset: $(CELL_MODELS)
	@$(FOUR_STATE) --name $@ --bench tb/four_state_reset_tb.v --out $(CHECKS)/four_state_reset \
	  $(TOP_RTL) $(FOUR_STATE_MODELS)

check-four-state-power-down: $(CELL_MODELS)
	@$(FOUR_STATE) --name $@ --bench tb/four_state_power_down_tb.v --out $(CHECKS)/four_state_power_down \
	  $(POWER_DOWN_DUMP) $(TOP_RTL) $(FOUR_STATE_MODELS)

# each sed script of a case folder breaks the RTL file of its name, and the
# bench paired with it must fail on that copy with the lines of expected.txt
define broken_rtl_runs
	@rm -rf $(3)
	@for pair in $(4); do \
	  unit=$${pair%%:*}; bench=$${pair#*:}; folder=$(3)/$$unit; \
	  mkdir -p $$folder; \
	  sed -f $(2)/$$unit.sed rtl/$$unit.v > $$folder/$$unit.v; \
	  if cmp -s rtl/$$unit.v $$folder/$$unit.v; then \
	    echo "$(1): $$unit.sed changes nothing"; exit 1; \
	  fi; \
	  sources=$$(for file in $(TOP_RTL); do \
	    [ "$$file" = rtl/$$unit.v ] && echo $$folder/$$unit.v || echo $$file; \
	  done); \
	  dump=""; [ $$bench = four_state_power_down_tb ] && dump="$(POWER_DOWN_DUMP)"; \
	  if eval $(FOUR_STATE) --name $$unit-bad --bench tb/$$bench.v --out $$folder $$dump $$sources \
	    $(FOUR_STATE_MODELS) > $$folder/check.log 2>&1; then \
	    echo "$(1): $$bench passed the RTL with $$unit.sed"; exit 1; \
	  fi; \
	done
	@while read -r unit expected; do \
	  grep -F "$$expected" $(3)/$$unit/check.log \
	    || { echo "$(1): no '$$expected' for $$unit"; exit 1; }; \
	done < $(2)/expected.txt
	@echo "$(1): pass"
endef

check-four-state-bad: $(CELL_MODELS)
	$(call broken_rtl_runs,$@,$(FOUR_STATE_BAD),$(CHECKS)/four_state_bad,wce_pwr:four_state_reset_tb wce_clamp:four_state_power_down_tb)

# scan_out of the RTL, where no chain is stitched, in every mode
check-scan-rtl: $(CELL_MODELS)
	@$(FOUR_STATE) --name $@ --bench tb/scan_rtl_tb.v --out $(CHECKS)/scan_rtl $(TOP_RTL) $(FOUR_STATE_MODELS)

check-scan-rtl-bad: $(CELL_MODELS)
	$(call broken_rtl_runs,$@,$(SCAN_RTL_BAD),$(CHECKS)/scan_rtl_bad,wce_part:scan_rtl_tb songea_wce:scan_rtl_tb)

# every partition output of the top netlist goes to one clamp gate
CLAMP_STRUCTURE = python3 scripts/clamp_structure.py $(MODEL_ARGS) --part-ports rtl/$(PART_TOP).v

check-clamps: $(CELL_MODELS)
	@$(CLAMP_STRUCTURE) --top $(TOP_NETLIST)

check-clamps-bad: $(CELL_MODELS)
	@rm -rf $(CHECKS)/clamps_bad && mkdir -p $(CHECKS)/clamps_bad
	python3 $(CLAMPS_BAD)/make_bad.py $(TOP_NETLIST) $(CHECKS)/clamps_bad/$(TOP_TOP).v
	@if $(CLAMP_STRUCTURE) --top $(CHECKS)/clamps_bad/$(TOP_TOP).v > $(CHECKS)/clamps_bad/check.log 2>&1; then \
	  echo "check-clamps-bad: the check passed a bad netlist"; exit 1; \
	fi
	@while read -r expected; do \
	  grep -F "$$expected" $(CHECKS)/clamps_bad/check.log \
	    || { echo "check-clamps-bad: no '$$expected'"; exit 1; }; \
	done < $(CLAMPS_BAD)/expected.txt
	@echo "check-clamps-bad: pass"

# the clk copy of ring_rst_n asserts at any time in a cycle, so it reaches
# one register, whose output is the data term of every other flop
RESET_LOADS = python3 scripts/reset_loads.py $(MODEL_ARGS) --part-ports rtl/$(PART_TOP).v \
  --register ring_rst_sync_n_reg

check-reset-loads: $(CELL_MODELS)
	@$(RESET_LOADS) --top $(TOP_NETLIST)

check-reset-loads-bad: $(CELL_MODELS)
	@rm -rf $(CHECKS)/reset_loads_bad && mkdir -p $(CHECKS)/reset_loads_bad
	python3 $(RESET_LOADS_BAD)/make_bad.py $(TOP_NETLIST) ring_rst_sync_n_reg $(CHECKS)/reset_loads_bad/$(TOP_TOP).v
	@if $(RESET_LOADS) --top $(CHECKS)/reset_loads_bad/$(TOP_TOP).v > $(CHECKS)/reset_loads_bad/check.log 2>&1; then \
	  echo "check-reset-loads-bad: the check passed a bad netlist"; exit 1; \
	fi
	@while read -r expected; do \
	  grep -F "$$expected" $(CHECKS)/reset_loads_bad/check.log \
	    || { echo "check-reset-loads-bad: no '$$expected'"; exit 1; }; \
	done < $(RESET_LOADS_BAD)/expected.txt
	@echo "check-reset-loads-bad: pass"
