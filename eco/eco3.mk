# ECO 3 (release 1.4): the lane laid out again from release 1.4's RTL
#
# The patches of eco/eco1, eco/eco2 and then eco/eco3 are applied to a copy
# of the sources. The loop's mend changes 229 registers, so the lane is run
# again through the flow on the patched synthesis, in release 1.3's
# floorplan and with its pins, and takes spare groups as release 1.2 did,
# instead of taking the new cones into release 1.3's routed lane (make
# eco3-functional-attempt runs that stage, which missed setup by 3.7 ns).
# The top keeps release 1.3's database and takes the new lane's GDS and
# views.

ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))
ECO3_RUN_DIR := $(ECO3_DIR)/run
ECO3_LANE_DIR := $(ECO3_DIR)/lane
ECO3_TOP_DIR := $(ECO3_DIR)/top
ECO3_LANE_SPEFS := $(foreach corner,$(CORNERS),$(ECO3_LANE_DIR)/final_$(corner).spef)
ECO3_TOP_SPEFS := $(foreach corner,$(CORNERS),$(ECO3_TOP_DIR)/final_$(corner).spef)
ECO3_LANE_LIBS := $(foreach corner,$(CORNERS),$(ECO3_LANE_DIR)/sdt_lane_$(corner).lib)
ECO3_TOP_LIBS := $(foreach corner,$(CORNERS),$(ECO3_TOP_DIR)/sdt_top_$(corner).lib)

.PHONY: eco3-source eco3-changed-registers eco3-lane eco3-top eco3 eco3-pictures eco3-functional-attempt

# Patched copy
$(ECO3_SRC)/applied: $(call stamp,$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO1_COPIED))
	@test -n "$(strip $(ECO1_COPIED))" || { echo "eco3: no tracked files to copy"; exit 1; }
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	cp --parents $(ECO1_COPIED) $(ECO3_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES); do \
	    patch -p1 -s -d $(ECO3_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO3_SRC) && find . -type f ! -name applied | sort | xargs sha256sum > applied

eco3-source: $(ECO3_SRC)/applied

# Changed registers and their new cones: release 1.3's synthesis against
# release 1.4's, with release 1.3's routed netlist as the layout whose nets
# the new cones may read. The identifier of a USB packet whose PID only the
# EOP completed, and the outcome at a dominant seventh EOF bit, change on
# states that random values at the cone leaves do not reach, so those
# registers are named.
ECO3_FORCED := u_decode.end_id u_decode.end_outcome u_decode.end_has_data u_decode.u_can_framer.idle_restart
ECO3_CHANGED = $(PYTHON) flow/eco/changed_registers.py --top sdt_lane --released $(ECO2_LANE_NETLIST) \
	--patched $(ECO3_LANE_NETLIST) --cells $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	--liberty $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib --prefix eco3_ \
	$(foreach register,$(ECO3_FORCED),--force $(register)) \
	$(foreach macro,$(LANE_MACROS),--macro $(KIT_LIBS)/sg13g2_sram/verilog/$(macro).v)

eco3-changed-registers: $(call stamp,$(ECO2_LANE_NETLIST) $(ECO3_LANE_NETLIST) flow/eco/changed_registers.py)
	mkdir -p $(ECO3_DIR)
	$(ECO3_CHANGED) --out $(ECO3_DIR)/changed_registers.json

$(ECO3_LANE_DIR)/patch.tcl: $(call stamp,$(ECO2_LANE_NETLIST) $(ECO3_LANE_NETLIST) $(ECO2_LANE_DIR)/final.v flow/eco/changed_registers.py)
	mkdir -p $(ECO3_LANE_DIR)/logs $(ECO3_LANE_DIR)/reports
	$(ECO3_CHANGED) --layout $(ECO2_LANE_DIR)/final.v --out $(ECO3_LANE_DIR)/changed.json --patch $@ \
	    > $(ECO3_LANE_DIR)/logs/changed_registers.log 2>&1 || \
	    { cat $(ECO3_LANE_DIR)/logs/changed_registers.log; rm -f $@; exit 1; }
	head -n 3 $(ECO3_LANE_DIR)/logs/changed_registers.log

