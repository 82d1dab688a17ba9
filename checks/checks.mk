# The project's own checks of the routed levels. Each has a target that runs
# it once on a broken input and passes only if the check fails there.

# Gate-level checks of the routed netlists: scan flush and reset from x.
# The simulator command comes from the tools include as $(sim_gate).

# The levels judged: release 1.0's by default, the ECO's with the
# variables that make checks-eco1 passes
CHECK_LANE_DIR ?= $(LANE_DIR)
CHECK_TOP_DIR ?= $(TOP_DIR)
CHECK_SIGNOFF_DIR ?= build/signoff
CHECK_LANE_SPEFS = $(foreach corner,$(CORNERS),$(CHECK_LANE_DIR)/final_$(corner).spef)
CHECK_TOP_SPEFS = $(foreach corner,$(CORNERS),$(CHECK_TOP_DIR)/final_$(corner).spef)
LANE_ROUTED_NETLIST ?= $(CHECK_LANE_DIR)/final.v
TOP_ROUTED_NETLIST ?= $(CHECK_TOP_DIR)/final.v
CHECKS_DIR ?= build/checks
CHECK_TIMEOUT ?= 600

CELL_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
sram_models = $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(1),$(KIT_LIBS)/sg13g2_sram/verilog/$(macro).v)
LANE_MODELS := $(CELL_MODELS) $(call sram_models,$(LANE_MACROS))
TOP_MODELS := $(CELL_MODELS) $(call sram_models,$(LANE_MACROS) $(TOP_MACROS))

LANE_CONTROLS := in_ready event_valid reg_ack
TOP_CONTROLS := lane0_ready lane1_ready lane2_ready lane3_ready record_valid timebase_trigger \
	ahb_hreadyout ahb_hresp

# The SRAM views run their plain model (FUNCTIONAL), without the timing shell.
sim_files = printf '%s\n' $(addprefix $(SIM_DEFINE),FUNCTIONAL $(1)) $(2) > $(3)

# Each check is one shell command whose status is the report's, so that
# the bad-input targets below can run it and expect it to fail.
start_check = for file in $(2); do test -f $$file || { echo "no file $$file"; exit 1; }; done; \
	rm -rf $(1) && mkdir -p $(1) || exit 1

# Scan flush: $(1) report folder, $(2) top module, $(3) netlists, $(4)
# models, $(5) defines. The chains are traced first, and the testbench
# shifts each one for the length found. A broken chain still gets a table,
# so that the simulation shows the break too.
define scan_flush
work=$(1)/scan_flush; \
$(call start_check,$$work,$(3) $(4)); \
$(PYTHON) checks/scan_chains.py --top $(2) $(addprefix --netlist ,$(3)) $(addprefix --models ,$(4)) \
    --table $$work/scan_chains.svh --report $$work/chains.txt > $$work/chains.log 2>&1; \
trace=$$?; \
$(call sim_files,$(5),$(SIM_INCDIR)$$work $(4) $(3) tb/gate/scan_flush_tb.sv,$$work/files.f); \
start=$$(date +%s); \
timeout $(CHECK_TIMEOUT) $(call sim_gate,$$work/files.f,scan_flush_tb) > $$work/simulation.log 2>&1; \
status=$$?; \
$(PYTHON) checks/gate_report.py scan-flush --title "Scan flush of $(2)" $(addprefix --netlist ,$(3)) \
    --trace $$work/chains.txt --trace-status $$trace --table $$work/scan_chains.svh \
    --log $$work/simulation.log --status $$status --seconds $$(( $$(date +%s) - start )) \
    --report $(1)/scan_flush.txt
endef

# Reset from x: $(1) report folder, $(2) top module, $(3) netlists, $(4)
# models, $(5) defines, $(6) control outputs
define reset_x
work=$(1)/reset_x; \
$(call start_check,$$work,$(3) $(4)); \
$(call sim_files,$(5),$(4) $(3) tb/gate/reset_x_tb.sv,$$work/files.f); \
start=$$(date +%s); \
timeout $(CHECK_TIMEOUT) $(call sim_gate,$$work/files.f,reset_x_tb) > $$work/simulation.log 2>&1; \
status=$$?; \
$(PYTHON) checks/gate_report.py reset-x --title "Reset from x of $(2)" $(addprefix --netlist ,$(3)) \
    --controls $(6) --log $$work/simulation.log --status $$status \
    --seconds $$(( $$(date +%s) - start )) --report $(1)/reset_x.txt
endef

.PHONY: scan-flush-lane scan-flush-top reset-x-lane reset-x-top checks-bad-scan checks-bad-reset

scan-flush-lane:
	@$(call scan_flush,$(CHECKS_DIR)/lane,sdt_lane,$(LANE_ROUTED_NETLIST),$(LANE_MODELS),)

scan-flush-top:
	@$(call scan_flush,$(CHECKS_DIR)/top,sdt_top,$(TOP_ROUTED_NETLIST) $(LANE_ROUTED_NETLIST),$(TOP_MODELS),LEVEL_TOP)

reset-x-lane:
	@$(call reset_x,$(CHECKS_DIR)/lane,sdt_lane,$(LANE_ROUTED_NETLIST),$(LANE_MODELS),,$(LANE_CONTROLS))

reset-x-top:
	@$(call reset_x,$(CHECKS_DIR)/top,sdt_top,$(TOP_ROUTED_NETLIST) $(LANE_ROUTED_NETLIST),$(TOP_MODELS),LEVEL_TOP,$(TOP_CONTROLS))

# Each check once on a netlist with a known fault. The target passes only
# if the check fails, and fails on that fault, so that a check which passes
# everything, or cannot run at all, is noticed.
BAD_NETLIST_DIR := $(CHECKS_DIR)/bad

checks-bad-scan:
	@mkdir -p $(BAD_NETLIST_DIR)
	$(PYTHON) checks/break_netlist.py --top sdt_lane $(addprefix --models ,$(LANE_MODELS)) \
	    --cut-chain 2 -o $(BAD_NETLIST_DIR)/lane_cut.v $(LANE_ROUTED_NETLIST)
	@! ( $(call scan_flush,$(BAD_NETLIST_DIR)/lane,sdt_lane,$(BAD_NETLIST_DIR)/lane_cut.v,$(LANE_MODELS),) ) > $(BAD_NETLIST_DIR)/scan_flush.log 2>&1
	grep '^miss: chain 2 is cut' $(BAD_NETLIST_DIR)/lane/scan_flush.txt
	grep '^miss: chain 2: [1-9][0-9]* wrong bits' $(BAD_NETLIST_DIR)/lane/scan_flush.txt

checks-bad-reset:
	@mkdir -p $(BAD_NETLIST_DIR)
	$(PYTHON) checks/break_netlist.py --top sdt_top --partition $(LANE_ROUTED_NETLIST) \
	    $(addprefix --models ,$(TOP_MODELS)) --unreset record_valid -o $(BAD_NETLIST_DIR)/top_unreset.v $(TOP_ROUTED_NETLIST)
	@! ( $(call reset_x,$(BAD_NETLIST_DIR)/top,sdt_top,$(BAD_NETLIST_DIR)/top_unreset.v $(LANE_ROUTED_NETLIST),$(TOP_MODELS),LEVEL_TOP,$(TOP_CONTROLS)) ) \
	    > $(BAD_NETLIST_DIR)/reset_x.log 2>&1
	grep '^miss: record_valid unknown in [1-9][0-9]* of' $(BAD_NETLIST_DIR)/top/reset_x.txt

# Parasitics of both routed levels, and timing of the top with the lanes'
# routed netlists in place

