# Hand-off of both levels to the chip
#
# Each level's folder in build/handoff holds its layout, views, netlists,
# parasitics, constraints and timing, the reports behind them and a
# manifest. Layout, views and netlists are the flow's own. Parasitics, drop
# analysis and the reference registers of the port delays come from
# sign-off's run of the level (make signoff), and the manufacturability,
# electromigration and latency reports from the own checks after it. The
# hand-off makes none of these, and stops where one is missing.

HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff-work
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS := sdt_lane sdt_top
SIGNOFF_DIR ?= build/signoff-eco5
HANDOFF_CHECKS_DIR ?= build/checks-eco5
HANDOFF_RUN := $(shell date -u +%Y%m%dT%H%M%SZ)

# Constraints and timing are read in OpenROAD, whose timer sign-off uses.
# The router's own timer reads the same SPEF up to 40 ps apart and takes
# other registers as nearest the mean clock arrival.
HANDOFF_STA = $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# Levels
# The hand-off is release 1.6's: the lane laid out again in ECO 5
LEVEL_DIR_sdt_lane := $(ECO5_LANE_DIR)
LEVEL_DIR_sdt_top := $(ECO5_TOP_DIR)
LEVEL_ENV_sdt_lane = $(ECO5_LANE_ENV)
LEVEL_ENV_sdt_top = $(ECO5_TOP_ENV)
LEVEL_CHECKS_sdt_lane := $(HANDOFF_CHECKS_DIR)/lane
LEVEL_CHECKS_sdt_top := $(HANDOFF_CHECKS_DIR)/top
LEVEL_NAME_sdt_lane := lane partition
LEVEL_NAME_sdt_top := top level
# The top is timed on the lane's views, as sign-off times it.
LEVEL_READS_sdt_lane :=
LEVEL_READS_sdt_top := $(ECO5_LANE_DIR)/sdt_lane.lef $(ECO5_LANE_LIBS)

# Abstracts
# The level folders are parameters, so that the abstract rules and their
# check can serve another build of the levels with the same file names.
# The masters a level places bring their own Metal5 shapes. At the top the
# lanes are the lane's hand-off abstract, whose tracks are already open.
ABSTRACT_DIR_sdt_lane ?= $(LEVEL_DIR_sdt_lane)
ABSTRACT_DIR_sdt_top ?= $(LEVEL_DIR_sdt_top)
ABSTRACT_VIEWS_sdt_lane = $(CELL_LEF) $(call sram,lef,256x32,.lef) $(call sram,lef,256x64,.lef)
ABSTRACT_VIEWS_sdt_top = $(CELL_LEF) $(call sram,lef,512x64,.lef) $(HANDOFF_DIR)/sdt_lane/lef/sdt_lane.lef

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,gds/$(1).gds lef/$(1).lef verilog/$(1).v verilog/$(1)_supply.v \
	$(foreach corner,$(CORNERS),lib/$(1)_$(corner).lib spef/$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),sdc/$(1)_$(mode)_$(corner).sdc \
	    timing/$(1)_$(mode)_$(corner).rpt)) timing/summary.txt \
	$(addprefix reports/,signoff.txt manufacturability.rpt electromigration.rpt latency.rpt spares.txt spares.rpt \
	    $(foreach net,VDD VSS,ir_drop_$(net).log ir_drop_$(net)_voltage.csv)))

# Inputs from sign-off and the own checks
$(SIGNOFF_DIR)/%:
	@echo "handoff: no $@, which sign-off writes (make signoff)"; exit 1

$(HANDOFF_CHECKS_DIR)/%:
	@echo "handoff: no $@, which the own checks write (make checks-eco5, after sign-off)"; exit 1

# Records
# Each step writes what its file is, where it comes from and the commit and
# run that made it, for the manifest. A run of record rewrites
# runs/signoff.csv before the hand-off, so that file alone does not mark the
# checkout as modified.
record_of = $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_WORK)/records/%,$(1))
record = commit=$$(git rev-parse --short HEAD) && test -n "$$commit" && \
	{ git diff --quiet HEAD -- . ':(exclude)runs/signoff.csv' || commit=$$commit-modified; } && \
	mkdir -p $(dir $(call record_of,$(1))) && \
	printf '%s\t%s\t%s\t%s\n' "$(strip $(2))" "$(strip $(3))" "$$commit" "$(HANDOFF_RUN)" > $(call record_of,$(1))

