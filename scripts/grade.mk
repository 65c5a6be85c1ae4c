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

# Registers of the top that keep a data enable in place of a clock gate (none: with data enables
# on the registers loaded from m_axis_tready, the top read +24.0 ps and flat timing -10.2 ps,
# against +17.7 and +3.1 ps with clock gates, since that enable then fans out to 190 registers)
GRADE_TOP_UNGATED =

# the release's targets with the grade's folder, period, sources and sign-off runs
grade_make = $(MAKE) --no-print-directory GRADE_SUBMAKE=1 GARUT_BUILD_DIR=$(GRADE_DIR) CLK_PERIOD=$(GRADE_PERIOD) \
	GARUT_OUTLINE_FROM=$(LANE_BUILD)/outline.mk \
	LANE_RTL="$(GRADE_LANE_RTL)" TOP_RTL="$(GRADE_TOP_RTL)" TOP_UNGATED="$(GRADE_TOP_UNGATED)" \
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

# The grade's hand-off beside release 1.1's: the same views from the grade's layouts and runs,
# its constraints written at 909 ps, in build/handoff_g1100, with a read-back check of its own.
# make handoff builds both sets; the grade's own sub-make builds its set alone.
GRADE_HANDOFF_DIR = $(HANDOFF_DIR)_$(GRADE)
GRADE_HANDOFF_WORK = $(HANDOFF_WORK)_$(GRADE)
GRADE_ORIGIN = the 1.1 GHz grade: release 1.1's RTL with ECO 1's patch, laid out again at 909 ps in release 1.1's outline, pins and grid

.PHONY: grade-handoff grade-check-handoff image-grade
# picture of the grade's top from its merged GDS
image-grade:
	$(MAKE) --no-print-directory image-top TOP_PICTURE_GDS=$(GRADE_TOP_RESULTS)/6_final.gds \
		TOP_PICTURE=doc/images/$(TOP)_$(GRADE).png

grade-handoff:
	$(grade_make) handoff HANDOFF_DIR=$(GRADE_HANDOFF_DIR) HANDOFF_WORK=$(GRADE_HANDOFF_WORK) \
		HANDOFF_TOP_RESULTS=$(GRADE_TOP_RESULTS) HANDOFF_TOP_ODB=$(GRADE_TOP_RESULTS)/6_final.odb \
		HANDOFF_TOP_RUN=$(GRADE_TOP_SIGNOFF_OUT) HANDOFF_TOP_BASE_RUN= HANDOFF_TOP_ORIGIN="$(GRADE_ORIGIN)"

grade-check-handoff:
	$(grade_make) check-handoff HANDOFF_DIR=$(GRADE_HANDOFF_DIR)

ifneq ($(GRADE_SUBMAKE),1)
handoff: grade-handoff
endif