# Lane: the flow's stages on release 1.4's synthesis, as for release 1.0
ECO3_RUN_ENV = $(LANE_ENV) RESULTS_DIR=$(ECO3_RUN_DIR) REPORTS_DIR=$(ECO3_RUN_DIR)/reports \
	NETLIST=$(ECO3_LANE_NETLIST)

# Release 1.3's pins, so that the lane's boundary stays as released
$(ECO3_RUN_DIR)/released_pins.tcl: $(call stamp,$(ECO2_LANE_DIR)/final.def flow/lane/released_pins.py)
	mkdir -p $(ECO3_RUN_DIR)/logs $(ECO3_RUN_DIR)/reports
	$(PYTHON) flow/lane/released_pins.py --def $(ECO2_LANE_DIR)/final.def --out $@

$(ECO3_RUN_DIR)/1_floorplan.odb: $(call stamp,$(ECO3_LANE_NETLIST) constraints/sdt_lane.sdc $(LANE_SCRIPTS) \
	$(ECO3_RUN_DIR)/released_pins.tcl)
	mkdir -p $(ECO3_RUN_DIR)/logs $(ECO3_RUN_DIR)/reports
	$(ECO3_RUN_ENV) RELEASED_PINS=$(ECO3_RUN_DIR)/released_pins.tcl $(PNR) flow/lane/floorplan.tcl > $(ECO3_RUN_DIR)/logs/1_floorplan.log 2>&1 || \
	    { tail -n 20 $(ECO3_RUN_DIR)/logs/1_floorplan.log; exit 1; }

$(ECO3_RUN_DIR)/2_grid.odb: $(call stamp,$(ECO3_RUN_DIR)/1_floorplan.odb)
	$(ECO3_RUN_ENV) $(PNR) flow/lane/grid.tcl > $(ECO3_RUN_DIR)/logs/2_grid.log 2>&1 || \
	    { tail -n 20 $(ECO3_RUN_DIR)/logs/2_grid.log; exit 1; }

$(ECO3_RUN_DIR)/3_place.odb: $(call stamp,$(ECO3_RUN_DIR)/2_grid.odb)
	$(ECO3_RUN_ENV) $(PNR) flow/place.tcl > $(ECO3_RUN_DIR)/logs/3_place.log 2>&1 || \
	    { tail -n 20 $(ECO3_RUN_DIR)/logs/3_place.log; exit 1; }

$(ECO3_RUN_DIR)/4_cts.odb: $(call stamp,$(ECO3_RUN_DIR)/3_place.odb flow/cts.tcl)
	$(ECO3_RUN_ENV) $(PNR) flow/cts.tcl > $(ECO3_RUN_DIR)/logs/4_cts.log 2>&1 || \
	    { tail -n 20 $(ECO3_RUN_DIR)/logs/4_cts.log; exit 1; }

$(ECO3_RUN_DIR)/5_1_global_route.odb: $(call stamp,$(ECO3_RUN_DIR)/4_cts.odb flow/global_route.tcl)
	$(ECO3_RUN_ENV) $(PNR) flow/global_route.tcl > $(ECO3_RUN_DIR)/logs/5_1_global_route.log 2>&1 || \
	    { tail -n 20 $(ECO3_RUN_DIR)/logs/5_1_global_route.log; exit 1; }

$(ECO3_RUN_DIR)/5_2_route.odb: $(call stamp,$(ECO3_RUN_DIR)/5_1_global_route.odb flow/route.tcl)
	$(ECO3_RUN_ENV) $(PNR) flow/route.tcl > $(ECO3_RUN_DIR)/logs/5_2_route.log 2>&1 || \
	    { tail -n 20 $(ECO3_RUN_DIR)/logs/5_2_route.log; exit 1; }

