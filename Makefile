# Boucle-SDT build. Tool commands, the equivalence targets among them, are
# in tools/tools.mk.

.PHONY: synth-lane synth-top
.DEFAULT_GOAL := synth-lane

# Content stamps
# A stage depends on the stamps of its inputs, each holding the input's
# hash and rewritten only when that changes, so that a stage is redone for
# new content and not for a new date. A new stamp takes its input's date.
STAMP_DIR := build/stamps
stamp = $(addprefix $(STAMP_DIR)/,$(addsuffix .sha256,$(1)))

$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if [ ! -f $@ ]; then mv $@.new $@; touch -r $< $@; \
	elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Release 1.1 is built by the functional ECO of eco/eco.mk from release
# 1.0's layout, and the patched copy of the sources lies here.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src

# Release 1.3 is built by the metal-only ECO of eco/eco2.mk from release
# 1.2's layout, with its own patched copy of the sources.
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src

# Release 1.4's lane is laid out again by eco/eco3.mk from its own patched
# copy of the sources, in release 1.3's boundary.
ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src

# Release 1.5's lane is laid out again by eco/eco4.mk from its own patched
# copy of the sources, in release 1.4's boundary.
ECO4_DIR := build/eco4
ECO4_SRC := $(ECO4_DIR)/src

# Release 1.6's lane is laid out again by eco/eco5.mk from its own patched
# copy of the sources, in release 1.5's boundary.
ECO5_DIR := build/eco5
ECO5_SRC := $(ECO5_DIR)/src

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include eco/spares.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco4.mk
include eco/eco5.mk
include flow/handoff.mk
include checks/checks.mk

synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

# CAN FD decoding at the edge-jitter limits in the model, outside CI:
# release 1.0's model, which loses frames, and release 1.1's in the ECO's
# copy. Each prints a table a rate pair and fails on any lost frame.
SWEEP_DRAWS ?= 20
.PHONY: sweep-canfd sweep-canfd-eco1 sweep-canfd-eco2 sweep-canfd-1.2-im2
sweep-canfd:
	@mkdir -p build/sweep
	$(PYTHON) model/sweep_canfd.py --draws $(SWEEP_DRAWS) --out build/sweep/canfd_release_1.0.txt

sweep-canfd-eco1: $(ECO1_SRC)/applied
	@mkdir -p build/sweep
	$(PYTHON) $(ECO1_SRC)/model/sweep_canfd.py --draws $(SWEEP_DRAWS) --out build/sweep/canfd_release_1.1.txt

# The same draws with every start of frame in the third bit of intermission:
# release 1.3's model, and release 1.2's model run by the script of release
# 1.3, which loses frames
sweep-canfd-eco2: $(ECO2_SRC)/applied
	@mkdir -p build/sweep
	$(PYTHON) $(ECO2_SRC)/model/sweep_canfd.py --draws $(SWEEP_DRAWS) --intermission 2 \
		--out build/sweep/canfd_release_1.3_intermission_2.txt

sweep-canfd-1.2-im2: $(ECO1_SRC)/applied $(ECO2_SRC)/applied
	@mkdir -p build/sweep
	$(PYTHON) $(ECO2_SRC)/model/sweep_canfd.py --draws $(SWEEP_DRAWS) --intermission 2 \
		--model $(ECO1_SRC)/model --out build/sweep/canfd_release_1.2_intermission_2.txt

# The same sweep with release 1.5's model, whose CAN decoding is release
# 1.3's
.PHONY: sweep-canfd-eco4
sweep-canfd-eco4: $(ECO4_SRC)/applied
	@mkdir -p build/sweep
	$(PYTHON) $(ECO4_SRC)/model/sweep_canfd.py --draws $(SWEEP_DRAWS) --intermission 2 \
		--out build/sweep/canfd_release_1.5_intermission_2.txt

# The checks of every landing (the README's test command)
.PHONY: ci
ci:
	bash tests/ci.sh

# The project's own checks of the routed levels, after sign-off, whose drop
# analysis and bench logs two of them read
OWN_CHECKS := scan-flush-lane scan-flush-top reset-x-lane reset-x-top flat-timing \
	mfg-check-lane mfg-check-top em-check-lane em-check-top outline-check-lane outline-check-top latency-report \
	clock-figures-lane clock-figures-top