# A copy: $(1) file, $(2) source, $(3) what it is, $(4) more prerequisites
define handoff_copy
$(1): $$(call stamp,$(2)) $(4)
	@mkdir -p $$(@D)
	cp $(strip $(2)) $$@
	@$$(call record,$$@,$(3),$(2))
endef

# A report of the own checks, which must be newer than the last change of
# what it judged: $(1) file, $(2) report, $(3) what it is, $(4) what it judged
define handoff_report
$(1): $$(call stamp,$(2) $(4))
	@mkdir -p $$(@D)
	@for judged in $(4); do \
	    test $(2) -nt $(STAMP_DIR)/$$$$judged.sha256 || { echo "handoff: $(2) is older than $$$$judged; run the own checks again"; exit 1; }; \
	done
	cp $(2) $$@
	@$$(call record,$$@,$(3),$(2))
endef

# The flow's abstract with the reserved Metal5 tracks open: $(1) level.
# The flow's own LEF stays as it is, since the top's floorplan reads the
# lane's.
define handoff_abstract
$(HANDOFF_DIR)/$(1)/lef/$(1).lef: $$(call stamp,$(ABSTRACT_DIR_$(1))/$(1).lef $(ABSTRACT_DIR_$(1))/final.def \
	    $(filter $(HANDOFF_DIR)/%,$(ABSTRACT_VIEWS_$(1))) flow/handoff/open_tracks.py)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)/logs
	$$(PYTHON) flow/handoff/open_tracks.py --abstract $(ABSTRACT_DIR_$(1))/$(1).lef --def $(ABSTRACT_DIR_$(1))/final.def \
	    --tech-lef $$(TECH_LEF) --lef $(ABSTRACT_VIEWS_$(1)) -o $$@ > $(HANDOFF_WORK)/$(1)/logs/open_tracks.log 2>&1 || \
	    { tail -n 25 $(HANDOFF_WORK)/$(1)/logs/open_tracks.log; exit 1; }
	@cat $(HANDOFF_WORK)/$(1)/logs/open_tracks.log
	@$$(call record,$$@,Abstract LEF of pins and obstructions with the reserved Metal5 tracks open,$(ABSTRACT_DIR_$(1))/$(1).lef)
endef

# Sign-off's run must have read this layout and these constraints, and
# passed the checks that the hand-off takes figures from.
define handoff_signoff
$(HANDOFF_DIR)/$(1)/reports/signoff.txt: $$(call stamp,$(SIGNOFF_DIR)/$(1)/report.json $(LEVEL_DIR_$(1))/final.def \
	    constraints/$(1).sdc flow/handoff/signoff_run.py)
	@mkdir -p $$(@D)
	$$(PYTHON) flow/handoff/signoff_run.py --report $(SIGNOFF_DIR)/$(1)/report.json \
	    --inputs $(LEVEL_DIR_$(1))/final.def constraints/$(1).sdc --checks slack ir > $$@ || { rm -f $$@; exit 1; }
	@$$(call record,$$@,Verdict of the sign-off run whose parasitics and drop analysis the hand-off takes,$(SIGNOFF_DIR)/$(1)/report.json)
endef

# The drop analysis of one supply net, with its report section
define handoff_drop
$(HANDOFF_DIR)/$(1)/reports/ir_drop_$(2).log: $$(call stamp,$(SIGNOFF_DIR)/$(1)/ir/$(2).log) $(HANDOFF_DIR)/$(1)/reports/signoff.txt
	@mkdir -p $$(@D)
	grep -q '^Percentage drop' $(SIGNOFF_DIR)/$(1)/ir/$(2).log || { echo "handoff: no drop figure in $(SIGNOFF_DIR)/$(1)/ir/$(2).log"; exit 1; }
	cp $(SIGNOFF_DIR)/$(1)/ir/$(2).log $$@
	@$$(call record,$$@,Static drop analysis of $(2) at sign-off,$(SIGNOFF_DIR)/$(1)/ir/$(2).log)

$$(eval $$(call handoff_copy,$(HANDOFF_DIR)/$(1)/reports/ir_drop_$(2)_voltage.csv,$(SIGNOFF_DIR)/$(1)/ir/$(2).voltage.csv,\
	Voltage at every supply pin of $(2) in the drop analysis,$(HANDOFF_DIR)/$(1)/reports/signoff.txt))
endef