FLAT_DIR := $(CHECKS_DIR)/top/flat
FLAT_REPORT := $(CHECKS_DIR)/top/flat_timing.rpt
BAD_TIMING_DIR := $(CHECKS_DIR)/top/bad_timing
FLAT_MODES := func shift
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C

# Every memory of both levels, in one corner's views
memory_libs = $(foreach size,256x32 256x64 512x64,$(call sram,lib,$(size),_$(1).lib))

FLAT_ENV = TOP_VERILOG=$(CHECK_TOP_DIR)/final.v LANE_VERILOG=$(CHECK_LANE_DIR)/final.v SDC_FILE=constraints/sdt_top.sdc \
	MACRO_LIBS_SLOW="$(call memory_libs,slow_1p08V_125C)" MACRO_LIBS_FAST="$(call memory_libs,fast_1p32V_m55C)"

# One session: $(1) mode, $(2) corner, $(3) results folder, $(4) log name, $(5) more settings
flat_session = $(FLAT_ENV) FLAT_DIR=$(3) SIGNOFF_MODE=$(1) CORNER=$(2) \
	TOP_SPEF=$(CHECK_TOP_DIR)/final_$(2).spef LANE_SPEF=$(CHECK_LANE_DIR)/final_$(2).spef $(5) \
	$(PNR) checks/flat_timing.tcl > $(3)/$(4).log 2>&1

FLAT_INPUTS := $(CHECK_TOP_DIR)/final.v $(CHECK_LANE_DIR)/final.v $(CHECK_TOP_SPEFS) $(CHECK_LANE_SPEFS) constraints/sdt_top.sdc checks/flat_timing.tcl

# Each mode and corner is timed in a session of its own, after the top on
# the lane's Liberty view, whose boundary slacks the flat session compares.
flat-timing: $(FLAT_INPUTS) $(CHECK_LANE_DIR)/sdt_lane.lef
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        $(call flat_session,$$mode,$$corner,$(FLAT_DIR),view_$${mode}_$$corner,LANE_VIEW=$(CHECK_LANE_DIR)/sdt_lane_$$corner.lib) || status=1; \
	        $(call flat_session,$$mode,$$corner,$(FLAT_DIR),$${mode}_$$corner) || status=1; \
	        grep -q "^$$mode  *$$corner " $(FLAT_DIR)/summary.txt 2>/dev/null || \
	            echo "$$mode $$corner: no result, see $(FLAT_DIR)/$${mode}_$$corner.log" >> $(FLAT_DIR)/summary.txt; \
	    done; \
	done; \
	cat $(FLAT_DIR)/summary.txt $(FLAT_DIR)/details.txt > $(FLAT_REPORT) 2>/dev/null; \
	cat $(FLAT_DIR)/summary.txt; \
	grep -h '^FAIL' $(FLAT_DIR)/*.log; \
	exit $$status

# The flat check on a lane whose parasitic capacitance is 50 times too
# large, which it must fail on setup
checks-bad-timing: $(FLAT_INPUTS)
	rm -rf $(BAD_TIMING_DIR) && mkdir -p $(BAD_TIMING_DIR)
	awk '{ if (substr($$0, 1, 1) == "*") { section = $$1; if (section == "*D_NET") $$3 *= 50 } \
	    else if (section == "*CAP" && NF >= 3) $$NF *= 50; print }' \
	    $(CHECK_LANE_DIR)/final_slow_1p08V_125C.spef > $(BAD_TIMING_DIR)/lane_slow_1p08V_125C.spef
	! $(call flat_session,func,slow_1p08V_125C,$(BAD_TIMING_DIR),func_slow_1p08V_125C, \
	    LANE_SPEF=$(BAD_TIMING_DIR)/lane_slow_1p08V_125C.spef)
	grep '^FAIL: setup slack' $(BAD_TIMING_DIR)/func_slow_1p08V_125C.log

# Manufacturability of the routed DEFs: clock trunks, padding and the
# reserved Metal5 tracks. The clock ports come from each level's
# constraints and the pin access allowance from its settings, so that the
# check follows the figure the router was given.

LANE_ROUTED_DEF ?= $(CHECK_LANE_DIR)/final.def
TOP_ROUTED_DEF ?= $(CHECK_TOP_DIR)/final.def
LANE_ABSTRACT ?= $(CHECK_LANE_DIR)/sdt_lane.lef
MFG_LIBERTY ?= $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
# Pin access: the stubs into a pin, up to the access length, may keep the
# pin's own width and spacing.
MFG_OPTIONS ?= --pin-access-exempt
BAD_DEF_DIR := $(CHECKS_DIR)/bad

mfg_clock_ports = $(shell sed -n 's/^create_clock .*\[get_ports \([A-Za-z0-9_]*\)\].*/\1/p' constraints/$(1).sdc)
mfg_access = $(shell sed -n 's/^set clock_access_length \([0-9.]*\)$$/\1/p' flow/$(1)/settings.tcl)

LANE_MFG = --lef $(TECH_LEF) $(CELL_LEF) $(call sram,lef,256x32,.lef) $(call sram,lef,256x64,.lef) \
	--liberty $(MFG_LIBERTY) --clock-ports $(call mfg_clock_ports,sdt_lane) \
	--access-length $(call mfg_access,lane) $(MFG_OPTIONS)
TOP_MFG = --lef $(TECH_LEF) $(CELL_LEF) $(call sram,lef,512x64,.lef) $(LANE_ABSTRACT) \
	--liberty $(MFG_LIBERTY) --clock-ports $(call mfg_clock_ports,sdt_top) \
	--access-length $(call mfg_access,top) $(MFG_OPTIONS)

.PHONY: mfg-check-lane mfg-check-top checks-bad-mfg

mfg-check-lane:
	$(PYTHON) checks/manufacturability.py --def $(LANE_ROUTED_DEF) $(LANE_MFG) \
	    --report $(CHECKS_DIR)/lane/manufacturability.rpt

mfg-check-top:
	$(PYTHON) checks/manufacturability.py --def $(TOP_ROUTED_DEF) $(TOP_MFG) \
	    --report $(CHECKS_DIR)/top/manufacturability.rpt

# The check on a copy of the routed lane with a trunk wire moved to Metal2,
# one narrowed to the LEF width, a signal wire beside one, a logic cell
# against a flop and a Metal5 wire on a reserved track, which must show
# each of them. A copy with a DEF section the check does not read, and one
# cut short, must stop it.
checks-bad-mfg:
	@mkdir -p $(BAD_DEF_DIR)
	$(PYTHON) checks/break_def.py --def $(LANE_ROUTED_DEF) --lef $(CELL_LEF) -o $(BAD_DEF_DIR)/lane_broken.def \
	    --expect $(BAD_DEF_DIR)/lane_broken.expect --garbled $(BAD_DEF_DIR)/lane_garbled.def
	head -c $$(( $$(stat -c %s $(LANE_ROUTED_DEF)) / 2 )) $(LANE_ROUTED_DEF) > $(BAD_DEF_DIR)/lane_truncated.def
	! $(PYTHON) checks/manufacturability.py --def $(BAD_DEF_DIR)/lane_broken.def $(LANE_MFG) --worst 100000 \
	    --report $(BAD_DEF_DIR)/lane_broken.rpt > $(BAD_DEF_DIR)/lane_broken.log 2>&1
	while read -r line; do \
	    grep -E -- "$$line" $(BAD_DEF_DIR)/lane_broken.rpt || { echo "missed: $$line"; exit 1; }; \
	done < $(BAD_DEF_DIR)/lane_broken.expect
	for copy in garbled truncated; do \
	    ! $(PYTHON) checks/manufacturability.py --def $(BAD_DEF_DIR)/lane_$$copy.def $(LANE_MFG) \
	        > $(BAD_DEF_DIR)/lane_$$copy.log 2>&1 || exit 1; \
	    grep 'manufacturability: error:' $(BAD_DEF_DIR)/lane_$$copy.log || exit 1; \
	done