$(ECO3_RUN_DIR)/5_3_eco.odb: $(call stamp,$(ECO3_RUN_DIR)/5_2_route.odb flow/eco.tcl)
	$(ECO3_RUN_ENV) $(PNR) flow/eco.tcl > $(ECO3_RUN_DIR)/logs/5_3_eco.log 2>&1 || \
	    { tail -n 20 $(ECO3_RUN_DIR)/logs/5_3_eco.log; exit 1; }

$(ECO3_RUN_DIR)/final.odb: $(call stamp,$(ECO3_RUN_DIR)/5_3_eco.odb flow/finish.tcl)
	$(ECO3_RUN_ENV) $(PNR) flow/finish.tcl > $(ECO3_RUN_DIR)/logs/6_finish.log 2>&1 || \
	    { tail -n 20 $(ECO3_RUN_DIR)/logs/6_finish.log; exit 1; }

$(ECO3_RUN_DIR)/final.def $(ECO3_RUN_DIR)/final.v: $(ECO3_RUN_DIR)/final.odb

# Spare groups in the new run's fill gaps, as release 1.2 placed them, and
# then the markers, fill, GDS, parasitics and views as in the flow
ECO3_LANE_ENV = $(LANE_ENV) RESULTS_DIR=$(ECO3_LANE_DIR) REPORTS_DIR=$(ECO3_LANE_DIR)/reports \
	NETLIST=$(ECO3_LANE_NETLIST)

$(ECO3_LANE_DIR)/plan.tcl: $(call stamp,$(ECO3_RUN_DIR)/final.def flow/spares/plan.py $(SPARE_GROUP))
	mkdir -p $(ECO3_LANE_DIR)/logs $(ECO3_LANE_DIR)/reports
	$(call SPARE_PLAN,$(ECO3_RUN_DIR)/final.def,$@) > $(ECO3_LANE_DIR)/logs/5_2_plan.log 2>&1 || \
	    { cat $(ECO3_LANE_DIR)/logs/5_2_plan.log; rm -f $@; exit 1; }
	cat $(ECO3_LANE_DIR)/logs/5_2_plan.log

$(ECO3_LANE_DIR)/5_2_route.odb: $(call stamp,$(ECO3_RUN_DIR)/final.odb $(ECO3_LANE_DIR)/plan.tcl flow/spares/spares.tcl)
	$(ECO3_LANE_ENV) SPARE_START=$(ECO3_RUN_DIR)/final.odb SPARE_PLAN=$(ECO3_LANE_DIR)/plan.tcl \
	    $(PNR) flow/spares/spares.tcl > $(ECO3_LANE_DIR)/logs/5_2_spares.log 2>&1 || \
	    { tail -n 20 $(ECO3_LANE_DIR)/logs/5_2_spares.log; exit 1; }

$(ECO3_LANE_DIR)/5_3_eco.odb: $(call stamp,$(ECO3_LANE_DIR)/5_2_route.odb flow/eco.tcl)
	$(ECO3_LANE_ENV) $(PNR) flow/eco.tcl > $(ECO3_LANE_DIR)/logs/5_3_eco.log 2>&1 || \
	    { tail -n 20 $(ECO3_LANE_DIR)/logs/5_3_eco.log; exit 1; }

$(ECO3_LANE_DIR)/final.odb: $(call stamp,$(ECO3_LANE_DIR)/5_3_eco.odb flow/finish.tcl)
	$(ECO3_LANE_ENV) $(PNR) flow/finish.tcl > $(ECO3_LANE_DIR)/logs/6_finish.log 2>&1 || \
	    { tail -n 20 $(ECO3_LANE_DIR)/logs/6_finish.log; exit 1; }

$(ECO3_LANE_DIR)/final.def $(ECO3_LANE_DIR)/final.v: $(ECO3_LANE_DIR)/final.odb

