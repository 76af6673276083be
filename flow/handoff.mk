# power intent, read against the final top netlist and the DEF beside it
UPF = rtl/$(TOP_TOP).upf
UPF_DEF = $(TOP_NETLIST:.v=.def)
UPF_BAD = tests/cases/upf_bad
CHECK_UPF = python3 scripts/check_upf.py $(MODEL_ARGS) --part-ports rtl/$(PART_TOP).v --test-port test_mode

.PHONY: check-upf check-upf-bad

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