# Electromigration, outline and latency of both levels. The currents are
# the sign-off drop analysis' own, so the routed DEF must be the one that
# sign-off read.

EM_LANE_CURRENTS ?= $(CHECK_SIGNOFF_DIR)/sdt_lane/ir
EM_TOP_CURRENTS ?= $(CHECK_SIGNOFF_DIR)/sdt_top/ir
LANE_FLOORPLAN_DEF ?= $(LANE_DIR)/1_floorplan.def
TOP_FLOORPLAN_DEF ?= $(TOP_DIR)/1_floorplan.def
BENCH_LOGS ?= $(CHECK_SIGNOFF_DIR)/sdt_lane/bench $(CHECK_SIGNOFF_DIR)/sdt_top/bench
BAD_EM_DIR := $(CHECKS_DIR)/bad/em
BAD_OUTLINE_DIR := $(CHECKS_DIR)/bad/outline
BAD_LATENCY_DIR := $(CHECKS_DIR)/bad/latency

TOP_OUTLINE_SETTINGS = --settings flow/top/settings.tcl --partition-settings flow/lane/settings.tcl

LANE_VIEWS = $(CELL_LEF) $(call sram,lef,256x32,.lef) $(call sram,lef,256x64,.lef)
TOP_VIEWS = $(CELL_LEF) $(call sram,lef,512x64,.lef) $(LANE_ABSTRACT)

.PHONY: em-check-lane em-check-top outline-check-lane outline-check-top latency-report
.PHONY: checks-bad-em checks-bad-outline checks-bad-latency

em-check-lane:
	$(PYTHON) checks/electromigration.py --def $(LANE_ROUTED_DEF) --currents $(EM_LANE_CURRENTS) \
	    --tech-lef $(TECH_LEF) --lef $(LANE_VIEWS) --report $(CHECKS_DIR)/lane/electromigration.rpt

em-check-top:
	$(PYTHON) checks/electromigration.py --def $(TOP_ROUTED_DEF) --currents $(EM_TOP_CURRENTS) \
	    --tech-lef $(TECH_LEF) --lef $(TOP_VIEWS) --report $(CHECKS_DIR)/top/electromigration.rpt

outline-check-lane:
	$(PYTHON) checks/outline.py --level lane --def $(LANE_ROUTED_DEF) --floorplan-def $(LANE_FLOORPLAN_DEF) \
	    --lef $(LANE_VIEWS) --settings flow/lane/settings.tcl --report $(CHECKS_DIR)/lane/outline.rpt

outline-check-top:
	$(PYTHON) checks/outline.py --level top --def $(TOP_ROUTED_DEF) --floorplan-def $(TOP_FLOORPLAN_DEF) \
	    --lef $(TOP_VIEWS) $(TOP_OUTLINE_SETTINGS) --report $(CHECKS_DIR)/top/outline.rpt

latency-report:
	$(PYTHON) checks/latency.py --logs $(BENCH_LOGS) --report $(CHECKS_DIR)/top/latency.rpt

# The top's VDD currents with the largest Metal1 current raised a
# hundredfold, and the last resistor moved under the die, where no shape
# can hold it. Tenfold is not enough where that resistor crosses a cell's
# supply pin, which makes the metal 1.1 um wide.
checks-bad-em:
	rm -rf $(BAD_EM_DIR) && mkdir -p $(BAD_EM_DIR)
	awk -F, -v OFS=, 'FNR == NR { if (FNR > 1 && $$1 == "Metal1" && $$4 == "Metal1" && $$7 + 0 > most) \
	        { most = $$7 + 0; row = FNR }; last = FNR; next } \
	    FNR == row { $$7 = sprintf("%.3e", 100 * $$7) } FNR == last { $$3 = "-50.0000"; $$6 = "-50.0000" } { print }' \
	    $(EM_TOP_CURRENTS)/VDD.current.csv $(EM_TOP_CURRENTS)/VDD.current.csv > $(BAD_EM_DIR)/VDD.current.csv
	! $(PYTHON) checks/electromigration.py --def $(TOP_ROUTED_DEF) --currents $(BAD_EM_DIR) --nets VDD \
	    --tech-lef $(TECH_LEF) --lef $(TOP_VIEWS) --report $(BAD_EM_DIR)/electromigration.rpt > $(BAD_EM_DIR)/check.log 2>&1
	grep '^  VIOLATION Metal1 ratio ' $(BAD_EM_DIR)/electromigration.rpt
	grep 'resistors match no DEF shape or via' $(BAD_EM_DIR)/electromigration.rpt

# The routed top with u_lane1 moved 10 um east, which widens its west
# channel past the limit, and the routed lane 4.8 um wider than its settings
checks-bad-outline:
	rm -rf $(BAD_OUTLINE_DIR) && mkdir -p $(BAD_OUTLINE_DIR)
	awk '$$1 == "UNITS" { scale = $$4 } $$1 == "DIEAREA" { $$7 += 4.8 * scale } { print }' \
	    $(LANE_ROUTED_DEF) > $(BAD_OUTLINE_DIR)/lane_wider.def
	! $(PYTHON) checks/outline.py --level lane --def $(BAD_OUTLINE_DIR)/lane_wider.def --floorplan-def $(LANE_FLOORPLAN_DEF) \
	    --lef $(LANE_VIEWS) --settings flow/lane/settings.tcl --report $(BAD_OUTLINE_DIR)/lane_outline.rpt > $(BAD_OUTLINE_DIR)/lane_check.log 2>&1
	grep '^MISS  die width  *790.56  *785.76$$' $(BAD_OUTLINE_DIR)/lane_outline.rpt
	awk '$$1 == "UNITS" { scale = $$4 } \
	    $$1 == "-" && $$2 == "u_lane1" && $$3 == "sdt_lane" { for (i = 4; i < NF; i++) if ($$i == "(") { $$(i + 1) += 10 * scale; break } } \
	    { print }' $(TOP_ROUTED_DEF) > $(BAD_OUTLINE_DIR)/top_lane1_moved.def
	! $(PYTHON) checks/outline.py --level top --def $(BAD_OUTLINE_DIR)/top_lane1_moved.def --floorplan-def $(TOP_FLOORPLAN_DEF) \
	    --lef $(TOP_VIEWS) $(TOP_OUTLINE_SETTINGS) --report $(BAD_OUTLINE_DIR)/outline.rpt > $(BAD_OUTLINE_DIR)/check.log 2>&1
	grep '^MISS  channel u_lane0 to u_lane1 ' $(BAD_OUTLINE_DIR)/outline.rpt