$(ECO3_LANE_DIR)/final.gds: $(call stamp,$(ECO3_LANE_DIR)/final.def flow/merge_gds.py)
	$(ECO3_LANE_ENV) FINAL_DEF=$(ECO3_LANE_DIR)/final.def GDS=$@ CELL_GDS=$(CELL_GDS) \
	    MACRO_GDS="$(call sram,gds,256x32,.gds) $(call sram,gds,256x64,.gds)" \
	    $(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO3_LANE_DIR)/logs/6_gds.log 2>&1 || \
	    { tail -n 20 $(ECO3_LANE_DIR)/logs/6_gds.log; exit 1; }

$(ECO3_LANE_SPEFS) &: $(call stamp,$(ECO3_LANE_DIR)/final.odb flow/spef.tcl)
	$(ECO3_LANE_ENV) $(PNR) flow/spef.tcl > $(ECO3_LANE_DIR)/logs/7_spef.log 2>&1 || \
	    { tail -n 20 $(ECO3_LANE_DIR)/logs/7_spef.log; exit 1; }

# One session a corner, so that each view holds its own corner's delays
$(ECO3_LANE_DIR)/sdt_lane.lef: $(call stamp,$(ECO3_LANE_DIR)/final.odb $(ECO3_LANE_SPEFS) flow/abstract.tcl)
	for corner in $(CORNERS); do \
	    $(ECO3_LANE_ENV) CORNER=$$corner $(PNR) flow/abstract.tcl > $(ECO3_LANE_DIR)/logs/8_abstract_$$corner.log 2>&1 || \
	        { tail -n 20 $(ECO3_LANE_DIR)/logs/8_abstract_$$corner.log; exit 1; }; \
	done

$(ECO3_LANE_LIBS): $(ECO3_LANE_DIR)/sdt_lane.lef

eco3-lane: $(ECO3_LANE_DIR)/final.gds $(ECO3_LANE_DIR)/sdt_lane.lef $(ECO3_LANE_SPEFS)

# Top: release 1.3's database, wires and parasitics, with the new lane's
# GDS merged in and views read on the new lane's views
ECO3_TOP_ENV = $(TOP_ENV) RESULTS_DIR=$(ECO3_TOP_DIR) REPORTS_DIR=$(ECO3_TOP_DIR)/reports \
	MACRO_LEFS="$(call sram,lef,512x64,.lef) $(ECO3_LANE_DIR)/sdt_lane.lef" \
	MACRO_LIBS_SLOW="$(call sram,lib,512x64,_slow_1p08V_125C.lib) $(ECO3_LANE_DIR)/sdt_lane_slow_1p08V_125C.lib" \
	MACRO_LIBS_TYP="$(call sram,lib,512x64,_typ_1p20V_25C.lib) $(ECO3_LANE_DIR)/sdt_lane_typ_1p20V_25C.lib" \
	MACRO_LIBS_FAST="$(call sram,lib,512x64,_fast_1p32V_m55C.lib) $(ECO3_LANE_DIR)/sdt_lane_fast_1p32V_m40C.lib"

$(ECO3_TOP_DIR)/final.odb $(ECO3_TOP_DIR)/final.def $(ECO3_TOP_DIR)/final.v $(ECO3_TOP_SPEFS): $(ECO3_TOP_DIR)/%: $(ECO2_TOP_DIR)/%
	@mkdir -p $(ECO3_TOP_DIR)/logs $(ECO3_TOP_DIR)/reports
	cp $< $@

