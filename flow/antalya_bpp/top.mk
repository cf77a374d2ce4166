TOP_FLOW := flow/antalya_bpp
TOP_BUILD := build/top
TOP_STAMP := flow/common/stamp.sh
TOP_CORES := 8
TOP_ROUTING_LAYER := M7
PORT_PLACED := build/port/place/3_place.odb
# The partition's clk_core insertion is 150 ps at the slow corner. Until its own tree gives the other
# corners, they are scaled by the top tree's ratio between corners (0.65 fast, about 0.77 typical).
PORT_CLOCK_TARGET_slow := 150
PORT_CLOCK_TARGET_typical := 115
PORT_CLOCK_TARGET_fast := 98

# partition views: written from the placed partition with clk_core at its tree's target, or taken from
# the routed partition once its views exist (yes)
PORT_ROUTED := yes
PORT_ROUTED_VIEWS := build/port/eco_views
PORT_GDS := build/port/eco/6_eco.gds

TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_VTS := L R

# kit views
TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(TOP_VTS),$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(TOP_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(TOP_KIT)/lef/fakeram7_64x256.lef \
            $(TOP_KIT)/lef/fakeram7_128x64.lef \
            $(TOP_BUILD)/views/bpp_port.lef
top_libs = $(foreach vt,$(TOP_VTS), \
             $(TOP_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
             $(TOP_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
             $(TOP_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
             $(TOP_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
             $(TOP_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
           $(TOP_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_220122.lib.gz \
           $(TOP_KIT)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_$(1)_nldm_220123.lib \
           $(TOP_KIT)/lib/NLDM/fakeram7_64x256.lib \
           $(TOP_KIT)/lib/NLDM/fakeram7_128x64.lib
TOP_SLOW_LIBS := $(call top_libs,SS) $(TOP_BUILD)/views/bpp_port_slow.lib
TOP_FAST_LIBS := $(call top_libs,FF) $(TOP_BUILD)/views/bpp_port_fast.lib

# every Vt of the kit, for the partition's own cells
top_port_libs = $(foreach vt,L R SL, \
              $(TOP_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(TOP_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
              $(TOP_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(TOP_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
              $(TOP_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

# SLVT cells drive the clock spine and the core trees only, so repair never takes them
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

export TOP_BUILD TOP_ROUTING_LAYER TOP_DONT_USE TOP_CORES
export TOP_LEFS := $(TOP_LEFS)
export TOP_SLOW_LIBS := $(TOP_SLOW_LIBS)
export TOP_FAST_LIBS := $(TOP_FAST_LIBS)

TOP_OPENROAD = openroad -threads $(TOP_CORES) -no_init -exit

.PHONY: top-views top-synth top-floorplan top-place top-early top-check top-check-selftest top-detours-selftest top-image \
    top-power-sources top-memory-views top-force top-cts top-scan top-spine top-grt top-route top-fill top-final top-route-image top-final-image top-signoff

top-force:

# partition views for the top
PORT_VIEW_FILES := bpp_port.lef bpp_port_slow.lib bpp_port_typical.lib bpp_port_fast.lib

ifeq ($(PORT_ROUTED),yes)
$(TOP_BUILD)/views/inputs.stamp: $(PORT_ROUTED_VIEWS)/bpp_port.lef top-force
	@$(TOP_STAMP) $@ $(addprefix $(PORT_ROUTED_VIEWS)/,$(PORT_VIEW_FILES))
else
$(TOP_BUILD)/views/inputs.stamp: top-force
endif
ifeq ($(PORT_ROUTED),yes)
else
	@$(TOP_STAMP) $@ $(PORT_PLACED) flow/bpp_port/func.sdc $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/top.mk
endif

$(TOP_BUILD)/views/bpp_port.lef: $(TOP_BUILD)/views/inputs.stamp
	mkdir -p $(@D)
ifeq ($(PORT_ROUTED),yes)
	cp $(addprefix $(PORT_ROUTED_VIEWS)/,$(PORT_VIEW_FILES)) $(@D)
else
	PORT_DATABASE=$(PORT_PLACED) VIEW=lef $(TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl > $(@D)/lef.log 2>&1
	PORT_DATABASE=$(PORT_PLACED) VIEW=slow PORT_LIBS="$(call top_port_libs,SS)" PORT_CLOCK_TARGET=$(PORT_CLOCK_TARGET_slow) \
	    $(TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl > $(@D)/slow.log 2>&1
	PORT_DATABASE=$(PORT_PLACED) VIEW=fast PORT_LIBS="$(call top_port_libs,FF)" PORT_CLOCK_TARGET=$(PORT_CLOCK_TARGET_fast) \
	    $(TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl > $(@D)/fast.log 2>&1
	PORT_DATABASE=$(PORT_PLACED) VIEW=typical PORT_LIBS="$(call top_port_libs,TT)" PORT_CLOCK_TARGET=$(PORT_CLOCK_TARGET_typical) \
	    $(TOP_OPENROAD) $(TOP_FLOW)/abstract.tcl > $(@D)/typical.log 2>&1
endif

top-views: $(TOP_BUILD)/views/bpp_port.lef

# synthesis, with the partition as a black box
$(TOP_BUILD)/synth/inputs.stamp: top-force
	@$(TOP_STAMP) $@ $(sort $(wildcard rtl/*.sv)) $(TOP_FLOW)/config.mk $(TOP_FLOW)/func.sdc

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
    RESULTS_DIR=$(CURDIR)/$(TOP_BUILD)/synth \
    LOG_DIR=$(CURDIR)/$(TOP_BUILD)/synth/logs \
    REPORTS_DIR=$(CURDIR)/$(TOP_BUILD)/synth/reports \
    OBJECTS_DIR=$(CURDIR)/$(TOP_BUILD)/synth/objects \
    NUM_CORES=$(TOP_CORES) CORNER=WC DONT_USE_CELLS="$(TOP_DONT_USE)"

$(TOP_BUILD)/synth/1_2_yosys.v: $(TOP_BUILD)/synth/inputs.stamp
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(CURDIR)/$@
	grep -E "cells|Chip area" $(TOP_BUILD)/synth/reports/synth_stat.txt | tail -3

top-synth: $(TOP_BUILD)/synth/1_2_yosys.v

# floorplan, scan flops and power grid
$(TOP_BUILD)/floorplan/inputs.stamp: $(TOP_BUILD)/synth/1_2_yosys.v $(TOP_BUILD)/views/bpp_port.lef top-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/synth/1_2_yosys.v $(TOP_BUILD)/views/bpp_port.lef \
	    $(TOP_BUILD)/views/bpp_port_slow.lib $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/scan_swap.tcl \
	    $(TOP_FLOW)/pdn.tcl

$(TOP_BUILD)/floorplan/2_floorplan.odb: $(TOP_BUILD)/floorplan/inputs.stamp
	mkdir -p $(@D)
	$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(@D)/2_1_floorplan.log 2>&1
	$(TOP_OPENROAD) $(TOP_FLOW)/scan_swap.tcl > $(@D)/2_2_scan_swap.log 2>&1
	$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl > $(@D)/2_3_pdn.log 2>&1

top-floorplan: $(TOP_BUILD)/floorplan/2_floorplan.odb

# placement
$(TOP_BUILD)/place/inputs.stamp: $(TOP_BUILD)/floorplan/2_floorplan.odb top-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/floorplan/2_floorplan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/func.sdc

$(TOP_BUILD)/place/3_place.odb: $(TOP_BUILD)/place/inputs.stamp
	mkdir -p $(@D)
	$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(@D)/3_place.log 2>&1
	grep -A12 "^worst slack by clock" $(@D)/3_place.log

top-place: $(TOP_BUILD)/place/3_place.odb

# clock tree
$(TOP_BUILD)/cts/inputs.stamp: $(TOP_BUILD)/place/3_place.odb top-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/place/3_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/func.sdc \
	    $(TOP_BUILD)/views/bpp_port_slow.lib

$(TOP_BUILD)/cts/4_1_tree.odb: $(TOP_BUILD)/cts/inputs.stamp
	mkdir -p $(@D)
	$(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl > $(@D)/4_1_tree.log 2>&1
	grep "^cts:" $(@D)/4_1_tree.log | tail -12

# scan chain, stitched by clock leaf and location
$(TOP_BUILD)/scan/inputs.stamp: $(TOP_BUILD)/cts/4_1_tree.odb top-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/cts/4_1_tree.odb $(TOP_FLOW)/scan_stitch.tcl

$(TOP_BUILD)/scan/4_2_scan.odb: $(TOP_BUILD)/scan/inputs.stamp
	mkdir -p $(@D)
	$(TOP_OPENROAD) $(TOP_FLOW)/scan_stitch.tcl > $(@D)/4_2_scan.log 2>&1
	grep "^scan_stitch:" $(@D)/4_2_scan.log

top-scan: $(TOP_BUILD)/scan/4_2_scan.odb

# clock spine, routed on its own ahead of every signal net and reported segment by segment
$(TOP_BUILD)/spine/inputs.stamp: $(TOP_BUILD)/scan/4_2_scan.odb top-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/scan/4_2_scan.odb $(TOP_FLOW)/spine.tcl

$(TOP_BUILD)/spine/spine.odb: $(TOP_BUILD)/spine/inputs.stamp
	mkdir -p $(@D)
	SPINE_DATABASE=$(TOP_BUILD)/scan/4_2_scan.odb SPINE_OUT=$(@D) $(TOP_OPENROAD) $(TOP_FLOW)/spine.tcl \
	    > $(@D)/spine.log 2>&1
	sed -n '/^spine segments/,/^spine: latest/p' $(@D)/spine.log

top-spine: $(TOP_BUILD)/spine/spine.odb

# setup and hold repair at both corners, with the spine's extracted wires, and the clock figures
$(TOP_BUILD)/cts/repair.stamp: $(TOP_BUILD)/spine/spine.odb top-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/scan/4_2_scan.odb $(TOP_BUILD)/spine/spine.odb $(TOP_FLOW)/repair.tcl \
	    $(TOP_FLOW)/clock_report.tcl \
	    $(TOP_FLOW)/func.sdc $(TOP_BUILD)/views/bpp_port_slow.lib $(TOP_BUILD)/views/bpp_port_fast.lib

$(TOP_BUILD)/cts/4_cts.odb: $(TOP_BUILD)/cts/repair.stamp
	$(TOP_OPENROAD) $(TOP_FLOW)/repair.tcl > $(@D)/4_3_repair.log 2>&1
	for corner in slow fast; do \
	    CLOCK_DATABASE=$@ CLOCK_CORNER=$$corner SPINE_SPEF=$(TOP_BUILD)/spine/spine.spef \
	        $(TOP_OPENROAD) $(TOP_FLOW)/clock_report.tcl \
	        > $(@D)/clock_$$corner.rpt 2>&1 || exit 1; \
	done
	grep -A22 "^worst slack by clock" $(@D)/4_3_repair.log
	grep "^clk_c" $(@D)/clock_slow.rpt

top-cts: $(TOP_BUILD)/cts/4_cts.odb

# global route, with the spine as special wiring
$(TOP_BUILD)/route/grt.stamp: $(TOP_BUILD)/cts/4_cts.odb top-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/cts/4_cts.odb $(TOP_BUILD)/spine/spine.odb $(TOP_FLOW)/grt.tcl \
	    $(TOP_FLOW)/spine_splice.tcl

$(TOP_BUILD)/route/5_1_global.odb: $(TOP_BUILD)/route/grt.stamp
	mkdir -p $(@D)
	$(TOP_OPENROAD) $(TOP_FLOW)/grt.tcl > $(@D)/5_1_global.log 2>&1
	grep -A10 "GRT-0096" $(@D)/5_1_global.log | tail -2
	grep "^global route:" $(@D)/5_1_global.log
	python3 $(TOP_FLOW)/detours.py $(@D)/5_1_global.def $(@D)/global_detours.txt $(@D)/global_lengths.csv

top-grt: $(TOP_BUILD)/route/5_1_global.odb

# detailed route
TOP_ROUTE_SCRIPTS := $(TOP_FLOW)/route.sh $(TOP_FLOW)/route.tcl $(TOP_FLOW)/spine_def.py $(TOP_FLOW)/spine_read.tcl

$(TOP_BUILD)/route/inputs.stamp: $(TOP_BUILD)/route/5_1_global.odb top-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/route/5_1_global.odb $(TOP_ROUTE_SCRIPTS)

$(TOP_BUILD)/route/5_route.odb: $(TOP_BUILD)/route/inputs.stamp
	sh $(TOP_FLOW)/route.sh $(@D)

top-route: $(TOP_BUILD)/route/5_route.odb

# fill, final database and GDS
# The kit ships no layout for the fakeram memories, so they stay empty cells in the GDS, as does the
# partition until its own GDS exists.
TOP_GDS := $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_KIT)/gds/asap7sc7p5t_28_R_220121a.gds \
           $(TOP_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
           $(wildcard $(PORT_GDS))
TOP_EMPTY_CELLS := fakeram7_.*$(if $(wildcard $(PORT_GDS)),,|bpp_port)

$(TOP_BUILD)/fill/inputs.stamp: $(TOP_BUILD)/route/5_route.odb top-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/route/5_route.odb $(TOP_FLOW)/final.tcl

$(TOP_BUILD)/fill/6_1_fill.odb: $(TOP_BUILD)/fill/inputs.stamp
	mkdir -p $(@D)
	FILL_INPUT=$(TOP_BUILD)/route/5_route.odb FILL_OUTPUT=$(@D)/6_1_fill $(TOP_OPENROAD) $(TOP_FLOW)/final.tcl \
	    > $(@D)/6_1_fill.log 2>&1
	tail -4 $(@D)/6_1_fill.log

top-fill: $(TOP_BUILD)/fill/6_1_fill.odb

# the last setup, hold and slew misses, repaired on the extracted wires and routed again, then the GDS
$(TOP_BUILD)/final/inputs.stamp: $(TOP_BUILD)/fill/6_1_fill.odb top-force
	@$(TOP_STAMP) $@ $(TOP_BUILD)/fill/6_1_fill.odb $(TOP_BUILD)/fill/6_1_fill.spef $(TOP_FLOW)/eco.tcl \
	    $(TOP_FLOW)/eco_round.sh $(TOP_FLOW)/spine_splice.tcl $(TOP_FLOW)/final.tcl $(TOP_ROUTE_SCRIPTS) \
	    $(TOP_FLOW)/func.sdc $(TOP_BUILD)/views/bpp_port_slow.lib $(TOP_BUILD)/views/bpp_port_fast.lib $(TOP_GDS)

# The repair times its new nets without wires, and the new route moves every signal wire, so each
# further round on the round before's extracted database mends what the route takes back. A round copies
# the database through when nothing fails.
$(TOP_BUILD)/final/6_final.odb: $(TOP_BUILD)/final/inputs.stamp
	sh $(TOP_FLOW)/eco_round.sh $(TOP_BUILD)/fill/6_1_fill $(TOP_BUILD)/eco1
	sh $(TOP_FLOW)/eco_round.sh $(TOP_BUILD)/eco1/6_final $(TOP_BUILD)/eco2
	sh $(TOP_FLOW)/eco_round.sh $(TOP_BUILD)/eco2/6_final $(TOP_BUILD)/eco3
	sh $(TOP_FLOW)/eco_round.sh $(TOP_BUILD)/eco3/6_final $(TOP_BUILD)/eco4
	sh $(TOP_FLOW)/eco_round.sh $(TOP_BUILD)/eco4/6_final $(TOP_BUILD)/eco5
	sh $(TOP_FLOW)/eco_round.sh $(TOP_BUILD)/eco5/6_final $(TOP_BUILD)/eco6
	sh $(TOP_FLOW)/eco_round.sh $(TOP_BUILD)/eco6/6_final $(TOP_BUILD)/eco7
	for suffix in odb def v spef; do cp $(TOP_BUILD)/eco7/6_final.$$suffix $(@D)/6_final.$$suffix; done
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/KLayout/asap7.lyt \
	    --output $(@D)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(CURDIR)/$(@D)
	GDS_ALLOW_EMPTY='$(TOP_EMPTY_CELLS)' klayout -zz -rd design_name=antalya_bpp -rd in_def=$(@D)/6_final.def \
	    -rd in_files="$(TOP_GDS)" -rd seal_file="" -rd out_file=$(@D)/6_final.gds \
	    -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	    > $(@D)/6_gds.log 2>&1

top-final: $(TOP_BUILD)/final/6_final.odb

# picture of the horizontal routing congestion at global route
top-route-image: $(TOP_BUILD)/cts/4_cts.odb
	mkdir -p $(TOP_BUILD)/route
	xvfb-run -a openroad -threads $(TOP_CORES) -no_init -gui $(TOP_FLOW)/route_image.tcl \
	    > $(TOP_BUILD)/route/image.log 2>&1
	test -s runs/antalya_bpp_route.png

# pictures of the routed top, and of its detoured nets
TOP_FINAL_IMAGE ?= runs/antalya_bpp_final.png
TOP_DETOUR_IMAGE ?= runs/antalya_bpp_detours.png
top-final-image: $(TOP_BUILD)/final/6_final.odb
	python3 $(TOP_FLOW)/detours.py $(TOP_BUILD)/final/6_final.def $(TOP_BUILD)/final/detours.txt
	rm -f $(TOP_FINAL_IMAGE) $(TOP_DETOUR_IMAGE)
	DETOURS=$(TOP_BUILD)/final/detours.txt FINAL_IMAGE=$(TOP_FINAL_IMAGE) DETOUR_IMAGE=$(TOP_DETOUR_IMAGE) \
	    xvfb-run -a openroad -threads $(TOP_CORES) -no_init -gui $(TOP_FLOW)/final_image.tcl > $(TOP_BUILD)/final/image.log 2>&1
	grep "^final_image" $(TOP_BUILD)/final/image.log
	test -s $(TOP_FINAL_IMAGE)

# The memories' Liberty views for sign-off carry no power of their own, since sign-off adds the
# specification's figures ([power] macro_mw) to what Liberty gives. The flow keeps the kit's views.
TOP_MEMORY_VIEWS := build/memories/fakeram7_64x256.lib build/memories/fakeram7_128x64.lib

build/memories/%.lib: $(TOP_KIT)/lib/NLDM/%.lib $(TOP_FLOW)/memory_views.tcl
	tclsh $(TOP_FLOW)/memory_views.tcl $< $@

top-memory-views: $(TOP_MEMORY_VIEWS)

# whole sign-off of the routed top
top-signoff: $(TOP_BUILD)/final/6_final.odb $(TOP_MEMORY_VIEWS)
	signoff run signoff/antalya_bpp.toml --out build/signoff_top_full -j $(TOP_CORES)

# checks
top-early: $(TOP_BUILD)/place/3_place.odb $(TOP_MEMORY_VIEWS)
	signoff run signoff/antalya_bpp.toml --early $< --out build/signoff_top_early -j $(TOP_CORES)

top-check: $(TOP_BUILD)/place/3_place.odb
	CHECK_DATABASE=$< $(TOP_OPENROAD) $(TOP_FLOW)/check_floorplan.tcl

top-check-selftest: $(TOP_BUILD)/place/3_place.odb
	mkdir -p $(TOP_BUILD)/check
	CHECK_DATABASE=$< $(TOP_OPENROAD) $(TOP_FLOW)/check_selftest.tcl > $(TOP_BUILD)/check/selftest.log 2>&1
	if CHECK_DATABASE=$(TOP_BUILD)/check/misplaced.odb $(TOP_OPENROAD) $(TOP_FLOW)/check_floorplan.tcl \
	    > $(TOP_BUILD)/check/misplaced.log 2>&1; then \
	    echo "top-check-selftest: the check passed a misplaced floorplan"; exit 1; fi
	grep "^FAIL" $(TOP_BUILD)/check/misplaced.log

# detours.py against a written DEF with planted detours, one of them between a block pin and an instance
top-detours-selftest:
	python3 $(TOP_FLOW)/detours_selftest.py $(TOP_BUILD)/check

# picture of the placed top
top-image: $(TOP_BUILD)/place/3_place.odb
	xvfb-run -a openroad -no_init -gui $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/place/image.log 2>&1
	test -s runs/antalya_bpp_place.png

# the [power] sources of signoff/antalya_bpp.toml, from the top's M7 straps
top-power-sources: $(TOP_BUILD)/floorplan/2_floorplan.odb
	@$(TOP_OPENROAD) $(TOP_FLOW)/power_sources.tcl 2>/dev/null | sed -n '/^# written/,$$p'