# Session settings of a level: $(1) level, $(2) mode, $(3) corner
handoff_session = $(LEVEL_ENV_$(1)) THREADS=$(HANDOFF_THREADS) DESIGN=$(1) MODE=$(2) CORNER=$(3) \
	NETLIST=$(HANDOFF_DIR)/$(1)/verilog/$(1).v SPEF=$(HANDOFF_DIR)/$(1)/spef/$(1)_$(3).spef PROJECT_ROOT=$(CURDIR)

# Constraints and timing of one mode and corner: $(1) level, $(2) mode, $(3) corner
define handoff_timing
$(HANDOFF_DIR)/$(1)/sdc/$(1)_$(2)_$(3).sdc: $$(call stamp,$(HANDOFF_DIR)/$(1)/verilog/$(1).v \
	    $(HANDOFF_DIR)/$(1)/spef/$(1)_$(3).spef $(SIGNOFF_DIR)/$(1)/timing/$(2)/$(3)/effective.sdc \
	    constraints/$(1).sdc $(LEVEL_READS_$(1)) flow/handoff/sdc.tcl flow/handoff/session.tcl)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)/logs
	$$(call handoff_session,$(1),$(2),$(3)) SDC_FILE=constraints/$(1).sdc HANDOFF_SDC=$$@ \
	    SIGNOFF_SDC=$(SIGNOFF_DIR)/$(1)/timing/$(2)/$(3)/effective.sdc $$(HANDOFF_STA) flow/handoff/sdc.tcl \
	    > $(HANDOFF_WORK)/$(1)/logs/sdc_$(2)_$(3).log 2>&1 || { rm -f $$@; tail -n 20 $(HANDOFF_WORK)/$(1)/logs/sdc_$(2)_$(3).log; exit 1; }
	@$$(call record,$$@,Constraints of the $(LEVEL_NAME_$(1)) in mode $(2) at $(3) with the port delays resolved as at sign-off,constraints/$(1).sdc)

$(HANDOFF_DIR)/$(1)/timing/$(1)_$(2)_$(3).rpt: $$(call stamp,$(HANDOFF_DIR)/$(1)/verilog/$(1).v \
	    $(HANDOFF_DIR)/$(1)/spef/$(1)_$(3).spef $(HANDOFF_DIR)/$(1)/sdc/$(1)_$(2)_$(3).sdc $(LEVEL_READS_$(1)) \
	    flow/handoff/timing.tcl flow/handoff/session.tcl)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)/logs
	$$(call handoff_session,$(1),$(2),$(3)) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/sdc/$(1)_$(2)_$(3).sdc REPORT=$$@ \
	    SUMMARY=$(HANDOFF_WORK)/$(1)/summary_$(2)_$(3).txt $$(HANDOFF_STA) flow/handoff/timing.tcl \
	    > $(HANDOFF_WORK)/$(1)/logs/timing_$(2)_$(3).log 2>&1 || { rm -f $$@; tail -n 20 $(HANDOFF_WORK)/$(1)/logs/timing_$(2)_$(3).log; exit 1; }
	@$$(call record,$$@,Setup and hold of the $(LEVEL_NAME_$(1)) in mode $(2) at $(3) by clock and path group with the worst paths,flow/handoff/timing.tcl)
endef

# Everything of one level: $(1) level
define handoff_level
$$(eval $$(call handoff_copy,$(HANDOFF_DIR)/$(1)/gds/$(1).gds,$(LEVEL_DIR_$(1))/final.gds,\
	GDS of the routed $(LEVEL_NAME_$(1)) with the layouts of its macros merged in))
$$(eval $$(call handoff_abstract,$(1)))
$$(eval $$(call handoff_copy,$(HANDOFF_DIR)/$(1)/verilog/$(1).v,$(LEVEL_DIR_$(1))/final.v,\
	Gate-level netlist of the routed $(LEVEL_NAME_$(1))))