BAD_INPUT_CHECKS := checks-bad-scan checks-bad-reset checks-bad-timing checks-bad-mfg checks-bad-em \
	checks-bad-outline checks-bad-latency checks-bad-handoff-sdc checks-bad-clocks checks-bad-abstract-tracks \
	checks-bad-unchanged-top checks-bad-antenna-strict checks-bad-spares checks-bad-compare checks-bad-masks \
	checks-bad-spares-used checks-bad-reset-path
SIGNOFF_JOBS ?= 12
# A run of record renews runs/signoff.csv, which is then committed
SIGNOFF_FLAGS ?= --record

.PHONY: checks checks-bad signoff
checks: $(OWN_CHECKS)
checks-bad: $(BAD_INPUT_CHECKS)

# Release 1.1: release 1.0 built from the checkout to GDS, the functional
# ECO on its layout, the whole sign-off run of both ECO levels, and the own
# checks on them (make signoff-1.1). Each part runs even when an earlier one
# fails, and the target fails if any did.
ECO1_SIGNOFF_DIR := build/signoff-eco1
ECO1_LEVELS = CHECK_LANE_DIR=$(ECO1_LANE_DIR) CHECK_TOP_DIR=$(ECO1_TOP_DIR) CHECK_SIGNOFF_DIR=$(ECO1_SIGNOFF_DIR) \
	CHECKS_DIR=build/checks-eco1

.PHONY: checks-eco1 signoff-1.0 signoff-1.1 antenna-strict-eco1 checks-eco1-reference
checks-eco1:
	$(MAKE) -k checks abstract-tracks-check unchanged-top $(ECO1_LEVELS)

# The own checks of release 1.1 that release 1.2 is compared with, which
# need its layouts alone and no sign-off run
checks-eco1-reference: eco1 $(ECO1_TOP_DIR)/sdt_top.lef
	$(MAKE) -k clock-figures scan-flush-lane scan-flush-top flat-timing $(ECO1_LEVELS)

# The strict antenna check of both ECO levels' GDS, apart from the rest
# since the top takes about half an hour
antenna-strict-eco1:
	$(MAKE) -k antenna-strict $(ECO1_LEVELS)

# The strict antenna check of both levels of release 1.2, apart from the
# rest as for the ECO levels
antenna-strict-spares:
	$(MAKE) -k antenna-strict $(SPARES_LEVELS)

signoff-1.1: finish-lane abstract-lane spef-lane finish-top spef-top eco1 $(ECO1_TOP_DIR)/sdt_top.lef
	status=0; \
	signoff run signoff/sdt_lane_eco1.toml -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF_DIR)/sdt_lane || status=1; \
	signoff run signoff/sdt_top_eco1.toml -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF_DIR)/sdt_top || status=1; \
	$(MAKE) checks-eco1 || status=1; \
	exit $$status

# Release 1.2: release 1.0 built from the checkout to GDS, functional ECO 1
# on its layout, the spare cells on both ECO levels, the whole sign-off run
# of both spare levels, their own checks with the spare check, and their
# comparison with release 1.1's (make signoff-1.2). Each part runs even when
# an earlier one fails, and the target fails if any did.
SPARES_SIGNOFF_DIR := build/signoff-spares
SPARES_CHECKS_DIR := build/checks-spares
SPARES_LEVELS = CHECK_LANE_DIR=$(SPARES_LANE_DIR) CHECK_TOP_DIR=$(SPARES_TOP_DIR) CHECK_SIGNOFF_DIR=$(SPARES_SIGNOFF_DIR) \
	CHECKS_DIR=$(SPARES_CHECKS_DIR)

.PHONY: checks-spares antenna-strict-spares signoff-1.2 checks-spares-reference
checks-spares:
	status=0; \
	$(MAKE) -k checks abstract-tracks-check spares-check $(SPARES_LEVELS) || status=1; \
	$(MAKE) checks-eco1-reference || status=1; \
	$(MAKE) release-compare $(SPARES_LEVELS) || status=1; \
	exit $$status