$(ECO3_TOP_DIR)/final.gds: $(call stamp,$(ECO3_TOP_DIR)/final.def $(ECO3_LANE_DIR)/final.gds flow/merge_gds.py)
	$(ECO3_TOP_ENV) FINAL_DEF=$(ECO3_TOP_DIR)/final.def GDS=$@ CELL_GDS=$(CELL_GDS) \
	    MACRO_GDS="$(call sram,gds,512x64,.gds) $(ECO3_LANE_DIR)/final.gds" \
	    $(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO3_TOP_DIR)/logs/6_gds.log 2>&1 || \
	    { tail -n 20 $(ECO3_TOP_DIR)/logs/6_gds.log; exit 1; }

$(ECO3_TOP_DIR)/sdt_top.lef: $(call stamp,$(ECO3_TOP_DIR)/final.odb $(ECO3_TOP_SPEFS) $(ECO3_LANE_LIBS) flow/abstract.tcl)
	for corner in $(CORNERS); do \
	    $(ECO3_TOP_ENV) CORNER=$$corner $(PNR) flow/abstract.tcl > $(ECO3_TOP_DIR)/logs/8_abstract_$$corner.log 2>&1 || \
	        { tail -n 20 $(ECO3_TOP_DIR)/logs/8_abstract_$$corner.log; exit 1; }; \
	done

$(ECO3_TOP_LIBS): $(ECO3_TOP_DIR)/sdt_top.lef

eco3-top: $(ECO3_TOP_DIR)/final.gds $(ECO3_TOP_DIR)/final.v $(ECO3_TOP_SPEFS)
eco3: eco3-lane eco3-top

# The functional ECO that was tried first: the changed registers' cones
# copied into release 1.3's routed lane, to the stage's own timing report
ECO3_ATTEMPT_DIR := $(ECO3_DIR)/attempt

$(ECO3_ATTEMPT_DIR)/patch.tcl: $(call stamp,$(ECO2_LANE_NETLIST) $(ECO3_LANE_NETLIST) $(ECO2_LANE_DIR)/final.v flow/eco/changed_registers.py)
	mkdir -p $(ECO3_ATTEMPT_DIR)/logs $(ECO3_ATTEMPT_DIR)/reports
	$(ECO3_CHANGED) --layout $(ECO2_LANE_DIR)/final.v --out $(ECO3_ATTEMPT_DIR)/changed.json --patch $@ \
	    > $(ECO3_ATTEMPT_DIR)/logs/changed_registers.log 2>&1 || \
	    { cat $(ECO3_ATTEMPT_DIR)/logs/changed_registers.log; rm -f $@; exit 1; }
	grep -v '^  ' $(ECO3_ATTEMPT_DIR)/logs/changed_registers.log

eco3-functional-attempt: $(call stamp,$(ECO2_LANE_DIR)/final.odb $(ECO3_ATTEMPT_DIR)/patch.tcl flow/eco/functional.tcl)
	$(LANE_ENV) RESULTS_DIR=$(ECO3_ATTEMPT_DIR) REPORTS_DIR=$(ECO3_ATTEMPT_DIR)/reports NETLIST=$(ECO3_LANE_NETLIST) \
	    ECO_START=$(ECO2_LANE_DIR)/final.odb ECO_PATCH=$(ECO3_ATTEMPT_DIR)/patch.tcl \
	    $(PNR) flow/eco/functional.tcl > $(ECO3_ATTEMPT_DIR)/logs/5_2_functional_eco.log 2>&1; \
	grep -v '^eco: new register' $(ECO3_ATTEMPT_DIR)/logs/5_2_functional_eco.log | grep '^eco:\|DPL-9537\|^ *final\|RSZ-0062'

# Picture of the new lane's routed layout, with the supply layers hidden
$(ECO3_LANE_DIR)/sdt_lane_routed.png: $(call stamp,$(ECO3_LANE_DIR)/final.def flow/picture.tcl)
	$(ECO3_LANE_ENV) PICTURE_DEF=$(ECO3_LANE_DIR)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init flow/picture.tcl > $(ECO3_LANE_DIR)/logs/picture_routed.log 2>&1

eco3-pictures: $(ECO3_LANE_DIR)/sdt_lane_routed.png
