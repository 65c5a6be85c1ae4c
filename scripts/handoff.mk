HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work

# Signed-off layouts and runs of both levels. The top is the release's routed top with ECO 1
# applied, whose database the ECO stage writes as eco1.odb, and the run of the layout that the
# ECO started from is named as its base. The release's own top is handed off with
# HANDOFF_TOP_RESULTS=$(TOP_RESULTS), HANDOFF_TOP_ODB=$(TOP_RESULTS)/6_final.odb,
# HANDOFF_TOP_RUN=$(TOP_SIGNOFF_OUT) and HANDOFF_TOP_BASE_RUN and HANDOFF_TOP_ORIGIN empty.
HANDOFF_TOP_RESULTS ?= $(ECO_RESULTS)
HANDOFF_TOP_ODB ?= $(ECO_RESULTS)/eco1.odb
HANDOFF_TOP_RUN ?= $(ECO_SIGNOFF_OUT)
HANDOFF_TOP_BASE_RUN ?= $(TOP_SIGNOFF_OUT)
HANDOFF_TOP_ORIGIN ?= the routed top of release 1.0 (commit 94a6615) with ECO 1 (FRAME_FLIPS) applied
HANDOFF_LANE_RESULTS ?= $(LANE_RESULTS)
HANDOFF_LANE_VIEWS ?= $(ROUTED_VIEWS)
HANDOFF_LANE_VIEWS_WORK ?= $(LANE_BUILD)/views
HANDOFF_LANE_RUN ?= $(LANE_SIGNOFF_OUT)

# the kit gives these memories as abstracts only, so the GDS names them without a layout
HANDOFF_ABSTRACT_CELLS ?= fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64

HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
handoff_run_corner_slow = SS
handoff_run_corner_typ = TT
handoff_run_corner_fast = FF
HANDOFF_TOP_LIBS_slow = $(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS)
HANDOFF_TOP_LIBS_typ = $(TYPICAL_CELL_LIBS) $(TOP_MACRO_LIBS)
HANDOFF_TOP_LIBS_fast = $(FAST_CELL_LIBS) $(TOP_MACRO_LIBS)
HANDOFF_TOP_VIEWS = $(HANDOFF_WORK)/$(TOP)
HANDOFF_LANE_ODB = $(HANDOFF_LANE_RESULTS)/6_final.odb

# parasitics of a corner: the sign-off run's, or else the views session's own extraction
# $(call handoff_spef,RUN,CORNER,VIEWS)
handoff_spef = $(firstword $(wildcard $(1)/parasitics/$(handoff_run_corner_$(2)).spef) $(3)_$(2).spef)
handoff_top_spef = $(call handoff_spef,$(HANDOFF_TOP_RUN),$(1),$(HANDOFF_TOP_VIEWS)/$(TOP))
handoff_lane_spef = $(call handoff_spef,$(HANDOFF_LANE_RUN),$(1),$(HANDOFF_LANE_VIEWS_WORK)/$(LANE))

# name in the hand-off and its source
HANDOFF_SOURCES = \
	$(TOP).gds:$(HANDOFF_TOP_RESULTS)/6_final.gds \
	$(TOP).lef:$(HANDOFF_TOP_VIEWS)/$(TOP).lef \
	$(TOP).pins:$(HANDOFF_TOP_VIEWS)/$(TOP).pins \
	$(LANE).lef:$(HANDOFF_LANE_VIEWS)/$(LANE).lef \
	$(LANE).pins:$(HANDOFF_LANE_VIEWS)/$(LANE).pins \
	$(TOP).v:$(HANDOFF_TOP_RUN)/layout/final.v \
	$(LANE).v:$(HANDOFF_LANE_RUN)/layout/final.v \
	$(foreach corner,$(HANDOFF_CORNERS), \
		$(TOP)_$(corner).lib:$(HANDOFF_TOP_VIEWS)/$(TOP)_$(corner).lib \
		$(LANE)_$(corner).lib:$(HANDOFF_LANE_VIEWS)/$(LANE)_$(corner).lib \
		$(TOP)_$(corner).spef:$(call handoff_top_spef,$(corner)) \
		$(LANE)_$(corner).spef:$(call handoff_lane_spef,$(corner))) \
	$(foreach mode,$(HANDOFF_MODES), \
		$(TOP).$(mode).sdc:$(HANDOFF_WORK)/$(TOP).$(mode).sdc \
		$(LANE).$(mode).sdc:$(HANDOFF_WORK)/$(LANE).$(mode).sdc)
