# Functional ECO 2 (release 1.3) as a metal-only change on release 1.2
#
# The patches of eco/eco1 and then eco/eco2 are applied to a copy of the
# sources. The lane is changed on release 1.2's routed database with no
# base-layer shape touched; the top keeps release 1.2's database and takes
# the new lane's GDS and views.

ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_LANE_DIR := $(ECO2_DIR)/lane
ECO2_TOP_DIR := $(ECO2_DIR)/top

.PHONY: eco2-source

# Patched copy
$(ECO2_SRC)/applied: $(call stamp,$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO1_COPIED))
	@test -n "$(strip $(ECO1_COPIED))" || { echo "eco2: no tracked files to copy"; exit 1; }
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp --parents $(ECO1_COPIED) $(ECO2_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	    patch -p1 -s -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO2_SRC) && find . -type f ! -name applied | sort | xargs sha256sum > applied

eco2-source: $(ECO2_SRC)/applied
