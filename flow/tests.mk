# bench runs and proofs on copies of the RTL, each changed by a patch of tests/cases
TESTS = $(BUILD)/tests
TEST_JOBS ?= 3
TEST_RTL = $(sort $(wildcard rtl/*.v))
TEST_BENCH = tb/wce_part_watch.sv tb/wce_part_bind.sv tb/wce_tb.sv
PART_BENCH = tb/wce_part_watch.sv tb/wce_part_tb.sv
TEST_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ":") for a in json.load(open("designs/$(TOP_TOP).json"))["bench"]["plusargs"]))')
TEST_MODELS = $(CELL_MODELS) $(CLOCK_GATE_MODEL) $(SRAM_MODEL)
TEST_PERIOD = $(shell python3 -c 'import json; print(json.load(open("designs/$(TOP_TOP).json"))["clocks"][0]["period_ns"])')
# the flow exports LIBS, which the bench's own makefile would link
TEST_VERILATOR = env -u LIBS verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j $(TEST_JOBS)
MUTANT_CASES = $(sort $(dir $(wildcard tests/cases/mutants/*/plusargs)))
PROOF_CASES = $(sort $(dir $(wildcard tests/cases/mutants/*/proof.tcl tests/cases/mutants/*/proof.sby)))

# an undecided proof is kept in its case as attempt.tcl or attempt.sby, which
# prove-mutants leaves out; PROOF_SCRIPT=attempt.tcl on one case's result
# target runs it, and a case without the .tcl runs the .sby of that name
PROOF_SCRIPT ?= proof.tcl

.PHONY: check-part-ports check-dist-drain-bad check-reset-bad check-mutants prove-mutants prove-mutants-bad

# copy of the RTL with one case's patch, and the bench built on it: the top's
# with a checker bound into every partition, or the partition's own where the
# case holds a file named partition
define patched_bench
	@rm -rf $(2) && mkdir -p $(2)/rtl
	@cp $(TEST_RTL) $(2)/rtl/
	@for patch in $(1)/*.patch; do patch -s -d $(2)/rtl -p1 < $$patch || exit 1; done
	@if diff -q -r rtl $(2)/rtl > /dev/null; then echo "$(1): the patch changes nothing"; exit 1; fi
	@if [ -e $(1)/partition ]; then \
	  $(TEST_VERILATOR) --top-module wce_part_tb --Mdir $(2)/obj -o bench $(TEST_MODELS) $(2)/rtl/*.v $(PART_BENCH); \
	else \
	  $(TEST_VERILATOR) --top-module wce_tb --Mdir $(2)/obj -o bench $(TEST_MODELS) $(2)/rtl/*.v $(TEST_BENCH); \
	fi > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
endef

# the bench run of a case must fail with each line of its expected.txt
define failing_run
	@$(2)/obj/bench +verilator+seed+1 $$(cat $(1)/plusargs) +period_ns=$(TEST_PERIOD) > $(2)/run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(2)/run.log && ! grep -q '^BENCH FAIL' $(2)/run.log; then \
	    echo "$(1): the bench passed"; exit 1; \
	  fi
	@while read -r expected; do \
	  grep -F -- "$$expected" $(2)/run.log | head -n 1 | grep . || { echo "$(1): no '$$expected'"; exit 1; }; \
	done < $(1)/expected.txt
	@echo "$(1): the bench failed as expected"
endef

# every run of the top's bench with the partition port checker bound in
check-part-ports: $(CELL_MODELS)
	@rm -rf $(TESTS)/part_ports && mkdir -p $(TESTS)/part_ports
	@$(TEST_VERILATOR) --top-module wce_tb --Mdir $(TESTS)/part_ports/obj -o bench $(TEST_MODELS) $(TEST_RTL) $(TEST_BENCH) \
	  > $(TESTS)/part_ports/build.log 2>&1 || { tail -n 20 $(TESTS)/part_ports/build.log; exit 1; }
	@status=0; for run in $(TEST_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ':' ','); \
	  $(TESTS)/part_ports/obj/bench +verilator+seed+1 $$(echo $$run | tr ':' ' ') +period_ns=$(TEST_PERIOD) \
	    > $(TESTS)/part_ports/$$name.log 2>&1; \
	  if grep -q '^partition port checks in all four partitions' $(TESTS)/part_ports/$$name.log \
	    && grep -q '^BENCH PASS' $(TESTS)/part_ports/$$name.log && ! grep -q '^BENCH FAIL' $(TESTS)/part_ports/$$name.log; then \
	    echo "check-part-ports: $$name pass"; \
	  else \
	    echo "check-part-ports: $$name FAIL"; grep -m 3 '^ERROR' $(TESTS)/part_ports/$$name.log; status=1; \
	  fi; \
	done; exit $$status

# a distribution that offers blocks during the power-down drain
check-dist-drain-bad: $(CELL_MODELS)
	$(call patched_bench,tests/cases/dist_drain_bad,$(TESTS)/dist_drain_bad)
	$(call failing_run,tests/cases/dist_drain_bad,$(TESTS)/dist_drain_bad)

# each reset rule of the bench on a copy of the RTL that lacks its term
RESET_BAD_CASES = $(sort $(dir $(wildcard tests/cases/reset_bad/*/plusargs)))