signoff-1.2: finish-lane abstract-lane spef-lane finish-top spef-top eco1 $(ECO1_TOP_DIR)/sdt_top.lef spares
	status=0; \
	signoff run signoff/sdt_lane_spares.toml -j $(SIGNOFF_JOBS) --out $(SPARES_SIGNOFF_DIR)/sdt_lane || status=1; \
	signoff run signoff/sdt_top_spares.toml -j $(SIGNOFF_JOBS) --out $(SPARES_SIGNOFF_DIR)/sdt_top || status=1; \
	$(MAKE) checks-spares || status=1; \
	exit $$status

# The own checks of release 1.2 that release 1.3 is compared with, which
# need its layouts alone and no sign-off run
checks-spares-reference: spares $(SPARES_TOP_DIR)/sdt_top.lef
	$(MAKE) -k clock-figures scan-flush-lane scan-flush-top flat-timing $(SPARES_LEVELS)

# Release 1.3: release 1.0 built from the checkout to GDS, functional ECO 1
# on its layout, the spare cells, the metal-only ECO 2 on release 1.2's
# lane, the whole sign-off run of both 1.3 levels, their own checks with
# the spare check, the mask list, the top held to release 1.2's, and their
# comparison with release 1.2's. Each part runs even when an earlier one
# fails, and the target fails if any did.
ECO2_SIGNOFF_DIR := build/signoff-eco2
ECO2_CHECKS_DIR := build/checks-eco2
ECO2_LEVELS = CHECK_LANE_DIR=$(ECO2_LANE_DIR) CHECK_TOP_DIR=$(ECO2_TOP_DIR) CHECK_SIGNOFF_DIR=$(ECO2_SIGNOFF_DIR) \
	CHECKS_DIR=$(ECO2_CHECKS_DIR) SPARES_RELEASED_LANE=$(SPARES_LANE_DIR)/final.def \
	SPARES_RELEASED_TOP=$(SPARES_TOP_DIR)/final.def RELEASED_TOP_DIR=$(SPARES_TOP_DIR) UNCHANGED_TOP_DIR=$(ECO2_TOP_DIR)
eco2_report_list = $$(sed -n 's/^metal eco: $(1) //p' $(ECO2_LANE_DIR)/reports/6_metal_eco.rpt | tr -d ' ')

.PHONY: checks-eco2 antenna-strict-eco2
checks-eco2:
	status=0; \
	$(MAKE) -k checks abstract-tracks-check spares-check mask-list unchanged-top $(ECO2_LEVELS) \
	    SPARES_USED_LANE=$(call eco2_report_list,spares used) SPARES_FREED_LANE=$(call eco2_report_list,freed cells) \
	    || status=1; \
	$(MAKE) checks-spares-reference || status=1; \
	$(MAKE) release-compare $(ECO2_LEVELS) RELEASE_BEFORE_DIR=$(SPARES_CHECKS_DIR) || status=1; \
	exit $$status

# The strict antenna check of both levels of release 1.3
antenna-strict-eco2:
	$(MAKE) -k antenna-strict $(ECO2_LEVELS)

# Release 1.3 again, as released: the whole sign-off run of both 1.3
# levels and their own checks (make signoff-1.3)
signoff-1.3: finish-lane abstract-lane spef-lane finish-top spef-top eco1 $(ECO1_TOP_DIR)/sdt_top.lef spares eco2 \
	$(ECO2_TOP_DIR)/sdt_top.lef
	status=0; \
	signoff run signoff/sdt_lane_eco2.toml -j $(SIGNOFF_JOBS) --out $(ECO2_SIGNOFF_DIR)/sdt_lane || status=1; \
	signoff run signoff/sdt_top_eco2.toml -j $(SIGNOFF_JOBS) --out $(ECO2_SIGNOFF_DIR)/sdt_top || status=1; \
	$(MAKE) checks-eco2 || status=1; \
	exit $$status