$$(foreach corner,$(CORNERS),$$(eval $$(call handoff_copy,$(HANDOFF_DIR)/$(1)/lib/$(1)_$$(corner).lib,\
	$(LEVEL_DIR_$(1))/$(1)_$$(corner).lib,Liberty view at $$(corner) from that corner's SPEF)))
$$(foreach corner,$(CORNERS),$$(eval $$(call handoff_copy,$(HANDOFF_DIR)/$(1)/spef/$(1)_$$(corner).spef,\
	$(SIGNOFF_DIR)/$(1)/parasitics/$$(corner).spef,Parasitics at $$(corner) as sign-off extracted and timed them,\
	$(HANDOFF_DIR)/$(1)/reports/signoff.txt)))
$$(eval $$(call handoff_signoff,$(1)))
$$(foreach net,VDD VSS,$$(eval $$(call handoff_drop,$(1),$$(net))))
$$(eval $$(call handoff_report,$(HANDOFF_DIR)/$(1)/reports/manufacturability.rpt,$(LEVEL_CHECKS_$(1))/manufacturability.rpt,\
	Manufacturability check of the routed DEF,$(LEVEL_DIR_$(1))/final.def))
$$(eval $$(call handoff_report,$(HANDOFF_DIR)/$(1)/reports/electromigration.rpt,$(LEVEL_CHECKS_$(1))/electromigration.rpt,\
	Electromigration of VDD and VSS from the drop analysis currents,$(LEVEL_DIR_$(1))/final.def $(SIGNOFF_DIR)/$(1)/report.json))
$$(eval $$(call handoff_report,$(HANDOFF_DIR)/$(1)/reports/spares.txt,$(LEVEL_CHECKS_$(1))/spares.txt,\
	Spare cells for metal-only fixes (instance; cell; place in um; orientation; the tie cell of each input; free or used by ECO 2 with the net it drives; cells freed by ECO 2),$(LEVEL_DIR_$(1))/final.def))
$$(eval $$(call handoff_report,$(HANDOFF_DIR)/$(1)/reports/spares.rpt,$(LEVEL_CHECKS_$(1))/spares.rpt,\
	Spare check (complete groups; every register within the planned distance of one; inputs tied; outputs open but those ECO 2 used),$(LEVEL_DIR_$(1))/final.def))
$$(eval $$(call handoff_report,$(HANDOFF_DIR)/$(1)/reports/latency.rpt,$(HANDOFF_CHECKS_DIR)/top/latency.rpt,\
	Lane and trigger latency as the bench measured them at both levels,$(SIGNOFF_DIR)/sdt_lane/report.json $(SIGNOFF_DIR)/sdt_top/report.json))
$$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(CORNERS),$$(eval $$(call handoff_timing,$(1),$$(mode),$$(corner)))))

$(HANDOFF_DIR)/$(1)/verilog/$(1)_supply.v: $$(call stamp,$(LEVEL_DIR_$(1))/final.odb flow/handoff/supply_netlist.tcl)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)/logs
	$$(LEVEL_ENV_$(1)) THREADS=$(HANDOFF_THREADS) SUPPLY_NETLIST=$$@ $$(call pnr_threads,$(HANDOFF_THREADS)) \
	    flow/handoff/supply_netlist.tcl > $(HANDOFF_WORK)/$(1)/logs/supply_netlist.log 2>&1 || \
	    { rm -f $$@; tail -n 20 $(HANDOFF_WORK)/$(1)/logs/supply_netlist.log; exit 1; }
	@$$(call record,$$@,Netlist of the routed $(LEVEL_NAME_$(1)) with VDD and VSS on every cell and macro for LVS,$(LEVEL_DIR_$(1))/final.odb)

$(HANDOFF_DIR)/$(1)/timing/summary.txt: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
	    $(HANDOFF_DIR)/$(1)/timing/$(1)_$(mode)_$(corner).rpt))
	printf '%-8s %-8s %-16s %-10s %9s %9s\n' Level Mode Corner Clock Setup Hold > $$@
	cat $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(HANDOFF_WORK)/$(1)/summary_$(mode)_$(corner).txt)) >> $$@
	@$$(call record,$$@,Worst setup and hold slack in ns by mode and corner and capturing clock,flow/handoff/timing.tcl)

$(HANDOFF_DIR)/$(1)/manifest.csv: $(call handoff_files,$(1)) flow/handoff/manifest.py
	$$(PYTHON) flow/handoff/manifest.py --folder $(HANDOFF_DIR)/$(1) --records $(HANDOFF_WORK)/records/$(1) \
	    --files $(call handoff_files,$(1)) -o $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff handoff-lane handoff-top handoff-abstracts
handoff: handoff-lane handoff-top
handoff-abstracts: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/lef/$(level).lef)
handoff-lane: $(HANDOFF_DIR)/sdt_lane/manifest.csv
handoff-top: $(HANDOFF_DIR)/sdt_top/manifest.csv
