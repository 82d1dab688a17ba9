# Functional ECO 1 (release 1.1) on the released layout of release 1.0
#
# The patches in eco/eco1 are applied to a copy of the RTL, model, bench and
# cases, so that rtl/ and everything else keep building release 1.0. The
# lane is patched on its routed database; the top keeps its own database
# and takes the new lane's GDS and views.

ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := $(shell git ls-files rtl model tb tests/cases tests/unit designs design.json 2>/dev/null)
ECO1_LANE_DIR := $(ECO1_DIR)/lane
ECO1_TOP_DIR := $(ECO1_DIR)/top
ECO1_LANE_SPEFS := $(foreach corner,$(CORNERS),$(ECO1_LANE_DIR)/final_$(corner).spef)
ECO1_TOP_SPEFS := $(foreach corner,$(CORNERS),$(ECO1_TOP_DIR)/final_$(corner).spef)
ECO1_LANE_LIBS := $(foreach corner,$(CORNERS),$(ECO1_LANE_DIR)/sdt_lane_$(corner).lib)
ECO1_TOP_LIBS := $(foreach corner,$(CORNERS),$(ECO1_TOP_DIR)/sdt_top_$(corner).lib)

.PHONY: eco1-source eco1-lane eco1-top eco1

# Patched copy
$(ECO1_SRC)/applied: $(call stamp,$(ECO1_PATCHES) $(ECO1_COPIED))
	@test -n "$(strip $(ECO1_COPIED))" || { echo "eco1: no tracked files to copy"; exit 1; }
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO1_SRC) && find . -type f ! -name applied | sort | xargs sha256sum > applied

eco1-source: $(ECO1_SRC)/applied

# Changed registers and their new cones
ECO1_CHANGED = $(PYTHON) flow/eco/changed_registers.py --top sdt_lane --released $(LANE_NETLIST) \
	--patched $(ECO1_LANE_NETLIST) --cells $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	--liberty $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(LANE_MACROS),--macro $(KIT_LIBS)/sg13g2_sram/verilog/$(macro).v)

# The changed registers alone, from the two syntheses, with no routed lane
.PHONY: eco1-changed-registers
eco1-changed-registers: $(call stamp,$(LANE_NETLIST) $(ECO1_LANE_NETLIST) flow/eco/changed_registers.py)
	mkdir -p $(ECO1_DIR)
	$(ECO1_CHANGED) --out $(ECO1_DIR)/changed_registers.json

# The new cones read the released layout's nets where those give the same
# logic, so that only what the patch changes is copied.
$(ECO1_LANE_DIR)/patch.tcl: $(call stamp,$(LANE_NETLIST) $(ECO1_LANE_NETLIST) $(LANE_DIR)/final.v flow/eco/changed_registers.py)
	mkdir -p $(ECO1_LANE_DIR)/logs $(ECO1_LANE_DIR)/reports
	$(ECO1_CHANGED) --layout $(LANE_DIR)/final.v --out $(ECO1_LANE_DIR)/changed.json --patch $@ \
	    > $(ECO1_LANE_DIR)/logs/changed_registers.log 2>&1 || \
	    { cat $(ECO1_LANE_DIR)/logs/changed_registers.log; rm -f $@; exit 1; }
	head -n 3 $(ECO1_LANE_DIR)/logs/changed_registers.log

# Lane: new cones on the released routed database, then the markers,
# fill, GDS, parasitics and views as in the flow
ECO1_LANE_ENV = $(LANE_ENV) RESULTS_DIR=$(ECO1_LANE_DIR) REPORTS_DIR=$(ECO1_LANE_DIR)/reports \
	NETLIST=$(ECO1_LANE_NETLIST)

$(ECO1_LANE_DIR)/5_2_route.odb: $(call stamp,$(LANE_DIR)/final.odb $(ECO1_LANE_DIR)/patch.tcl flow/eco/functional.tcl)
	$(ECO1_LANE_ENV) ECO_START=$(LANE_DIR)/final.odb ECO_PATCH=$(ECO1_LANE_DIR)/patch.tcl \
	    $(PNR) flow/eco/functional.tcl > $(ECO1_LANE_DIR)/logs/5_2_functional_eco.log 2>&1 || \
	    { tail -n 20 $(ECO1_LANE_DIR)/logs/5_2_functional_eco.log; exit 1; }

$(ECO1_LANE_DIR)/5_3_eco.odb: $(call stamp,$(ECO1_LANE_DIR)/5_2_route.odb flow/eco.tcl)
	$(ECO1_LANE_ENV) $(PNR) flow/eco.tcl > $(ECO1_LANE_DIR)/logs/5_3_eco.log 2>&1 || \
	    { tail -n 20 $(ECO1_LANE_DIR)/logs/5_3_eco.log; exit 1; }

$(ECO1_LANE_DIR)/final.odb: $(call stamp,$(ECO1_LANE_DIR)/5_3_eco.odb flow/finish.tcl)
	$(ECO1_LANE_ENV) $(PNR) flow/finish.tcl > $(ECO1_LANE_DIR)/logs/6_finish.log 2>&1 || \
	    { tail -n 20 $(ECO1_LANE_DIR)/logs/6_finish.log; exit 1; }

$(ECO1_LANE_DIR)/final.def $(ECO1_LANE_DIR)/final.v: $(ECO1_LANE_DIR)/final.odb

