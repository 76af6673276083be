# continuous integration on the partition's global placement: the scan
# stitch is legalised by the detailed placement script, and the repair stage
# is left out, since CI judges constraints, legality and supplies but no slack
CI_PART = $(P)/ci
$(eval $(call stage,$(CI_PART),3_place,part_detail_place,$(P)/3_2_scan_stitch.odb,$(PART_TOP),$(PART_SDC)))

.PHONY: ci-kit ci-place ci-place-flow ci-place-floorplan ci-place-floorplan-bad ci-place-bumps

# kit views and cell models, made once before the steps that share them run side by side
ci-kit: $(COMB_LIBS) $(SEQ_LIBS) $(REPAIR_LIBS) $(CELL_MODELS)

ci-place: $(CI_PART)/3_place.odb

# The checks of the placed partition run in a second make, whose partition
# folder is the CI's. It takes the CI database as up to date (-o), since its
# own rule for that file would run the repair stage, so this make brings the
# database up to date first.
CI_CHECKS = $(MAKE) --no-print-directory -o $(CI_PART)/3_place.odb P=$(CI_PART)

ci-place-flow: $(CI_PART)/3_place.odb $(T)/synth.v
	@$(CI_CHECKS) ci-flow

ci-place-floorplan: $(CI_PART)/3_place.odb
	@$(CI_CHECKS) check-floorplan

ci-place-floorplan-bad: $(CI_PART)/3_place.odb
	@$(CI_CHECKS) check-floorplan-bad

$(CI_PART)/$(PART_TOP)_placed.lef: $(CI_PART)/3_place.odb
	@rm -f $@
	@$(CI_CHECKS) $@

ci-place-bumps: $(CI_PART)/$(PART_TOP)_placed.lef $(T)/synth.v
	@$(CI_CHECKS) check-bumps TOP_PART_LEF=$< TOP_PART_LIB=