# The bench logs with the trigger latency at 33 cycles, and without the
# lane latency
checks-bad-latency:
	rm -rf $(BAD_LATENCY_DIR) && mkdir -p $(BAD_LATENCY_DIR)/late $(BAD_LATENCY_DIR)/silent
	for log in $(addsuffix /run.*.log,$(BENCH_LOGS)); do \
	    sed 's/^FIGURE trigger_latency_cycles .*/FIGURE trigger_latency_cycles 33/' $$log > $(BAD_LATENCY_DIR)/late/$${log##*/} || exit 1; \
	    sed '/^FIGURE lane_latency_cycles /d' $$log > $(BAD_LATENCY_DIR)/silent/$${log##*/} || exit 1; \
	done
	! $(PYTHON) checks/latency.py --logs $(BAD_LATENCY_DIR)/late --report $(BAD_LATENCY_DIR)/late.rpt > $(BAD_LATENCY_DIR)/late.log 2>&1
	grep '^sdt_top *trigger_latency_cycles *33 .* MISS ' $(BAD_LATENCY_DIR)/late.rpt
	! $(PYTHON) checks/latency.py --logs $(BAD_LATENCY_DIR)/silent --report $(BAD_LATENCY_DIR)/silent.rpt > $(BAD_LATENCY_DIR)/silent.log 2>&1
	grep '^sdt_lane *lane_latency_cycles .* MISS *not printed' $(BAD_LATENCY_DIR)/silent.rpt

# Hand-off SDC against the project's constraints. Each level, mode and
# corner is timed on sign-off's SPEF twice, with constraints/*.sdc and with
# the hand-off SDC, in sessions of their own. Both must give sign-off's worst
# setup and hold slack within 1 ps and hold the same constraints as read.

HANDOFF_CHECK_DIR := $(CHECKS_DIR)/handoff_sdc
BAD_HANDOFF_DIR := $(CHECKS_DIR)/bad/handoff_sdc
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
	$(HANDOFF_DIR)/$(level)/sdc/$(level)_$(mode)_$(corner).sdc)))

# One session: $(1) level, $(2) mode, $(3) corner, $(4) project or handoff,
# $(5) SDC, $(6) results folder
handoff_sdc_session = $(LEVEL_ENV_$(1)) THREADS=$(HANDOFF_THREADS) DESIGN=$(1) MODE=$(2) CORNER=$(3) KIND=$(4) \
	CHECK_SDC=$(5) NETLIST=$(LEVEL_DIR_$(1))/final.v SPEF=$(SIGNOFF_DIR)/$(1)/parasitics/$(3).spef \
	RESULT=$(6)/$(1)_$(2)_$(3)_$(4).txt $(HANDOFF_STA) checks/handoff_sdc.tcl > $(6)/$(1)_$(2)_$(3)_$(4).log 2>&1

handoff_sdc_compare = $(PYTHON) checks/handoff_sdc.py --results $(1) --signoff $(SIGNOFF_DIR) --levels $(2) \
	--modes $(3) --corners $(4) --report $(1)/report.txt

.PHONY: handoff-sdc-check checks-bad-handoff-sdc

handoff-sdc-check: $(HANDOFF_SDCS)
	rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
	    $(call handoff_sdc_session,$(level),$(mode),$(corner),project,constraints/$(level).sdc,$(HANDOFF_CHECK_DIR)) || status=1; \
	    $(call handoff_sdc_session,$(level),$(mode),$(corner),handoff,$(HANDOFF_DIR)/$(level)/sdc/$(level)_$(mode)_$(corner).sdc,$(HANDOFF_CHECK_DIR)) \
	        || status=1;))) \
	$(call handoff_sdc_compare,$(HANDOFF_CHECK_DIR),$(HANDOFF_LEVELS),$(HANDOFF_MODES),$(CORNERS)) || status=1; \
	grep -h '^FAIL' $(HANDOFF_CHECK_DIR)/*.log; \
	exit $$status

# The check on two copies of the lane's hand-off SDC for func at the slow
# corner: one with 50 ps more setup uncertainty, which moves the worst setup
# slack, and one with 0.1 ns more input delay on the north edge, which
# moves no worst slack and shows only in the constraints as read.
BAD_HANDOFF_SDC := $(HANDOFF_DIR)/sdt_lane/sdc/sdt_lane_func_slow_1p08V_125C.sdc

checks-bad-handoff-sdc: $(BAD_HANDOFF_SDC)
	rm -rf $(BAD_HANDOFF_DIR) && mkdir -p $(BAD_HANDOFF_DIR)/uncertainty $(BAD_HANDOFF_DIR)/port_delay
	sed 's/^set_clock_uncertainty -setup 0.259 /set_clock_uncertainty -setup 0.309 /' $(BAD_HANDOFF_SDC) \
	    > $(BAD_HANDOFF_DIR)/uncertainty/altered.sdc
	sed '0,/ -max 4.31 / s// -max 4.41 /' $(BAD_HANDOFF_SDC) > $(BAD_HANDOFF_DIR)/port_delay/altered.sdc
	for case in uncertainty port_delay; do \
	    ! cmp -s $(BAD_HANDOFF_SDC) $(BAD_HANDOFF_DIR)/$$case/altered.sdc || { echo "$$case: the copy is not altered"; exit 1; }; \
	    $(call handoff_sdc_session,sdt_lane,func,slow_1p08V_125C,project,constraints/sdt_lane.sdc,$(BAD_HANDOFF_DIR)/$$case) || exit 1; \
	    $(call handoff_sdc_session,sdt_lane,func,slow_1p08V_125C,handoff,$(BAD_HANDOFF_DIR)/$$case/altered.sdc,$(BAD_HANDOFF_DIR)/$$case) || exit 1; \
	    ! $(call handoff_sdc_compare,$(BAD_HANDOFF_DIR)/$$case,sdt_lane,func,slow_1p08V_125C) > $(BAD_HANDOFF_DIR)/$$case/check.log 2>&1 || exit 1; \
	done
	grep -E '^sdt_lane +func +slow_1p08V_125C .* MISS .*setup differs by -50\.0 ps' $(BAD_HANDOFF_DIR)/uncertainty/report.txt
	grep -E '^sdt_lane +func +slow_1p08V_125C .* differ +MISS +the constraints as read differ$$' $(BAD_HANDOFF_DIR)/port_delay/report.txt

# Clock insertion delay, skew and SRAM lead of each level at the slow and
# fast corners, from the level's own SPEF of each corner. At the top the
# partitions are their timing views, as in sign-off.

CLOCK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
BAD_CLOCKS_DIR := $(CHECKS_DIR)/bad/clocks

LANE_CLOCK_VIEWS = --macro-libs slow_1p08V_125C $(call sram,lib,256x32,_slow_1p08V_125C.lib) $(call sram,lib,256x64,_slow_1p08V_125C.lib) \
	--macro-libs fast_1p32V_m40C $(call sram,lib,256x32,_fast_1p32V_m55C.lib) $(call sram,lib,256x64,_fast_1p32V_m55C.lib)
TOP_CLOCK_VIEWS = --macro-libs slow_1p08V_125C $(call sram,lib,512x64,_slow_1p08V_125C.lib) $(CHECK_LANE_DIR)/sdt_lane_slow_1p08V_125C.lib \
	--macro-libs fast_1p32V_m40C $(call sram,lib,512x64,_fast_1p32V_m55C.lib) $(CHECK_LANE_DIR)/sdt_lane_fast_1p32V_m40C.lib

# $(1) level, $(2) design, $(3) netlist, $(4) SPEF folder, $(5) views, $(6) report folder
clock_figures = $(PYTHON) checks/clock_figures.py --pnr "$(PNR)" --level $(1) --design $(2) --netlist $(3) \
	--sdc constraints/$(2).sdc --spef-dir $(4) --cell-lib-dir $(CELL_LIB_DIR) --corners $(CLOCK_CORNERS) $(5) --out $(6)

.PHONY: clock-figures clock-figures-lane clock-figures-top checks-bad-clocks
clock-figures: clock-figures-lane clock-figures-top

clock-figures-lane:
	$(call clock_figures,lane,sdt_lane,$(CHECK_LANE_DIR)/final.v,$(CHECK_LANE_DIR),$(LANE_CLOCK_VIEWS),$(CHECKS_DIR)/lane)

clock-figures-top:
	$(call clock_figures,top,sdt_top,$(CHECK_TOP_DIR)/final.v,$(CHECK_TOP_DIR),$(TOP_CLOCK_VIEWS),$(CHECKS_DIR)/top)

# The lane with its fast corner's SPEF missing, and with the top's SPEF in
# place of its slow one
checks-bad-clocks:
	rm -rf $(BAD_CLOCKS_DIR) && mkdir -p $(BAD_CLOCKS_DIR)/missing $(BAD_CLOCKS_DIR)/foreign
	cp $(CHECK_LANE_DIR)/final_slow_1p08V_125C.spef $(BAD_CLOCKS_DIR)/missing/
	cp $(CHECK_TOP_DIR)/final_slow_1p08V_125C.spef $(BAD_CLOCKS_DIR)/foreign/
	cp $(CHECK_LANE_DIR)/final_fast_1p32V_m40C.spef $(BAD_CLOCKS_DIR)/foreign/
	! $(call clock_figures,lane,sdt_lane,$(CHECK_LANE_DIR)/final.v,$(BAD_CLOCKS_DIR)/missing,$(LANE_CLOCK_VIEWS),$(BAD_CLOCKS_DIR)/missing) \
	    > $(BAD_CLOCKS_DIR)/missing.log 2>&1
	grep '^FAIL: no file .*/final_fast_1p32V_m40C.spef$$' $(BAD_CLOCKS_DIR)/missing/clock_figures.rpt
	! $(call clock_figures,lane,sdt_lane,$(CHECK_LANE_DIR)/final.v,$(BAD_CLOCKS_DIR)/foreign,$(LANE_CLOCK_VIEWS),$(BAD_CLOCKS_DIR)/foreign) \
	    > $(BAD_CLOCKS_DIR)/foreign.log 2>&1
	grep '^FAIL: slow_1p08V_125C: [0-9]* drivers have no parasitics' $(BAD_CLOCKS_DIR)/foreign/clock_figures.rpt