check-reset-bad: $(foreach case,$(RESET_BAD_CASES),$(TESTS)/reset_bad/$(notdir $(case:/=))/run.log)

$(TESTS)/reset_bad/%/run.log: FORCE $(CELL_MODELS)
	$(call patched_bench,tests/cases/reset_bad/$*,$(TESTS)/reset_bad/$*)
	$(call failing_run,tests/cases/reset_bad/$*,$(TESTS)/reset_bad/$*)

# each caught survivor of the mutant draws, applied by hand, fails the bench run that catches it
check-mutants: $(foreach case,$(MUTANT_CASES),$(TESTS)/mutants/$(notdir $(case:/=))/run.log)

$(TESTS)/mutants/%/run.log: FORCE $(CELL_MODELS)
	$(call patched_bench,tests/cases/mutants/$*,$(TESTS)/mutants/$*)
	$(call failing_run,tests/cases/mutants/$*,$(TESTS)/mutants/$*)

# a proof of what a survivor changes, by equivalence of the modules that it
# touches in Yosys, or by a miter of both in SBY. SBY's exit code is 0 only
# when every task ends in PASS, and each task's status is read as well (the
# folder proof holds only SBY's database). The tasks run one at a time,
# since each runs its base case and its induction side by side
define proof
rm -rf $(2) && mkdir -p $(2)/rtl && cp $(TEST_RTL) $(2)/rtl/ && \
  for patch in $(1)/*.patch; do patch -s -d $(2)/rtl -p1 < $$patch || exit 1; done && \
  if diff -q -r rtl $(2)/rtl > /dev/null; then echo "$(1): the patch changes nothing"; exit 1; fi && \
  if [ -e $(1)/$(PROOF_SCRIPT) ]; then \
    (cd $(2) && GOLD=$(CURDIR)/rtl GATE=rtl CASE=$(CURDIR)/$(1) timeout $(CHECK_TIMEOUT) \
      yosys -q -l proof.log -c $(CURDIR)/$(1)/$(PROOF_SCRIPT) > /dev/null 2>&1); \
  else \
    (cd $(2) && GOLD=$(CURDIR)/rtl GATE=$(abspath $(2))/rtl CASE=$(CURDIR)/$(1) timeout $(CHECK_TIMEOUT) \
      sby --sequential --prefix proof $(CURDIR)/$(1)/$(basename $(PROOF_SCRIPT)).sby > proof.log 2>&1 || exit 1; \
      tasks=0; for task in proof*/; do \
        [ -e $${task}config.sby ] || continue; tasks=$$((tasks + 1)); grep -q '^PASS' $${task}status || exit 1; \
      done; [ $$tasks -gt 0 ]); \
  fi
endef

prove-mutants: $(foreach case,$(PROOF_CASES),$(TESTS)/proofs/$(notdir $(case:/=))/result)

$(TESTS)/proofs/%/result: FORCE
	@$(call proof,tests/cases/mutants/$*,$(TESTS)/proofs/$*) || { echo "prove-mutants: $* not proved"; exit 1; }
	@echo "prove-mutants: $* proved" | tee $@

# the same kind of proof on a change that does reach a port must fail
PROOF_BAD_CASES = $(sort $(dir $(wildcard tests/cases/proof_bad/*/proof.tcl tests/cases/proof_bad/*/proof.sby)))

prove-mutants-bad: $(foreach case,$(PROOF_BAD_CASES),$(TESTS)/proof_bad/$(notdir $(case:/=))/result)

$(TESTS)/proof_bad/%/result: FORCE
	@if $(call proof,tests/cases/proof_bad/$*,$(TESTS)/proof_bad/$*); then \
	  echo "prove-mutants-bad: $* was proved, though it changes a port"; exit 1; \
	fi
	@grep -F -f tests/cases/proof_bad/$*/expected.txt $(TESTS)/proof_bad/$*/proof.log | head -n 1 | grep . \
	  || { echo "prove-mutants-bad: $* failed without the expected message"; exit 1; }
	@echo "prove-mutants-bad: $* not proved, as expected" | tee $@