$(ECO1_LANE_DIR)/final.gds: $(call stamp,$(ECO1_LANE_DIR)/final.def flow/merge_gds.py)
	$(ECO1_LANE_ENV) FINAL_DEF=$(ECO1_LANE_DIR)/final.def GDS=$@ CELL_GDS=$(CELL_GDS) \
	    MACRO_GDS="$(call sram,gds,256x32,.gds) $(call sram,gds,256x64,.gds)" \
	    $(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO1_LANE_DIR)/logs/6_gds.log 2>&1 || \
	    { tail -n 20 $(ECO1_LANE_DIR)/logs/6_gds.log; exit 1; }

$(ECO1_LANE_SPEFS) &: $(call stamp,$(ECO1_LANE_DIR)/final.odb flow/spef.tcl)
	$(ECO1_LANE_ENV) $(PNR) flow/spef.tcl > $(ECO1_LANE_DIR)/logs/7_spef.log 2>&1 || \
	    { tail -n 20 $(ECO1_LANE_DIR)/logs/7_spef.log; exit 1; }

$(ECO1_LANE_DIR)/sdt_lane.lef: $(call stamp,$(ECO1_LANE_DIR)/final.odb $(ECO1_LANE_SPEFS) flow/abstract.tcl)
	for corner in $(CORNERS); do \
	    $(ECO1_LANE_ENV) CORNER=$$corner $(PNR) flow/abstract.tcl > $(ECO1_LANE_DIR)/logs/8_abstract_$$corner.log 2>&1 || exit 1; \
	done

$(ECO1_LANE_LIBS): $(ECO1_LANE_DIR)/sdt_lane.lef

$(ECO1_LANE_DIR)/sdt_lane_routed.png: $(call stamp,$(ECO1_LANE_DIR)/final.def flow/picture.tcl)
	$(ECO1_LANE_ENV) PICTURE_DEF=$(ECO1_LANE_DIR)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init flow/picture.tcl > $(ECO1_LANE_DIR)/logs/picture_routed.log 2>&1

eco1-lane: $(ECO1_LANE_DIR)/final.gds $(ECO1_LANE_DIR)/sdt_lane.lef $(ECO1_LANE_SPEFS)

# Top: the released database, wires and parasitics, with the new lane's
# GDS merged in and views read on the new lane's views
ECO1_TOP_ENV = $(TOP_ENV) RESULTS_DIR=$(ECO1_TOP_DIR) REPORTS_DIR=$(ECO1_TOP_DIR)/reports \
	MACRO_LEFS="$(call sram,lef,512x64,.lef) $(ECO1_LANE_DIR)/sdt_lane.lef" \
	MACRO_LIBS_SLOW="$(call sram,lib,512x64,_slow_1p08V_125C.lib) $(ECO1_LANE_DIR)/sdt_lane_slow_1p08V_125C.lib" \
	MACRO_LIBS_TYP="$(call sram,lib,512x64,_typ_1p20V_25C.lib) $(ECO1_LANE_DIR)/sdt_lane_typ_1p20V_25C.lib" \
	MACRO_LIBS_FAST="$(call sram,lib,512x64,_fast_1p32V_m55C.lib) $(ECO1_LANE_DIR)/sdt_lane_fast_1p32V_m40C.lib"

$(ECO1_TOP_DIR)/final.odb $(ECO1_TOP_DIR)/final.def $(ECO1_TOP_DIR)/final.v $(ECO1_TOP_SPEFS): $(ECO1_TOP_DIR)/%: $(TOP_DIR)/%
	@mkdir -p $(ECO1_TOP_DIR)/logs $(ECO1_TOP_DIR)/reports
	cp $< $@

$(ECO1_TOP_DIR)/final.gds: $(call stamp,$(ECO1_TOP_DIR)/final.def $(ECO1_LANE_DIR)/final.gds flow/merge_gds.py)
	$(ECO1_TOP_ENV) FINAL_DEF=$(ECO1_TOP_DIR)/final.def GDS=$@ CELL_GDS=$(CELL_GDS) \
	    MACRO_GDS="$(call sram,gds,512x64,.gds) $(ECO1_LANE_DIR)/final.gds" \
	    $(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO1_TOP_DIR)/logs/6_gds.log 2>&1 || \
	    { tail -n 20 $(ECO1_TOP_DIR)/logs/6_gds.log; exit 1; }

$(ECO1_TOP_DIR)/sdt_top.lef: $(call stamp,$(ECO1_TOP_DIR)/final.odb $(ECO1_TOP_SPEFS) $(ECO1_LANE_LIBS) flow/abstract.tcl)
	for corner in $(CORNERS); do \
	    $(ECO1_TOP_ENV) CORNER=$$corner $(PNR) flow/abstract.tcl > $(ECO1_TOP_DIR)/logs/8_abstract_$$corner.log 2>&1 || \
	        { tail -n 20 $(ECO1_TOP_DIR)/logs/8_abstract_$$corner.log; exit 1; }; \
	done

$(ECO1_TOP_LIBS): $(ECO1_TOP_DIR)/sdt_top.lef

$(ECO1_TOP_DIR)/sdt_top_routed.png: $(call stamp,$(ECO1_TOP_DIR)/final.def flow/picture.tcl)
	$(ECO1_TOP_ENV) PICTURE_DEF=$(ECO1_TOP_DIR)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init flow/picture.tcl > $(ECO1_TOP_DIR)/logs/picture_routed.log 2>&1

eco1-top: $(ECO1_TOP_DIR)/final.gds $(ECO1_TOP_DIR)/final.v $(ECO1_TOP_SPEFS)
eco1: eco1-lane eco1-top

.PHONY: eco1-pictures
eco1-pictures: $(ECO1_LANE_DIR)/sdt_lane_routed.png $(ECO1_TOP_DIR)/sdt_top_routed.png