# Hand-off abstracts against the routed DEFs: every reserved Metal5 track
# open in the level's hand-off LEF, every Metal5 shape of the layout under
# its obstruction, and the rest of the LEF as the flow wrote it. At the top
# the lanes' shapes come from the lane's routed DEF. OpenROAD then reads
# each abstract as the chip would.

LANE_HANDOFF_LEF ?= $(HANDOFF_DIR)/sdt_lane/lef/sdt_lane.lef
TOP_HANDOFF_LEF ?= $(HANDOFF_DIR)/sdt_top/lef/sdt_top.lef
BAD_ABSTRACT_DIR := $(CHECKS_DIR)/bad/abstract

LANE_TRACK_VIEWS = --lef $(ABSTRACT_VIEWS_sdt_lane)
TOP_TRACK_VIEWS = --lef $(CELL_LEF) $(foreach size,256x32 256x64 512x64,$(call sram,lef,$(size),.lef)) \
	--block sdt_lane $(ABSTRACT_DIR_sdt_lane)/final.def

# $(1) level, $(2) hand-off abstract, $(3) routed DEF, $(4) views, $(5) report folder
abstract_tracks = $(PYTHON) checks/abstract_tracks.py --level $(1) --abstract $(2) --def $(3) \
	--plain $(ABSTRACT_DIR_$(1))/$(1).lef --tech-lef $(TECH_LEF) $(4) --report $(5)/abstract_tracks.rpt

# $(1) level, $(2) abstract, $(3) log
abstract_read = TECH_LEF=$(TECH_LEF) ABSTRACT=$(2) DESIGN=$(1) LAYER=Metal5 \
	$(OPENROAD) -no_init -no_splash -exit checks/abstract_lef.tcl > $(3) 2>&1

.PHONY: abstract-tracks-check checks-bad-abstract-tracks

abstract-tracks-check: $(LANE_HANDOFF_LEF) $(TOP_HANDOFF_LEF)
	mkdir -p $(CHECKS_DIR)/lane $(CHECKS_DIR)/top
	status=0; \
	$(call abstract_tracks,sdt_lane,$(LANE_HANDOFF_LEF),$(ABSTRACT_DIR_sdt_lane)/final.def,$(LANE_TRACK_VIEWS),$(CHECKS_DIR)/lane) \
	    || status=1; \
	$(call abstract_tracks,sdt_top,$(TOP_HANDOFF_LEF),$(ABSTRACT_DIR_sdt_top)/final.def,$(TOP_TRACK_VIEWS),$(CHECKS_DIR)/top) \
	    || status=1; \
	$(call abstract_read,sdt_lane,$(LANE_HANDOFF_LEF),$(CHECKS_DIR)/lane/abstract_lef.log) || status=1; \
	$(call abstract_read,sdt_top,$(TOP_HANDOFF_LEF),$(CHECKS_DIR)/top/abstract_lef.log) || status=1; \
	grep -h -E '^(sdt_|  Metal5|FAIL|Error)' $(CHECKS_DIR)/lane/abstract_lef.log $(CHECKS_DIR)/top/abstract_lef.log; \
	exit $$status

# The check on copies of the lane's hand-off abstract: one with the opening
# of track 100 (y 210 um) obstructed again, one cut short, which OpenROAD
# must refuse too, and a missing one. Then on the routed lane with a Metal5
# wire added on a reserved track, where the abstract script must stop and
# write nothing.
checks-bad-abstract-tracks: $(LANE_HANDOFF_LEF)
	rm -rf $(BAD_ABSTRACT_DIR) && mkdir -p $(BAD_ABSTRACT_DIR)
	$(PYTHON) checks/close_track.py --abstract $(LANE_HANDOFF_LEF) --track 100 -o $(BAD_ABSTRACT_DIR)/closed.lef
	! $(call abstract_tracks,sdt_lane,$(BAD_ABSTRACT_DIR)/closed.lef,$(ABSTRACT_DIR_sdt_lane)/final.def,\
	    $(LANE_TRACK_VIEWS),$(BAD_ABSTRACT_DIR)/closed) > $(BAD_ABSTRACT_DIR)/closed.log 2>&1
	grep -E '^sdt_lane +reserved +586 +open +585 +shapes covered ([0-9]+)/\1 +FAIL$$' $(BAD_ABSTRACT_DIR)/closed/abstract_tracks.rpt
	grep '^miss: the track at y 210.000 is closed: obstruction (0.000, 209.660)' $(BAD_ABSTRACT_DIR)/closed/abstract_tracks.rpt
	head -c $$(( $$(stat -c %s $(LANE_HANDOFF_LEF)) / 2 )) $(LANE_HANDOFF_LEF) > $(BAD_ABSTRACT_DIR)/truncated.lef
	for copy in truncated missing; do \
	    ! $(call abstract_tracks,sdt_lane,$(BAD_ABSTRACT_DIR)/$$copy.lef,$(ABSTRACT_DIR_sdt_lane)/final.def,\
	        $(LANE_TRACK_VIEWS),$(BAD_ABSTRACT_DIR)/$$copy) > $(BAD_ABSTRACT_DIR)/$$copy.log 2>&1 || exit 1; \
	done
	grep -E '^sdt_lane +FAIL +error: .*cut short' $(BAD_ABSTRACT_DIR)/truncated/abstract_tracks.rpt
	grep -E '^sdt_lane +FAIL +error: no file .*missing.lef' $(BAD_ABSTRACT_DIR)/missing/abstract_tracks.rpt
	! $(call abstract_read,sdt_lane,$(BAD_ABSTRACT_DIR)/truncated.lef,$(BAD_ABSTRACT_DIR)/truncated_read.log)
	$(PYTHON) checks/break_def.py --def $(ABSTRACT_DIR_sdt_lane)/final.def --lef $(CELL_LEF) \
	    -o $(BAD_ABSTRACT_DIR)/lane_broken.def --expect $(BAD_ABSTRACT_DIR)/lane_broken.expect > $(BAD_ABSTRACT_DIR)/break_def.log
	! $(PYTHON) flow/handoff/open_tracks.py --abstract $(ABSTRACT_DIR_sdt_lane)/sdt_lane.lef --def $(BAD_ABSTRACT_DIR)/lane_broken.def \
	    --tech-lef $(TECH_LEF) --lef $(ABSTRACT_VIEWS_sdt_lane) -o $(BAD_ABSTRACT_DIR)/broken.lef > $(BAD_ABSTRACT_DIR)/open_tracks.log 2>&1
	test ! -e $(BAD_ABSTRACT_DIR)/broken.lef
	grep -E '^  signal wire of .* lies on the reserved track at y [0-9.]+$$' $(BAD_ABSTRACT_DIR)/open_tracks.log
	! $(call abstract_tracks,sdt_lane,$(LANE_HANDOFF_LEF),$(BAD_ABSTRACT_DIR)/lane_broken.def,$(LANE_TRACK_VIEWS),\
	    $(BAD_ABSTRACT_DIR)/broken) > $(BAD_ABSTRACT_DIR)/broken.log 2>&1
	grep -E '^miss: signal wire of .* is not under the abstract.s obstruction' $(BAD_ABSTRACT_DIR)/broken/abstract_tracks.rpt

