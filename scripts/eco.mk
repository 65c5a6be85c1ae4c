# Functional ECO 1 on the routed top of release 1.0: FRAME_FLIPS. The release's RTL and bench
# stay as they are; the change stands in eco/ as patches, applied here to a copy.
ECO = garut_ecc_eco1
ECO_BUILD = build/$(ECO)
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCHES = eco/frame_flips.patch $(wildcard eco/bench.patch)
ECO_SIGNOFF ?= signoff/$(ECO).toml

.PHONY: eco-sources

# rtl/ and tb/ copied, then patched; a patch that doesn't apply exactly stops here
eco-sources: $(ECO_SOURCE)/.patched

$(ECO_SOURCE)/.patched: $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --forward --no-backup-if-mismatch -F0 -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@