handoff_name = $(word 1,$(subst :, ,$(1)))
handoff_source = $(word 2,$(subst :, ,$(1)))
HANDOFF_FILES = $(foreach pair,$(HANDOFF_SOURCES),$(HANDOFF_DIR)/$(call handoff_name,$(pair)))

.PHONY: handoff check-handoff

handoff: $(HANDOFF_WORK)/check.txt

# The names of the sources are kept, so that other runs or layouts named on the command line
# are copied even when they are older than the hand-off.
HANDOFF_INPUTS = $(HANDOFF_WORK)/inputs
handoff_input_names = $(HANDOFF_SOURCES) $(HANDOFF_TOP_RUN) $(HANDOFF_LANE_RUN) $(HANDOFF_TOP_BASE_RUN) \
	$(HANDOFF_TOP_ODB) $(HANDOFF_LANE_ODB) $(HANDOFF_TOP_ORIGIN)
$(HANDOFF_INPUTS): FORCE
	@mkdir -p $(@D)
	@echo "$(handoff_input_names)" | cmp -s - $@ || echo "$(handoff_input_names)" > $@

# the commit and whether the tree differs from it, for the manifest
HANDOFF_COMMIT = $(HANDOFF_WORK)/commit
$(HANDOFF_COMMIT): FORCE
	@mkdir -p $(@D)
	@head=$$(git rev-parse HEAD) && changed=$$(git status --porcelain | wc -l) || exit 1; \
		echo "$$head $$changed" | cmp -s - $@ || echo "$$head $$changed" > $@

# copies
define handoff_copy
$(HANDOFF_DIR)/$(call handoff_name,$(1)): $(call handoff_source,$(1)) $(HANDOFF_INPUTS)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach pair,$(HANDOFF_SOURCES),$(eval $(call handoff_copy,$(pair))))

# top: timing model of a corner in a session of its own, in functional mode with scan_en
# held at 0, from the sign-off run's parasitics of that corner where they exist; the slow
# session also writes the abstract and its pin order. Each session writes into a folder of
# its own, so that a failed one leaves no view behind.
handoff_run_spef = $(HANDOFF_TOP_RUN)/parasitics/$(handoff_run_corner_$(1)).spef
handoff_top_views = GARUT_LIBS="$(HANDOFF_TOP_LIBS_$(1)) $(HANDOFF_LANE_VIEWS)/$(LANE)_$(1).lib" \
	GARUT_CORNER=$(1) GARUT_BLOCK=$(TOP) GARUT_ODB=$(HANDOFF_TOP_ODB) GARUT_SDC=$(TOP_SDC) \
	GARUT_SPEF=$(call handoff_run_spef,$(1)) GARUT_VIEWS=$(2) GARUT_WORK=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	SIGNOFF_MODE=func $(call layout_script,flow/scripts/block_views.tcl,$(HANDOFF_WORK)/$(TOP)_$(1).log)