# Release 1.4: every earlier release's layout built from the checkout, the
# lane laid out again from release 1.4's RTL with release 1.3's boundary,
# the whole sign-off run of both 1.4 levels, their own checks with the spare
# check (the lane's clock wires against its run before the spares), the
# reset path into the lane's memories, and the top held to release 1.3's.
# The lane is a new layout, so the clock figures and scan chains are not
# compared with release 1.3's. Each part runs even when an earlier one
# fails, and the target fails if any did.
ECO3_SIGNOFF_DIR := build/signoff-eco3
ECO3_CHECKS_DIR := build/checks-eco3
ECO3_LEVELS = CHECK_LANE_DIR=$(ECO3_LANE_DIR) CHECK_TOP_DIR=$(ECO3_TOP_DIR) CHECK_SIGNOFF_DIR=$(ECO3_SIGNOFF_DIR) \
	CHECKS_DIR=$(ECO3_CHECKS_DIR) SPARES_RELEASED_LANE=$(ECO3_RUN_DIR)/final.def \
	SPARES_RELEASED_TOP=$(ECO1_TOP_DIR)/final.def RELEASED_TOP_DIR=$(ECO2_TOP_DIR) UNCHANGED_TOP_DIR=$(ECO3_TOP_DIR)

.PHONY: checks-eco3 antenna-strict-eco3
checks-eco3:
	$(MAKE) -k checks abstract-tracks-check spares-check unchanged-top reset-path-lane $(ECO3_LEVELS)

# The strict antenna check of both levels of release 1.4
antenna-strict-eco3:
	$(MAKE) -k antenna-strict $(ECO3_LEVELS)

# Release 1.4 again, as released: the whole sign-off run of both 1.4
# levels and their own checks (make signoff-1.4)
signoff-1.4: finish-lane abstract-lane spef-lane finish-top spef-top eco1 $(ECO1_TOP_DIR)/sdt_top.lef spares eco2 \
	$(ECO2_TOP_DIR)/sdt_top.lef eco3 $(ECO3_TOP_DIR)/sdt_top.lef
	status=0; \
	signoff run signoff/sdt_lane_eco3.toml -j $(SIGNOFF_JOBS) --out $(ECO3_SIGNOFF_DIR)/sdt_lane || status=1; \
	signoff run signoff/sdt_top_eco3.toml -j $(SIGNOFF_JOBS) --out $(ECO3_SIGNOFF_DIR)/sdt_top || status=1; \
	$(MAKE) checks-eco3 || status=1; \
	exit $$status

# Release 1.5: every earlier release's layout built from the checkout, the
# lane laid out again from release 1.5's RTL with release 1.4's boundary,
# the whole sign-off run of both 1.5 levels, their own checks with the spare
# check (the lane's clock wires against its run before the spares), the
# reset path into the lane's memories, and the top held to release 1.4's.
# Each part runs even when an earlier one fails, and the target fails if any
# did.
ECO4_SIGNOFF_DIR := build/signoff-eco4
ECO4_CHECKS_DIR := build/checks-eco4
ECO4_LEVELS = CHECK_LANE_DIR=$(ECO4_LANE_DIR) CHECK_TOP_DIR=$(ECO4_TOP_DIR) CHECK_SIGNOFF_DIR=$(ECO4_SIGNOFF_DIR) \
	CHECKS_DIR=$(ECO4_CHECKS_DIR) SPARES_RELEASED_LANE=$(ECO4_RUN_DIR)/final.def \
	SPARES_RELEASED_TOP=$(ECO1_TOP_DIR)/final.def RELEASED_TOP_DIR=$(ECO3_TOP_DIR) UNCHANGED_TOP_DIR=$(ECO4_TOP_DIR)

.PHONY: checks-eco4 antenna-strict-eco4
checks-eco4:
	$(MAKE) -k checks abstract-tracks-check spares-check unchanged-top reset-path-lane $(ECO4_LEVELS)

# The strict antenna check of both levels of release 1.5
antenna-strict-eco4:
	$(MAKE) -k antenna-strict $(ECO4_LEVELS)

