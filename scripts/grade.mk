# The 1.1 GHz grade: release 1.1's function (release 1.0's RTL with ECO 1's patch), outline,
# macro places, pins and grid, synthesized and laid out with clk at 909 ps. The grade runs the
# release's own targets in a folder of its own (build/g1100), with the period of clk in
# CLK_PERIOD for synthesis, every layout stage and every session that reads the constraints.
GRADE = g1100
GRADE_PERIOD = 909
GRADE_DIR = build/$(GRADE)
GRADE_LANE = $(LANE)-$(GRADE)
GRADE_TOP = $(TOP)-$(GRADE)
GRADE_LANE_SIGNOFF ?= signoff/$(LANE)_$(GRADE).toml
GRADE_TOP_SIGNOFF ?= signoff/$(TOP)_$(GRADE).toml
GRADE_LANE_SIGNOFF_OUT = build/signoff/$(GRADE_LANE)
GRADE_TOP_SIGNOFF_OUT = build/signoff/$(GRADE_TOP)
GRADE_LANE_RESULTS = $(GRADE_DIR)/$(LANE)/results/asap7/$(LANE)/base
GRADE_TOP_RESULTS = $(GRADE_DIR)/$(TOP)/results/asap7/$(TOP)/base
GRADE_VIEWS = $(GRADE_DIR)/$(TOP)/lane

# the patched sources of ECO 1, as the grade's design files name them
GRADE_LANE_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(LANE_RTL))
GRADE_TOP_RTL = $(call rtl_files,$(ECO_SOURCE)/rtl/top)

# the release's targets with the grade's folder, period, sources and sign-off runs
grade_make = $(MAKE) --no-print-directory GARUT_BUILD_DIR=$(GRADE_DIR) CLK_PERIOD=$(GRADE_PERIOD) \
	GARUT_OUTLINE_FROM=$(LANE_BUILD)/outline.mk \
	LANE_RTL="$(GRADE_LANE_RTL)" TOP_RTL="$(GRADE_TOP_RTL)" \
	LANE_SIGNOFF=$(GRADE_LANE_SIGNOFF) LANE_SIGNOFF_OUT=$(GRADE_LANE_SIGNOFF_OUT) \
	TOP_SIGNOFF=$(GRADE_TOP_SIGNOFF) TOP_SIGNOFF_OUT=$(GRADE_TOP_SIGNOFF_OUT)

.PHONY: grade-sources grade-lane grade-views grade-top signoff-grade-lane signoff-grade-top \
	grade-timing-lane grade-timing-top grade

# the patched sources, and the release's outline of the partition, which the grade keeps
grade-sources: eco-sources $(LANE_BUILD)/outline.mk

# partition: synthesis and layout at 909 ps to the final GDS
grade-lane: grade-sources
	$(grade_make) gds-lane

# partition: its timing views for the grade's top, one corner a session
grade-views: grade-lane
	$(grade_make) views-lane

# top: synthesis of the patched RTL and layout at 909 ps against the grade's partition
grade-top: grade-sources
	$(grade_make) gds-top

# the flow's timing of a stage, as timing-lane and timing-top read it
grade-timing-lane:
	$(grade_make) timing-lane
grade-timing-top:
	$(grade_make) timing-top

# the grade's sign-off runs; the top's check of levels reads the grade's partition run
signoff-grade-lane: grade-lane
	$(grade_make) signoff-lane

signoff-grade-top: grade-top
	$(grade_make) signoff-top

grade: grade-views
	$(MAKE) grade-top
