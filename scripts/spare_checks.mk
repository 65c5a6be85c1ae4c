# spare cells of the final layouts of release 1.4, the revision's partition and release 1.4's top:
# groups, ties, clocks and spread
SPARE_LANE_DEF ?= $(LP_LANE_RESULTS)/6_final.def
SPARE_TOP_DEF ?= $(R14_TOP_RESULTS)/6_final.def
SPARE_TOP_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	$(LP_DIR)/$(TOP)/lane/$(LANE).lef

# No point of a partition's cell area may lie farther than 25 um from a group. The group counts
# follow the grids of the flow's settings: 9 by 4 tiles in the partition, of which four hold too
# little cell area, and 13 by 2 along the top's spine. The top's limit on the gap between
# neighbouring groups from west to east allows for the row-flag memories at the west end.
SPARE_DISTANCE_UM = 25
SPARE_LANE_GROUPS = 30
SPARE_TOP_GROUPS = 26
SPARE_TOP_GAP_UM = 40
SPARE_TABLES = build/lp_checks/spare_cells

.PHONY: check-spares-lane check-spares-top check-spares-negative

check-spares-lane: $(SPARE_LANE_DEF)
	mkdir -p $(SPARE_TABLES)
	python3 scripts/check_spares.py --def $< --lef $(LANE_LEFS) --max-distance $(SPARE_DISTANCE_UM) \
		--groups $(SPARE_LANE_GROUPS) --rst $(SPARE_TABLES)/$(LANE).rst

check-spares-top: $(SPARE_TOP_DEF)
	mkdir -p $(SPARE_TABLES)
	python3 scripts/check_spares.py --def $< --lef $(SPARE_TOP_LEFS) --max-distance $(SPARE_DISTANCE_UM) \
		--groups $(SPARE_TOP_GROUPS) --spine --max-gap $(SPARE_TOP_GAP_UM) --rst $(SPARE_TABLES)/$(TOP).rst

# the spare cells' places in the integration notes held to the layouts of release 1.4, or written
# from them with SPARE_DOC_UPDATE=1
SPARE_DOC = doc/spare_cells.rst
.PHONY: spare-doc
spare-doc: check-spares-lane check-spares-top
	python3 scripts/spare_doc.py --doc $(SPARE_DOC) --lane $(SPARE_TABLES)/$(LANE).rst --top $(SPARE_TABLES)/$(TOP).rst \
		$(if $(filter 1,$(SPARE_DOC_UPDATE)),--update,--check)

# the check fails on broken copies of the partition's DEF
check-spares-negative: $(SPARE_LANE_DEF)
	scripts/check_spares_negative.sh $< $(LANE_LEFS)