# Release 1.5 again, as released: the whole sign-off run of both 1.5
# levels and their own checks (make signoff-1.5)
signoff-1.5: finish-lane abstract-lane spef-lane finish-top spef-top eco1 $(ECO1_TOP_DIR)/sdt_top.lef spares eco2 \
	$(ECO2_TOP_DIR)/sdt_top.lef eco3 $(ECO3_TOP_DIR)/sdt_top.lef eco4 $(ECO4_TOP_DIR)/sdt_top.lef
	status=0; \
	signoff run signoff/sdt_lane_eco4.toml -j $(SIGNOFF_JOBS) --out $(ECO4_SIGNOFF_DIR)/sdt_lane || status=1; \
	signoff run signoff/sdt_top_eco4.toml -j $(SIGNOFF_JOBS) --out $(ECO4_SIGNOFF_DIR)/sdt_top || status=1; \
	$(MAKE) checks-eco4 || status=1; \
	exit $$status

# Release 1.6: every earlier release's layout built from the checkout, the
# lane laid out again from release 1.6's RTL with release 1.5's boundary,
# the whole sign-off run of both 1.6 levels, their own checks with the spare
# check (the lane's clock wires against its run before the spares), the
# reset path into the lane's memories, and the top held to release 1.5's.
# Each part runs even when an earlier one fails, and the target fails if any
# did.
ECO5_SIGNOFF_DIR := build/signoff-eco5
ECO5_CHECKS_DIR := build/checks-eco5
ECO5_LEVELS = CHECK_LANE_DIR=$(ECO5_LANE_DIR) CHECK_TOP_DIR=$(ECO5_TOP_DIR) CHECK_SIGNOFF_DIR=$(ECO5_SIGNOFF_DIR) \
	CHECKS_DIR=$(ECO5_CHECKS_DIR) SPARES_RELEASED_LANE=$(ECO5_RUN_DIR)/final.def \
	SPARES_RELEASED_TOP=$(ECO1_TOP_DIR)/final.def RELEASED_TOP_DIR=$(ECO4_TOP_DIR) UNCHANGED_TOP_DIR=$(ECO5_TOP_DIR)

.PHONY: checks-eco5 antenna-strict-eco5
checks-eco5:
	$(MAKE) -k checks abstract-tracks-check spares-check unchanged-top reset-path-lane $(ECO5_LEVELS)

# The strict antenna check of both levels of release 1.6
antenna-strict-eco5:
	$(MAKE) -k antenna-strict $(ECO5_LEVELS)

signoff: finish-lane abstract-lane spef-lane finish-top spef-top eco1 $(ECO1_TOP_DIR)/sdt_top.lef spares eco2 \
	$(ECO2_TOP_DIR)/sdt_top.lef eco3 $(ECO3_TOP_DIR)/sdt_top.lef eco4 $(ECO4_TOP_DIR)/sdt_top.lef \
	eco5 $(ECO5_TOP_DIR)/sdt_top.lef
	status=0; \
	signoff run signoff/sdt_lane_eco5.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO5_SIGNOFF_DIR)/sdt_lane || status=1; \
	signoff run signoff/sdt_top_eco5.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO5_SIGNOFF_DIR)/sdt_top || status=1; \
	$(MAKE) checks-eco5 || status=1; \
	exit $$status

# Release 1.0's own levels, signed off as released, and their own checks
signoff-1.0: finish-lane abstract-lane spef-lane finish-top spef-top
	status=0; \
	signoff run signoff/sdt_lane.toml -j $(SIGNOFF_JOBS) --out build/signoff/sdt_lane || status=1; \
	signoff run signoff/sdt_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/sdt_top || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# Release: a run of record, the release bars at both levels of release 1.6,
# the own checks again on the release runs' reports, the hand-off of
# release 1.6 with its spare lists, and the picture of the new lane. Run it
# from a fresh clone with build/ empty. Each step runs even when an earlier
# one fails, and the target fails if any did.
.PHONY: release
release:
	status=0; \
	$(MAKE) signoff || status=1; \
	signoff run signoff/sdt_lane_eco5.toml --release -j $(SIGNOFF_JOBS) --out $(ECO5_SIGNOFF_DIR)/sdt_lane || status=1; \
	signoff run signoff/sdt_top_eco5.toml --release -j $(SIGNOFF_JOBS) --out $(ECO5_SIGNOFF_DIR)/sdt_top || status=1; \
	$(MAKE) checks-eco5 || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) eco5-pictures || status=1; \
	exit $$status