define handoff_top_corner
$(HANDOFF_TOP_VIEWS)/$(TOP)_$(1).lib $(if $(wildcard $(call handoff_run_spef,$(1))),,$(HANDOFF_TOP_VIEWS)/$(TOP)_$(1).spef) &: \
		$(HANDOFF_TOP_ODB) \
		$(wildcard $(call handoff_run_spef,$(1))) $(HANDOFF_LANE_VIEWS)/$(LANE)_$(1).lib $(TOP_SDC) \
		flow/scripts/block_views.tcl flow/scripts/port_insertion.tcl $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF_TOP_VIEWS)/$(1).part
	mkdir -p $(HANDOFF_TOP_VIEWS)/$(1).part
	$$(call handoff_top_views,$(1),$(HANDOFF_TOP_VIEWS)/$(1).part)
	mv $(HANDOFF_TOP_VIEWS)/$(1).part/* $(HANDOFF_TOP_VIEWS)/
	rmdir $(HANDOFF_TOP_VIEWS)/$(1).part
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_corner,$(corner))))

$(HANDOFF_TOP_VIEWS)/$(TOP).lef $(HANDOFF_TOP_VIEWS)/$(TOP).pins: $(HANDOFF_TOP_VIEWS)/$(TOP)_slow.lib
	test -s $@

# constraints of each mode with the budgets' reference pins resolved, so that they read
# without the sign-off helper; they are resolved as at the slow corner
handoff_sdc = GARUT_LIBS="$(1)" GARUT_ODB=$(2) GARUT_SPEF=$(3) GARUT_SDC=$(4) GARUT_OUT=$(5).part SIGNOFF_MODE=$(6) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(call layout_script,flow/scripts/handoff_sdc.tcl,$(5).log) && mv $(5).part $(5)

$(HANDOFF_WORK)/$(TOP).%.sdc: $(HANDOFF_TOP_ODB) $(call handoff_top_spef,slow) $(HANDOFF_LANE_VIEWS)/$(LANE)_slow.lib \
		constraints/$(TOP).%.sdc flow/scripts/handoff_sdc.tcl $(HANDOFF_INPUTS)
	rm -f $@
	$(call handoff_sdc,$(HANDOFF_TOP_LIBS_slow) $(HANDOFF_LANE_VIEWS)/$(LANE)_slow.lib,$(HANDOFF_TOP_ODB),$(call handoff_top_spef,slow),constraints/$(TOP).$*.sdc,$@,$*)

$(HANDOFF_WORK)/$(LANE).%.sdc: $(HANDOFF_LANE_ODB) $(call handoff_lane_spef,slow) constraints/$(LANE).%.sdc \
		flow/scripts/handoff_sdc.tcl $(HANDOFF_INPUTS)
	rm -f $@
	$(call handoff_sdc,$(LANE_CORNER_LIBS_slow),$(HANDOFF_LANE_ODB),$(call handoff_lane_spef,slow),constraints/$(LANE).$*.sdc,$@,$*)

# manifest: every file with its size and checksum, the commit, each level's run and the run of
# the layout that the top's ECO started from
$(HANDOFF_DIR)/MANIFEST.json: $(HANDOFF_FILES) $(HANDOFF_TOP_RUN)/report.json $(HANDOFF_LANE_RUN)/report.json \
		$(if $(HANDOFF_TOP_BASE_RUN),$(HANDOFF_TOP_BASE_RUN)/report.json) $(HANDOFF_COMMIT) $(HANDOFF_INPUTS) \
		scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --output $@.part --commit $(HANDOFF_COMMIT) \
		--run $(TOP) $(HANDOFF_TOP_RUN) --run $(LANE) $(HANDOFF_LANE_RUN) \
		$(if $(HANDOFF_TOP_BASE_RUN),--base-run $(TOP) $(HANDOFF_TOP_BASE_RUN)) \
		$(if $(HANDOFF_TOP_ORIGIN),--origin $(TOP) "$(HANDOFF_TOP_ORIGIN)") \
		$(foreach pair,$(HANDOFF_SOURCES),--file $(call handoff_name,$(pair)) $(call handoff_source,$(pair))) \
		--sources $(TOP) $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_RESULTS)/6_final.def $(TOP_SDC) constraints/$(TOP).shift.sdc \
		--sources $(LANE) $(HANDOFF_LANE_ODB) $(HANDOFF_LANE_RESULTS)/6_final.def constraints/$(LANE).func.sdc \
			constraints/$(LANE).shift.sdc
	mv $@.part $@

# read-back of the views; a failed check leaves no stamp, so the next call runs it again
HANDOFF_CHECK = $(HANDOFF_PYTHON) scripts/check_handoff.py --manifest $(HANDOFF_DIR)/MANIFEST.json \
	--abstract-cells $(HANDOFF_ABSTRACT_CELLS)

$(HANDOFF_WORK)/check.txt: $(HANDOFF_DIR)/MANIFEST.json scripts/check_handoff.py
	rm -f $@
	$(HANDOFF_CHECK) > $@.part; status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

check-handoff:
	$(HANDOFF_CHECK)
