# ECO 5 (release 1.6): the lane laid out again from release 1.6's RTL
#
# The patches of eco/eco1 to eco/eco5 are applied to a copy of the sources.
# The mend changes the sign of the hard sync's spread, which sets the loop's
# phase, and the first quick correction after it. As in ECO 4, the lane is
# run again through the flow on the patched synthesis, in release 1.5's
# floorplan and with its pins, and takes spare groups as release 1.2 did.
# make eco5-functional-attempt runs the functional ECO of release 1.5's
# routed lane instead, to its own timing report. The top keeps release
# 1.5's database, which is release 1.4's, and takes the new lane's GDS and
# views.

ECO5_PATCHES := $(sort $(wildcard eco/eco5/*.patch))
ECO5_RUN_DIR := $(ECO5_DIR)/run
ECO5_LANE_DIR := $(ECO5_DIR)/lane
ECO5_ATTEMPT_DIR := $(ECO5_DIR)/attempt
ECO5_TOP_DIR := $(ECO5_DIR)/top
ECO5_LANE_SPEFS := $(foreach corner,$(CORNERS),$(ECO5_LANE_DIR)/final_$(corner).spef)
ECO5_TOP_SPEFS := $(foreach corner,$(CORNERS),$(ECO5_TOP_DIR)/final_$(corner).spef)
ECO5_LANE_LIBS := $(foreach corner,$(CORNERS),$(ECO5_LANE_DIR)/sdt_lane_$(corner).lib)
ECO5_TOP_LIBS := $(foreach corner,$(CORNERS),$(ECO5_TOP_DIR)/sdt_top_$(corner).lib)

.PHONY: eco5-source eco5-changed-registers eco5-lane eco5-top eco5 eco5-pictures eco5-functional-attempt

# Patched copy
$(ECO5_SRC)/applied: $(call stamp,$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES) $(ECO1_COPIED))
	@test -n "$(strip $(ECO1_COPIED))" || { echo "eco5: no tracked files to copy"; exit 1; }
	rm -rf $(ECO5_SRC) && mkdir -p $(ECO5_SRC)
	cp --parents $(ECO1_COPIED) $(ECO5_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES); do \
	    patch -p1 -s -d $(ECO5_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO5_SRC) && find . -type f ! -name applied | sort | xargs sha256sum > applied

eco5-source: $(ECO5_SRC)/applied

# Changed registers and their new cones: release 1.5's synthesis against
# release 1.6's, with release 1.5's routed netlist as the layout whose nets
# the new cones may read
ECO5_CHANGED = $(PYTHON) flow/eco/changed_registers.py --top sdt_lane --released $(ECO4_LANE_NETLIST) \
	--patched $(ECO5_LANE_NETLIST) --cells $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	--liberty $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib --prefix eco5_ \
	$(foreach macro,$(LANE_MACROS),--macro $(KIT_LIBS)/sg13g2_sram/verilog/$(macro).v)

eco5-changed-registers: $(call stamp,$(ECO4_LANE_NETLIST) $(ECO5_LANE_NETLIST) flow/eco/changed_registers.py)
	mkdir -p $(ECO5_DIR)
	$(ECO5_CHANGED) --out $(ECO5_DIR)/changed_registers.json

# The functional ECO: the changed registers' cones copied into release
# 1.5's routed lane, to the stage's own timing report
$(ECO5_ATTEMPT_DIR)/patch.tcl: $(call stamp,$(ECO4_LANE_NETLIST) $(ECO5_LANE_NETLIST) $(ECO4_LANE_DIR)/final.v \
	flow/eco/changed_registers.py)
	mkdir -p $(ECO5_ATTEMPT_DIR)/logs $(ECO5_ATTEMPT_DIR)/reports
	$(ECO5_CHANGED) --layout $(ECO4_LANE_DIR)/final.v --out $(ECO5_ATTEMPT_DIR)/changed.json --patch $@ \
	    > $(ECO5_ATTEMPT_DIR)/logs/changed_registers.log 2>&1 || \
	    { cat $(ECO5_ATTEMPT_DIR)/logs/changed_registers.log; rm -f $@; exit 1; }
	grep -v '^  ' $(ECO5_ATTEMPT_DIR)/logs/changed_registers.log

eco5-functional-attempt: $(call stamp,$(ECO4_LANE_DIR)/final.odb $(ECO5_ATTEMPT_DIR)/patch.tcl flow/eco/functional.tcl)
	$(LANE_ENV) RESULTS_DIR=$(ECO5_ATTEMPT_DIR) REPORTS_DIR=$(ECO5_ATTEMPT_DIR)/reports NETLIST=$(ECO5_LANE_NETLIST) \
	    ECO_START=$(ECO4_LANE_DIR)/final.odb ECO_PATCH=$(ECO5_ATTEMPT_DIR)/patch.tcl \
	    $(PNR) flow/eco/functional.tcl > $(ECO5_ATTEMPT_DIR)/logs/5_2_functional_eco.log 2>&1; \
	grep -v '^eco: new register' $(ECO5_ATTEMPT_DIR)/logs/5_2_functional_eco.log | grep '^eco:\|DPL-9537\|^ *final\|RSZ-0062\|5_2 eco route'

# Lane: the flow's stages on release 1.6's synthesis, as for release 1.0
ECO5_RUN_ENV = $(LANE_ENV) RESULTS_DIR=$(ECO5_RUN_DIR) REPORTS_DIR=$(ECO5_RUN_DIR)/reports \
	NETLIST=$(ECO5_LANE_NETLIST)

# Release 1.5's pins, so that the lane's boundary stays as released
$(ECO5_RUN_DIR)/released_pins.tcl: $(call stamp,$(ECO4_LANE_DIR)/final.def flow/lane/released_pins.py)
	mkdir -p $(ECO5_RUN_DIR)/logs $(ECO5_RUN_DIR)/reports
	$(PYTHON) flow/lane/released_pins.py --def $(ECO4_LANE_DIR)/final.def --out $@

$(ECO5_RUN_DIR)/1_floorplan.odb: $(call stamp,$(ECO5_LANE_NETLIST) constraints/sdt_lane.sdc $(LANE_SCRIPTS) \
	$(ECO5_RUN_DIR)/released_pins.tcl)
	mkdir -p $(ECO5_RUN_DIR)/logs $(ECO5_RUN_DIR)/reports
	$(ECO5_RUN_ENV) RELEASED_PINS=$(ECO5_RUN_DIR)/released_pins.tcl $(PNR) flow/lane/floorplan.tcl > $(ECO5_RUN_DIR)/logs/1_floorplan.log 2>&1 || \
	    { tail -n 20 $(ECO5_RUN_DIR)/logs/1_floorplan.log; exit 1; }

$(ECO5_RUN_DIR)/2_grid.odb: $(call stamp,$(ECO5_RUN_DIR)/1_floorplan.odb)
	$(ECO5_RUN_ENV) $(PNR) flow/lane/grid.tcl > $(ECO5_RUN_DIR)/logs/2_grid.log 2>&1 || \
	    { tail -n 20 $(ECO5_RUN_DIR)/logs/2_grid.log; exit 1; }

$(ECO5_RUN_DIR)/3_place.odb: $(call stamp,$(ECO5_RUN_DIR)/2_grid.odb)
	$(ECO5_RUN_ENV) $(PNR) flow/place.tcl > $(ECO5_RUN_DIR)/logs/3_place.log 2>&1 || \
	    { tail -n 20 $(ECO5_RUN_DIR)/logs/3_place.log; exit 1; }

$(ECO5_RUN_DIR)/4_cts.odb: $(call stamp,$(ECO5_RUN_DIR)/3_place.odb flow/cts.tcl)
	$(ECO5_RUN_ENV) $(PNR) flow/cts.tcl > $(ECO5_RUN_DIR)/logs/4_cts.log 2>&1 || \
	    { tail -n 20 $(ECO5_RUN_DIR)/logs/4_cts.log; exit 1; }

$(ECO5_RUN_DIR)/5_1_global_route.odb: $(call stamp,$(ECO5_RUN_DIR)/4_cts.odb flow/global_route.tcl)
	$(ECO5_RUN_ENV) $(PNR) flow/global_route.tcl > $(ECO5_RUN_DIR)/logs/5_1_global_route.log 2>&1 || \
	    { tail -n 20 $(ECO5_RUN_DIR)/logs/5_1_global_route.log; exit 1; }

$(ECO5_RUN_DIR)/5_2_route.odb: $(call stamp,$(ECO5_RUN_DIR)/5_1_global_route.odb flow/route.tcl)
	$(ECO5_RUN_ENV) $(PNR) flow/route.tcl > $(ECO5_RUN_DIR)/logs/5_2_route.log 2>&1 || \
	    { tail -n 20 $(ECO5_RUN_DIR)/logs/5_2_route.log; exit 1; }

$(ECO5_RUN_DIR)/5_3_eco.odb: $(call stamp,$(ECO5_RUN_DIR)/5_2_route.odb flow/eco.tcl)
	$(ECO5_RUN_ENV) $(PNR) flow/eco.tcl > $(ECO5_RUN_DIR)/logs/5_3_eco.log 2>&1 || \
	    { tail -n 20 $(ECO5_RUN_DIR)/logs/5_3_eco.log; exit 1; }

$(ECO5_RUN_DIR)/final.odb: $(call stamp,$(ECO5_RUN_DIR)/5_3_eco.odb flow/finish.tcl)
	$(ECO5_RUN_ENV) $(PNR) flow/finish.tcl > $(ECO5_RUN_DIR)/logs/6_finish.log 2>&1 || \
	    { tail -n 20 $(ECO5_RUN_DIR)/logs/6_finish.log; exit 1; }

$(ECO5_RUN_DIR)/final.def $(ECO5_RUN_DIR)/final.v: $(ECO5_RUN_DIR)/final.odb

# Spare groups in the new run's fill gaps, as release 1.2 placed them, and
# then the markers, fill, GDS, parasitics and views as in the flow
ECO5_LANE_ENV = $(LANE_ENV) RESULTS_DIR=$(ECO5_LANE_DIR) REPORTS_DIR=$(ECO5_LANE_DIR)/reports \
	NETLIST=$(ECO5_LANE_NETLIST)

$(ECO5_LANE_DIR)/plan.tcl: $(call stamp,$(ECO5_RUN_DIR)/final.def flow/spares/plan.py $(SPARE_GROUP))
	mkdir -p $(ECO5_LANE_DIR)/logs $(ECO5_LANE_DIR)/reports
	$(call SPARE_PLAN,$(ECO5_RUN_DIR)/final.def,$@) > $(ECO5_LANE_DIR)/logs/5_2_plan.log 2>&1 || \
	    { cat $(ECO5_LANE_DIR)/logs/5_2_plan.log; rm -f $@; exit 1; }
	cat $(ECO5_LANE_DIR)/logs/5_2_plan.log

$(ECO5_LANE_DIR)/5_2_route.odb: $(call stamp,$(ECO5_RUN_DIR)/final.odb $(ECO5_LANE_DIR)/plan.tcl flow/spares/spares.tcl)
	$(ECO5_LANE_ENV) SPARE_START=$(ECO5_RUN_DIR)/final.odb SPARE_PLAN=$(ECO5_LANE_DIR)/plan.tcl \
	    $(PNR) flow/spares/spares.tcl > $(ECO5_LANE_DIR)/logs/5_2_spares.log 2>&1 || \
	    { tail -n 20 $(ECO5_LANE_DIR)/logs/5_2_spares.log; exit 1; }

$(ECO5_LANE_DIR)/5_3_eco.odb: $(call stamp,$(ECO5_LANE_DIR)/5_2_route.odb flow/eco.tcl)
	$(ECO5_LANE_ENV) $(PNR) flow/eco.tcl > $(ECO5_LANE_DIR)/logs/5_3_eco.log 2>&1 || \
	    { tail -n 20 $(ECO5_LANE_DIR)/logs/5_3_eco.log; exit 1; }

$(ECO5_LANE_DIR)/final.odb: $(call stamp,$(ECO5_LANE_DIR)/5_3_eco.odb flow/finish.tcl)
	$(ECO5_LANE_ENV) $(PNR) flow/finish.tcl > $(ECO5_LANE_DIR)/logs/6_finish.log 2>&1 || \
	    { tail -n 20 $(ECO5_LANE_DIR)/logs/6_finish.log; exit 1; }

$(ECO5_LANE_DIR)/final.def $(ECO5_LANE_DIR)/final.v: $(ECO5_LANE_DIR)/final.odb

$(ECO5_LANE_DIR)/final.gds: $(call stamp,$(ECO5_LANE_DIR)/final.def flow/merge_gds.py)
	$(ECO5_LANE_ENV) FINAL_DEF=$(ECO5_LANE_DIR)/final.def GDS=$@ CELL_GDS=$(CELL_GDS) \
	    MACRO_GDS="$(call sram,gds,256x32,.gds) $(call sram,gds,256x64,.gds)" \
	    $(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO5_LANE_DIR)/logs/6_gds.log 2>&1 || \
	    { tail -n 20 $(ECO5_LANE_DIR)/logs/6_gds.log; exit 1; }

$(ECO5_LANE_SPEFS) &: $(call stamp,$(ECO5_LANE_DIR)/final.odb flow/spef.tcl)
	$(ECO5_LANE_ENV) $(PNR) flow/spef.tcl > $(ECO5_LANE_DIR)/logs/7_spef.log 2>&1 || \
	    { tail -n 20 $(ECO5_LANE_DIR)/logs/7_spef.log; exit 1; }

# One session a corner, so that each view holds its own corner's delays
$(ECO5_LANE_DIR)/sdt_lane.lef: $(call stamp,$(ECO5_LANE_DIR)/final.odb $(ECO5_LANE_SPEFS) flow/abstract.tcl)
	for corner in $(CORNERS); do \
	    $(ECO5_LANE_ENV) CORNER=$$corner $(PNR) flow/abstract.tcl > $(ECO5_LANE_DIR)/logs/8_abstract_$$corner.log 2>&1 || \
	        { tail -n 20 $(ECO5_LANE_DIR)/logs/8_abstract_$$corner.log; exit 1; }; \
	done

$(ECO5_LANE_LIBS): $(ECO5_LANE_DIR)/sdt_lane.lef

eco5-lane: $(ECO5_LANE_DIR)/final.gds $(ECO5_LANE_DIR)/sdt_lane.lef $(ECO5_LANE_SPEFS)

# Top: release 1.5's database, wires and parasitics, with the new lane's
# GDS merged in and views read on the new lane's views
ECO5_TOP_ENV = $(TOP_ENV) RESULTS_DIR=$(ECO5_TOP_DIR) REPORTS_DIR=$(ECO5_TOP_DIR)/reports \
	MACRO_LEFS="$(call sram,lef,512x64,.lef) $(ECO5_LANE_DIR)/sdt_lane.lef" \
	MACRO_LIBS_SLOW="$(call sram,lib,512x64,_slow_1p08V_125C.lib) $(ECO5_LANE_DIR)/sdt_lane_slow_1p08V_125C.lib" \
	MACRO_LIBS_TYP="$(call sram,lib,512x64,_typ_1p20V_25C.lib) $(ECO5_LANE_DIR)/sdt_lane_typ_1p20V_25C.lib" \
	MACRO_LIBS_FAST="$(call sram,lib,512x64,_fast_1p32V_m55C.lib) $(ECO5_LANE_DIR)/sdt_lane_fast_1p32V_m40C.lib"

$(ECO5_TOP_DIR)/final.odb $(ECO5_TOP_DIR)/final.def $(ECO5_TOP_DIR)/final.v $(ECO5_TOP_SPEFS): $(ECO5_TOP_DIR)/%: $(ECO4_TOP_DIR)/%
	@mkdir -p $(ECO5_TOP_DIR)/logs $(ECO5_TOP_DIR)/reports
	cp $< $@

$(ECO5_TOP_DIR)/final.gds: $(call stamp,$(ECO5_TOP_DIR)/final.def $(ECO5_LANE_DIR)/final.gds flow/merge_gds.py)
	$(ECO5_TOP_ENV) FINAL_DEF=$(ECO5_TOP_DIR)/final.def GDS=$@ CELL_GDS=$(CELL_GDS) \
	    MACRO_GDS="$(call sram,gds,512x64,.gds) $(ECO5_LANE_DIR)/final.gds" \
	    $(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO5_TOP_DIR)/logs/6_gds.log 2>&1 || \
	    { tail -n 20 $(ECO5_TOP_DIR)/logs/6_gds.log; exit 1; }

$(ECO5_TOP_DIR)/sdt_top.lef: $(call stamp,$(ECO5_TOP_DIR)/final.odb $(ECO5_TOP_SPEFS) $(ECO5_LANE_LIBS) flow/abstract.tcl)
	for corner in $(CORNERS); do \
	    $(ECO5_TOP_ENV) CORNER=$$corner $(PNR) flow/abstract.tcl > $(ECO5_TOP_DIR)/logs/8_abstract_$$corner.log 2>&1 || \
	        { tail -n 20 $(ECO5_TOP_DIR)/logs/8_abstract_$$corner.log; exit 1; }; \
	done

$(ECO5_TOP_LIBS): $(ECO5_TOP_DIR)/sdt_top.lef

eco5-top: $(ECO5_TOP_DIR)/final.gds $(ECO5_TOP_DIR)/final.v $(ECO5_TOP_SPEFS)
eco5: eco5-lane eco5-top

# Picture of the new lane's routed layout, with the supply layers hidden
$(ECO5_LANE_DIR)/sdt_lane_routed.png: $(call stamp,$(ECO5_LANE_DIR)/final.def flow/picture.tcl)
	$(ECO5_LANE_ENV) PICTURE_DEF=$(ECO5_LANE_DIR)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init flow/picture.tcl > $(ECO5_LANE_DIR)/logs/picture_routed.log 2>&1

eco5-pictures: $(ECO5_LANE_DIR)/sdt_lane_routed.png