# The top of release 1.1 keeps release 1.0's cells, wires and fill, so its
# sign-off configuration freezes nothing and the frozen check has no change
# to judge. The DEF and the netlist are compared with the released ones
# here, byte for byte. The bad
# input is a copy of the DEF with one component moved by a site.
# Release 1.3's top is release 1.2's in the same way (RELEASED_TOP_DIR and
# UNCHANGED_TOP_DIR name the pair).
RELEASED_TOP_DIR ?= $(TOP_DIR)
UNCHANGED_TOP_DIR ?= $(ECO1_TOP_DIR)
UNCHANGED_TOP = $(PYTHON) checks/unchanged.py --pair $(RELEASED_TOP_DIR)/final.def $(1) \
	--pair $(RELEASED_TOP_DIR)/final.v $(UNCHANGED_TOP_DIR)/final.v --report $(2)

.PHONY: unchanged-top checks-bad-unchanged-top
unchanged-top: $(UNCHANGED_TOP_DIR)/final.def $(UNCHANGED_TOP_DIR)/final.v
	$(call UNCHANGED_TOP,$(UNCHANGED_TOP_DIR)/final.def,$(CHECKS_DIR)/top/unchanged.rpt)

checks-bad-unchanged-top: $(UNCHANGED_TOP_DIR)/final.def $(UNCHANGED_TOP_DIR)/final.v
	rm -rf $(CHECKS_DIR)/bad/unchanged && mkdir -p $(CHECKS_DIR)/bad/unchanged
	awk '!done && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF-4) = $$(NF-4) + 480; done = 1 } { print }' \
	    $(UNCHANGED_TOP_DIR)/final.def > $(CHECKS_DIR)/bad/unchanged/moved.def
	! $(call UNCHANGED_TOP,$(CHECKS_DIR)/bad/unchanged/moved.def,$(CHECKS_DIR)/bad/unchanged/unchanged.rpt) \
	    > $(CHECKS_DIR)/bad/unchanged/check.log 2>&1
	grep -q '^FAIL  .*moved.def differs from' $(CHECKS_DIR)/bad/unchanged/unchanged.rpt

# Strict antenna check of each level's GDS: the kit's antenna deck, with a
# diode counted only where the layers up to the one judged join it to the
# gate (checks/antenna_strict.py writes the copy into the build folder).
# The kit's deck takes any diode on the net, and the router's check cannot
# see into a partition, so both pass gates at a partition's edge that the
# etch of the lower metals leaves unprotected. The top's run is long, so
# these are not among the checks that every sign-off run repeats.
ANTENNA_TIMEOUT ?= 5400
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# $(1) report folder, $(2) GDS, $(3) top cell, $(4) title
define antenna_strict
work=$(1); \
$(call start_check,$$work,$(2) $(KIT_ANTENNA_DECK)); \
$(PYTHON) checks/antenna_strict.py deck --kit-deck $(KIT_ANTENNA_DECK) --out $$work/strict.drc || exit 1; \
timeout $(ANTENNA_TIMEOUT) $(KLAYOUT) -b -r $$work/strict.drc -rd input=$(abspath $(2)) -rd topcell=$(3) \
    -rd report=$$(realpath $$work)/antenna.lyrdb > $$work/antenna.log 2>&1; \
status=$$?; \
$(PYTHON) checks/antenna_strict.py report --database $$work/antenna.lyrdb --status $$status \
    --title "$(4)" --report $$work/antenna_strict.txt
endef

.PHONY: antenna-strict antenna-strict-lane antenna-strict-top checks-bad-antenna-strict
antenna-strict: antenna-strict-lane antenna-strict-top
antenna-strict-lane:
	$(call antenna_strict,$(CHECKS_DIR)/lane/antenna,$(CHECK_LANE_DIR)/final.gds,sdt_lane,sdt_lane $(CHECK_LANE_DIR)/final.gds)
antenna-strict-top:
	$(call antenna_strict,$(CHECKS_DIR)/top/antenna,$(CHECK_TOP_DIR)/final.gds,sdt_top,sdt_top $(CHECK_TOP_DIR)/final.gds)

# A gate with 100 um2 of Metal1 and a diode that only Metal2 joins: the
# check must fail on it, where the kit's own deck passes it
BAD_ANTENNA_DIR := $(CHECKS_DIR)/bad/antenna
checks-bad-antenna-strict:
	rm -rf $(BAD_ANTENNA_DIR) && mkdir -p $(BAD_ANTENNA_DIR)
	$(KLAYOUT_PYTHON) checks/break_antenna.py $(CELL_GDS) $(BAD_ANTENNA_DIR)/bad_antenna.gds
	! ( $(call antenna_strict,$(BAD_ANTENNA_DIR)/run,$(BAD_ANTENNA_DIR)/bad_antenna.gds,bad_antenna,bad input) ) \
	    > $(BAD_ANTENNA_DIR)/run.log 2>&1 || { cat $(BAD_ANTENNA_DIR)/run.log; exit 1; }
	grep -q "^FAIL: Ant.b_Metal1: " $(BAD_ANTENNA_DIR)/run/antenna_strict.txt
	timeout $(ANTENNA_TIMEOUT) $(KLAYOUT) -b -r $(KIT_ANTENNA_DECK) -rd input=$(abspath $(BAD_ANTENNA_DIR))/bad_antenna.gds \
	    -rd topcell=bad_antenna -rd report=$(abspath $(BAD_ANTENNA_DIR))/kit.lyrdb > $(BAD_ANTENNA_DIR)/kit.log 2>&1
	$(PYTHON) checks/antenna_strict.py report --database $(BAD_ANTENNA_DIR)/kit.lyrdb --status 0 \
	    --title "bad input, the kit's deck" --report $(BAD_ANTENNA_DIR)/kit.txt
	@echo "checks-bad-antenna-strict: the strict check fails on the bad input, which the kit's deck passes"

# Spare cells of release 1.2 against the plan (checks/spares.py), with the
# clock nets against release 1.1's routed DEF; it also writes the spare list
# of the hand-off and the spares' leakage. The bad inputs are the lane's DEF
# with the group taken out that alone serves the most registers, and a copy
# of release 1.1's DEF with one clock wire a site longer, against which the
# check must fail.
SPARE_CHECK = $(PYTHON) checks/spares.py --lef $(CELL_LEF) --liberty $(MFG_LIBERTY) --group $(SPARE_GROUP) \
	--typical $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
