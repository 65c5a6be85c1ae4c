# Release 1.4: release 1.3's function with the interrupt cause ROW_FAILED (eco/row_failed.patch) and
# the mends of four faults at the top's ports (r14/port_faults.patch), with the bench patches of
# both. The top is synthesized and laid out again in the revision's flow, against the revision's
# partition, which it leaves as it is; ports, pins and outline stay those of release 1.3.
R14 = r14
R14_DIR = build/$(R14)
R14_SOURCE = $(R14_DIR)/src
R14_PATCHES = eco/row_failed.patch r14/port_faults.patch
R14_BENCH_PATCHES = eco/row_failed_bench.patch r14/port_faults_bench.patch
R14_TOP_SIGNOFF ?= signoff/$(TOP)_$(R14).toml
R14_TOP_SIGNOFF_OUT = build/signoff/$(TOP)-$(R14)
R14_TOP_RESULTS = $(R14_DIR)/$(TOP)/results/asap7/$(TOP)/base
R14_VIEWS = $(LP_DIR)/$(TOP)/lane

R14_LANE_RTL = $(patsubst $(LP_SOURCE)/%,$(R14_SOURCE)/%,$(LP_LANE_RTL))
R14_TOP_RTL = $(patsubst $(LP_SOURCE)/%,$(R14_SOURCE)/%,$(LP_TOP_RTL))

r14_make = $(MAKE) --no-print-directory GRADE_SUBMAKE=1 LP_SUBMAKE=1 GARUT_BUILD_DIR=$(R14_DIR) GARUT_REVISION=$(LP) \
	LANE_BUILD=$(LP_DIR)/$(LANE) TOP_VIEWS=$(R14_VIEWS) TOP_LANE_GDS=$(CURDIR)/$(LP_LANE_RESULTS)/6_final.gds \
	LANE_RTL="$(R14_LANE_RTL)" TOP_RTL="$(R14_TOP_RTL)" \
	LANE_SIGNOFF=$(LP_LANE_SIGNOFF) LANE_SIGNOFF_OUT=$(LP_LANE_SIGNOFF_OUT) \
	TOP_SIGNOFF=$(R14_TOP_SIGNOFF) TOP_SIGNOFF_OUT=$(R14_TOP_SIGNOFF_OUT)

.PHONY: r14-sources r14-top signoff-r14-top r14-timing-top r14 image-r14

# the revision's sources copied and patched; files whose text is unchanged keep their dates, so
# that only a change of content restarts synthesis
r14-sources: $(R14_SOURCE)/.patched

$(R14_SOURCE)/.patched: $(LP_SOURCE)/.patched $(R14_PATCHES) $(R14_BENCH_PATCHES)
	rm -rf $(R14_DIR)/src.new
	mkdir -p $(R14_DIR)/src.new $(R14_SOURCE)
	cp -r $(LP_SOURCE)/rtl $(LP_SOURCE)/tb $(R14_DIR)/src.new/
	for patch in $(R14_PATCHES) $(R14_BENCH_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -F0 -d $(R14_DIR)/src.new < $$patch || exit 1; done
	rsync -rc --delete $(R14_DIR)/src.new/rtl $(R14_DIR)/src.new/tb $(R14_SOURCE)/
	rm -rf $(R14_DIR)/src.new
	touch $@

# top: synthesis of the patched RTL and layout against the revision's partition and its views
r14-top: r14-sources lp-views
	$(r14_make) gds-top

r14-timing-top:
	$(r14_make) timing-top

signoff-r14-top: r14-top
	$(r14_make) signoff-top

r14: r14-top

# picture of release 1.4's top from its merged GDS, with the spare cells of both levels
image-r14:
	$(MAKE) --no-print-directory image-top TOP_PICTURE_GDS=$(R14_TOP_RESULTS)/6_final.gds \
		TOP_PICTURE_SPARES="$(R14_TOP_RESULTS)/6_final.def $(LP_LANE_RESULTS)/6_final.def" \
		TOP_PICTURE=doc/images/$(TOP)_$(R14).png

# Release 1.4 alone, for its release run: release 1.0's partition (whose outline and final DEF the
# revision's partition keeps), the revision's partition with its run and views, release 1.3's top
# (whose ports, pins and outline release 1.4's frozen check holds), release 1.4's top with its
# run, and every own check of release 1.4. make signoff runs the same steps among the others.
.PHONY: signoff-r14
signoff-r14:
	$(MAKE) gds-lane
	$(MAKE) signoff-lp-front
	$(MAKE) signoff-r14-top TOP_SIGNOFF_JOBS=14
	$(MAKE) -j 3 r14-layout-checks r14-sim-checks r14-handoff
	$(MAKE) r14-doc-checks
	$(MAKE) r14-bench-negative interface-probe interface-probe-negative
	$(MAKE) spare-doc