BAD_SPARES_DIR := $(CHECKS_DIR)/bad/spares
SPARES_RELEASED_LANE ?= $(ECO1_LANE_DIR)/final.def
SPARES_RELEASED_TOP ?= $(ECO1_TOP_DIR)/final.def
# Spares that a metal-only ECO used, and cells it freed, comma-separated
SPARES_USED_LANE ?=
SPARES_FREED_LANE ?=

.PHONY: spares-check spares-check-lane spares-check-top checks-bad-spares
spares-check: spares-check-lane spares-check-top

spares-check-lane:
	@mkdir -p $(CHECKS_DIR)/lane
	$(SPARE_CHECK) --def $(CHECK_LANE_DIR)/final.def --released $(SPARES_RELEASED_LANE) --report $(CHECKS_DIR)/lane/spares.rpt \
	    --list $(CHECKS_DIR)/lane/spares.txt --signoff-report $(CHECK_SIGNOFF_DIR)/sdt_lane/report.json \
	    --used "$(SPARES_USED_LANE)" --freed "$(SPARES_FREED_LANE)"

spares-check-top:
	@mkdir -p $(CHECKS_DIR)/top
	$(SPARE_CHECK) --def $(CHECK_TOP_DIR)/final.def --released $(SPARES_RELEASED_TOP) --report $(CHECKS_DIR)/top/spares.rpt \
	    --list $(CHECKS_DIR)/top/spares.txt --signoff-report $(CHECK_SIGNOFF_DIR)/sdt_top/report.json

checks-bad-spares:
	rm -rf $(BAD_SPARES_DIR) && mkdir -p $(BAD_SPARES_DIR)
	$(SPARE_CHECK) --def $(CHECK_LANE_DIR)/final.def --report $(BAD_SPARES_DIR)/good.rpt > $(BAD_SPARES_DIR)/good.log
	group=$$(sed -n 's/^groups that alone serve some register: .*(group \([0-9]*\) alone serves .*/\1/p' $(BAD_SPARES_DIR)/good.rpt); \
	test -n "$$group" || { echo "checks-bad-spares: no group serves a register alone"; exit 1; }; \
	$(PYTHON) checks/break_spares.py --def $(CHECK_LANE_DIR)/final.def --group $$group -o $(BAD_SPARES_DIR)/one_group_less.def
	! $(SPARE_CHECK) --def $(BAD_SPARES_DIR)/one_group_less.def --report $(BAD_SPARES_DIR)/bad.rpt > $(BAD_SPARES_DIR)/bad.log 2>&1
	grep -q '^miss: register .* lies .* um from the farthest cell of its nearest complete group' $(BAD_SPARES_DIR)/bad.rpt
	awk '/^ *- / { clock = /\+ USE CLOCK/ } \
	    clock && !done && /\+ ROUTED / && match($$0, /\( [0-9]+ /) { \
	        x = substr($$0, RSTART + 2, RLENGTH - 3); $$0 = substr($$0, 1, RSTART + 1) (x + 480) substr($$0, RSTART + RLENGTH - 1); done = 1 } \
	    { print }' \
	    $(SPARES_RELEASED_LANE) > $(BAD_SPARES_DIR)/clock_moved.def
	! cmp -s $(SPARES_RELEASED_LANE) $(BAD_SPARES_DIR)/clock_moved.def
	! $(SPARE_CHECK) --def $(CHECK_LANE_DIR)/final.def --released $(BAD_SPARES_DIR)/clock_moved.def \
	    --report $(BAD_SPARES_DIR)/clock.rpt > $(BAD_SPARES_DIR)/clock.log 2>&1
	grep -q '^miss: clock net .* differs from the released one' $(BAD_SPARES_DIR)/clock.rpt

# The spares that ECO 2 used: the lane of release 1.3 fails the check when
# they are not named, and when a free spare is named as used as well
.PHONY: checks-bad-spares-used
checks-bad-spares-used: $(ECO2_LANE_DIR)/final.def $(ECO2_LANE_DIR)/reports/6_metal_eco.rpt
	rm -rf $(BAD_SPARES_DIR)-used && mkdir -p $(BAD_SPARES_DIR)-used
	used=$$(sed -n 's/^metal eco: spares used //p' $(ECO2_LANE_DIR)/reports/6_metal_eco.rpt | tr -d ' '); \
	test -n "$$used" || { echo "checks-bad-spares-used: the ECO report names no used spare"; exit 1; }; \
	$(SPARE_CHECK) --def $(ECO2_LANE_DIR)/final.def --report $(BAD_SPARES_DIR)-used/named.rpt --used "$$used" \
	    > $(BAD_SPARES_DIR)-used/named.log && \
	! $(SPARE_CHECK) --def $(ECO2_LANE_DIR)/final.def --report $(BAD_SPARES_DIR)-used/unnamed.rpt \
	    > $(BAD_SPARES_DIR)-used/unnamed.log 2>&1 && \
	grep -q '^miss: output .* is connected to' $(BAD_SPARES_DIR)-used/unnamed.rpt && \
	! $(SPARE_CHECK) --def $(ECO2_LANE_DIR)/final.def --report $(BAD_SPARES_DIR)-used/free.rpt --used "$$used,spare_0_inv_0" \
	    > $(BAD_SPARES_DIR)-used/free.log 2>&1 && \
	grep -q '^miss: used spare spare_0_inv_0 drives nothing' $(BAD_SPARES_DIR)-used/free.rpt

# Release 1.2 against release 1.1: clock figures and scan chains as
# before, flat timing within 2% of the period. The bad inputs are copies of
# the new reports with one chain a flop shorter and the flat setup slack
# 0.2 ns worse.
RELEASE_BEFORE_DIR ?= build/checks-eco1
RELEASE_PERIOD := $(shell sed -n 's/^period_ns = //p' signoff/sdt_top.limits.toml | head -n 1)
BAD_COMPARE_DIR := $(CHECKS_DIR)/bad/compare

.PHONY: release-compare checks-bad-compare
release-compare:
	$(PYTHON) checks/release_compare.py --before $(RELEASE_BEFORE_DIR) --after $(CHECKS_DIR) \
	    --period $(RELEASE_PERIOD) --report $(CHECKS_DIR)/release_compare.rpt

checks-bad-compare:
	rm -rf $(BAD_COMPARE_DIR) && mkdir -p $(BAD_COMPARE_DIR)/chain/lane/scan_flush $(BAD_COMPARE_DIR)/chain/top/scan_flush \
	    $(BAD_COMPARE_DIR)/flat/lane/scan_flush $(BAD_COMPARE_DIR)/flat/top/scan_flush
	for case in chain flat; do for level in lane top; do \
	    cp $(CHECKS_DIR)/$$level/clock_figures.rpt $(BAD_COMPARE_DIR)/$$case/$$level/ && \
	    cp $(CHECKS_DIR)/$$level/scan_flush/chains.txt $(BAD_COMPARE_DIR)/$$case/$$level/scan_flush/ || exit 1; \
	done; cp $(CHECKS_DIR)/top/flat_timing.rpt $(BAD_COMPARE_DIR)/$$case/top/ || exit 1; done
	awk '!done && $$1 == "0" && NF == 6 { $$3 = $$3 - 1; done = 1 } { print }' $(CHECKS_DIR)/lane/scan_flush/chains.txt \
	    > $(BAD_COMPARE_DIR)/chain/lane/scan_flush/chains.txt
	awk '!done && $$1 == "func" && NF == 11 { $$3 = sprintf("%.3f", $$3 - 0.2); done = 1 } { print }' \
	    $(CHECKS_DIR)/top/flat_timing.rpt > $(BAD_COMPARE_DIR)/flat/top/flat_timing.rpt
	! $(PYTHON) checks/release_compare.py --before $(CHECKS_DIR) --after $(BAD_COMPARE_DIR)/chain \
	    --period $(RELEASE_PERIOD) --report $(BAD_COMPARE_DIR)/chain.rpt > $(BAD_COMPARE_DIR)/chain.log 2>&1
	grep -q '^miss: lane scan chain 0:' $(BAD_COMPARE_DIR)/chain.rpt
	! $(PYTHON) checks/release_compare.py --before $(CHECKS_DIR) --after $(BAD_COMPARE_DIR)/flat \
	    --period $(RELEASE_PERIOD) --report $(BAD_COMPARE_DIR)/flat.rpt > $(BAD_COMPARE_DIR)/flat.log 2>&1
	grep -q '^miss: flat setup func .* more than 0.172 ns' $(BAD_COMPARE_DIR)/flat.rpt

# Mask list of release 1.3 against release 1.2: the layers in which each
# level's GDS differs from the released one, and the masks to make again.
# The ECO is metal-only, so the check fails when any base layer differs,
# and stops (status 2) when it cannot compare.
MASK_NEW_LANE ?= $(ECO2_LANE_DIR)/final.gds
MASK_OLD_LANE ?= $(SPARES_LANE_DIR)/final.gds
MASK_NEW_TOP ?= $(ECO2_TOP_DIR)/final.gds
MASK_OLD_TOP ?= $(SPARES_TOP_DIR)/final.gds
MASK_KIT_TECH ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
MASK_LIST = $(KLAYOUT_PYTHON) checks/mask_list.py --kit-tech $(MASK_KIT_TECH)
BAD_MASK_LAYER ?= Activ
BAD_MASKS_DIR := $(CHECKS_DIR)/bad/masks

# $(1) report folder and name, $(2) new GDS, $(3) released GDS
mask_list = $(MASK_LIST) --new $(2) --old $(3) --report $(1).rpt --list $(1).txt

.PHONY: mask-list checks-bad-masks
mask-list:
	mkdir -p $(CHECKS_DIR)/lane $(CHECKS_DIR)/top
	status=0; \
	$(call mask_list,$(CHECKS_DIR)/lane/masks,$(MASK_NEW_LANE),$(MASK_OLD_LANE)) || status=1; \
	$(call mask_list,$(CHECKS_DIR)/top/masks,$(MASK_NEW_TOP),$(MASK_OLD_TOP)) || status=1; \
	exit $$status

# The new lane with one Metal2 shape of its own moved must pass with
# Metal2 alone on the list. With one $(BAD_MASK_LAYER) shape moved it must
# fail and name that layer. The lane's own cell has no Activ shape, so the
# copy moves one in the cell placed the fewest times, a standard cell placed
# once in release 1.2 (the script prints which). A copy cut short must stop
# the check.
checks-bad-masks:
	rm -rf $(BAD_MASKS_DIR) && mkdir -p $(BAD_MASKS_DIR)
	$(KLAYOUT_PYTHON) checks/break_gds.py --kit-tech $(MASK_KIT_TECH) --layer Metal2 -o $(BAD_MASKS_DIR)/metal.gds $(MASK_NEW_LANE)
	$(call mask_list,$(BAD_MASKS_DIR)/metal,$(BAD_MASKS_DIR)/metal.gds,$(MASK_NEW_LANE)) > $(BAD_MASKS_DIR)/metal.log 2>&1
	test "$$(cat $(BAD_MASKS_DIR)/metal.txt)" = Metal2
	grep '^mask list: 1 layers differ, base layers unchanged$$' $(BAD_MASKS_DIR)/metal.rpt
	$(KLAYOUT_PYTHON) checks/break_gds.py --kit-tech $(MASK_KIT_TECH) --layer $(BAD_MASK_LAYER) -o $(BAD_MASKS_DIR)/base.gds $(MASK_NEW_LANE)
	status=0; $(call mask_list,$(BAD_MASKS_DIR)/base,$(BAD_MASKS_DIR)/base.gds,$(MASK_NEW_LANE)) > $(BAD_MASKS_DIR)/base.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { echo "checks-bad-masks: status $$status on a moved $(BAD_MASK_LAYER) shape, not 1"; exit 1; }
	grep -E '^mask list: [0-9]+ layers differ, base layers changed: (.*, )?$(BAD_MASK_LAYER)(,|$$)' $(BAD_MASKS_DIR)/base.rpt
	head -c $$(( $$(stat -c %s $(MASK_NEW_LANE)) / 2 )) $(MASK_NEW_LANE) > $(BAD_MASKS_DIR)/truncated.gds
	status=0; $(call mask_list,$(BAD_MASKS_DIR)/truncated,$(BAD_MASKS_DIR)/truncated.gds,$(MASK_NEW_LANE)) > $(BAD_MASKS_DIR)/truncated.log 2>&1 || status=$$?; \
	test $$status -eq 2 || { echo "checks-bad-masks: status $$status on a GDS cut short, not 2"; exit 1; }
	grep '^mask list: error: cannot read' $(BAD_MASKS_DIR)/truncated.rpt

# Sample reset into the lane's memories: the clear arcs from the reset
# register to the memories' control pins, timed in a session a corner, and
# no path from the lane's rst_sample_n port through a clear arc. Release 1.4
# on; release 1.3's lane, whose reset register is cleared by that port,
# fails it (make checks-bad-reset-path).
RESET_PATH_CORNERS := slow_1p08V_125C fast_1p32V_m40C
lane_memory_libs = $(foreach size,256x32 256x64,$(call sram,lib,$(size),_$(1).lib))

# $(1) lane folder, $(2) corner, $(3) memory corner, $(4) results folder
reset_path_session = CORNER=$(2) RESET_DIR=$(4) CELL_LIB_DIR=$(CELL_LIB_DIR) MACRO_LIBS="$(call lane_memory_libs,$(3))" \
	LANE_VERILOG=$(1)/final.v LANE_SPEF=$(1)/final_$(2).spef SDC_FILE=constraints/sdt_lane.sdc \
	$(call pnr_threads,2) checks/reset_path.tcl > $(4)/reset_path_$(2).log 2>&1

# $(1) lane folder, $(2) results folder
define reset_path
	rm -rf $(2) && mkdir -p $(2)
	status=0; \
	$(call reset_path_session,$(1),slow_1p08V_125C,slow_1p08V_125C,$(2)) || status=1; \
	$(call reset_path_session,$(1),fast_1p32V_m40C,fast_1p32V_m55C,$(2)) || status=1; \
	grep -h "^FAIL\|^worst\|^reset path\|^memory control" $(2)/reset_path_*.log; \
	cat $(2)/reset_path_*.rpt > $(2)/reset_path.rpt; \
	exit $$status
endef

.PHONY: reset-path-lane checks-bad-reset-path
reset-path-lane: $(CHECK_LANE_DIR)/final.v $(CHECK_LANE_SPEFS) checks/reset_path.tcl
	$(call reset_path,$(CHECK_LANE_DIR),$(CHECKS_DIR)/lane/reset_path)

checks-bad-reset-path: $(ECO2_LANE_DIR)/final.v $(ECO2_LANE_SPEFS) checks/reset_path.tcl
	rm -rf $(CHECKS_DIR)/bad_reset_path && mkdir -p $(CHECKS_DIR)/bad_reset_path
	! $(call reset_path_session,$(ECO2_LANE_DIR),slow_1p08V_125C,slow_1p08V_125C,$(CHECKS_DIR)/bad_reset_path)
	grep "^FAIL: a path from rst_sample_n reaches a memory control pin" $(CHECKS_DIR)/bad_reset_path/reset_path_slow_1p08V_125C.log
