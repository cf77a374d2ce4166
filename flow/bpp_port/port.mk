include flow/bpp_port/design.mk

PORT_BUILD := build/port
PORT_STAMPS := $(PORT_BUILD)/stamps
PORT_ORFS_WORK := $(CURDIR)/$(PORT_BUILD)/orfs
PORT_ORFS_RESULTS := $(PORT_ORFS_WORK)/results/asap7/bpp_port/base
PORT_ORFS_REPORTS := $(PORT_ORFS_WORK)/reports/asap7/bpp_port/base
PORT_OPENROAD := PORT_VT="$(PORT_VT)" openroad -no_init -threads $(NUM_CORES) -exit

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin, which leaves Yosys the DFFHQN flops that scan_swap.tcl turns into SDFH.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: port-synth port-floorplan port-place port-early port-check port-check-selftest port-clean port-image port-force
.PHONY: port-stitch port-cts port-grt port-route port-final port-eco port-gds port-views port-signoff port-route-image

port-synth: $(PORT_BUILD)/synth/1_synth.v
port-floorplan: $(PORT_BUILD)/pdn/2_3_pdn.odb
port-place: $(PORT_BUILD)/place/3_place.odb
port-stitch: $(PORT_BUILD)/stitch/3_1_stitch.odb
port-cts: $(PORT_BUILD)/cts/4_cts.odb
port-grt: $(PORT_BUILD)/route/5_1_grt.odb
port-route: $(PORT_BUILD)/route/5_2_route.odb
port-final: $(PORT_BUILD)/final/6_final.odb
port-eco: $(PORT_BUILD)/eco/6_eco.odb
port-gds: $(PORT_BUILD)/eco/6_eco.gds

# stamps, rewritten only when the content of a stage's inputs changes
$(PORT_STAMPS)/synth: port-force
	@flow/common/stamp.sh $@ $(PORT_RTL) flow/bpp_port/config.mk flow/bpp_port/design.mk flow/bpp_port/func.sdc

$(PORT_STAMPS)/scan: $(PORT_BUILD)/synth/1_synth.v port-force
	@flow/common/stamp.sh $@ $< flow/bpp_port/scan_swap.tcl flow/bpp_port/setup.tcl flow/bpp_port/func.sdc

$(PORT_STAMPS)/floorplan: $(PORT_BUILD)/scan/2_1_scan.odb port-force
	@flow/common/stamp.sh $@ $< flow/bpp_port/floorplan.tcl flow/bpp_port/setup.tcl flow/bpp_port/func.sdc

$(PORT_STAMPS)/pdn: $(PORT_BUILD)/floorplan/2_2_floorplan.odb port-force
	@flow/common/stamp.sh $@ $< flow/bpp_port/pdn.tcl

$(PORT_STAMPS)/place: $(PORT_BUILD)/pdn/2_3_pdn.odb port-force
	@flow/common/stamp.sh $@ $< flow/bpp_port/place.tcl flow/bpp_port/setup.tcl flow/bpp_port/func.sdc

$(PORT_STAMPS)/stitch: $(PORT_BUILD)/place/3_place.odb port-force
	@flow/common/stamp.sh $@ $< flow/bpp_port/stitch.tcl flow/bpp_port/chains.tcl flow/bpp_port/setup.tcl flow/bpp_port/func.sdc

$(PORT_STAMPS)/cts: $(PORT_BUILD)/stitch/3_1_stitch.odb port-force
	@flow/common/stamp.sh $@ $< flow/bpp_port/cts.tcl flow/bpp_port/hold.tcl flow/bpp_port/clock_cells.tcl flow/bpp_port/measure.tcl flow/bpp_port/setup.tcl flow/bpp_port/func.sdc

$(PORT_STAMPS)/grt: $(PORT_BUILD)/cts/4_cts.odb port-force
	@flow/common/stamp.sh $@ $< flow/bpp_port/grt.tcl flow/bpp_port/hold.tcl flow/bpp_port/clock_cells.tcl flow/bpp_port/measure.tcl flow/bpp_port/setup.tcl flow/bpp_port/func.sdc

$(PORT_STAMPS)/route: $(PORT_BUILD)/route/5_1_grt.odb port-force
	@flow/common/stamp.sh $@ $< flow/bpp_port/drt.tcl flow/bpp_port/clock_cells.tcl flow/bpp_port/setup.tcl flow/bpp_port/func.sdc

$(PORT_STAMPS)/final: $(PORT_BUILD)/route/5_2_route.odb port-force
	@flow/common/stamp.sh $@ $< flow/bpp_port/final.tcl flow/bpp_port/clock_cells.tcl flow/bpp_port/measure.tcl flow/bpp_port/chains.tcl \
		flow/bpp_port/setup.tcl flow/bpp_port/func.sdc

$(PORT_STAMPS)/views: $(PORT_BUILD)/final/6_final.odb port-force
	@flow/common/stamp.sh $@ $< $(PORT_BUILD)/final/6_final.spef $(PORT_BUILD)/final/6_final.v flow/bpp_port/views.tcl \
		flow/bpp_port/clock_cells.tcl flow/bpp_port/measure.tcl flow/bpp_port/setup.tcl flow/bpp_port/func.sdc

$(PORT_STAMPS)/eco: $(PORT_BUILD)/final/6_final.odb port-force
	@flow/common/stamp.sh $@ $< $(PORT_BUILD)/final/6_final.spef $(PORT_BUILD)/final/6_final.v flow/bpp_port/eco.tcl \
		flow/bpp_port/clock_cells.tcl flow/bpp_port/measure.tcl flow/bpp_port/chains.tcl flow/bpp_port/setup.tcl flow/bpp_port/func.sdc

$(PORT_STAMPS)/eco_views: $(PORT_BUILD)/eco/6_eco.odb port-force
	@flow/common/stamp.sh $@ $< $(PORT_BUILD)/eco/6_eco.spef $(PORT_BUILD)/eco/6_eco.v flow/bpp_port/eco.tcl \
		flow/bpp_port/clock_cells.tcl flow/bpp_port/measure.tcl flow/bpp_port/setup.tcl flow/bpp_port/func.sdc

# synthesis
$(PORT_BUILD)/synth/1_synth.v: $(PORT_STAMPS)/synth
	rm -rf $(PORT_ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/bpp_port/config.mk \
		WORK_HOME=$(PORT_ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(PORT_DONT_USE)" synth
	mkdir -p $(@D)
	cp $(PORT_ORFS_REPORTS)/synth_stat.txt $(@D)/synth_stat.txt
	cp $(PORT_ORFS_RESULTS)/1_2_yosys.v $@

# scan flops, floorplan and power grid
$(PORT_BUILD)/scan/2_1_scan.odb: $(PORT_STAMPS)/scan
	mkdir -p $(@D)
	$(PORT_OPENROAD) flow/bpp_port/scan_swap.tcl > $(@D)/scan_swap.log 2>&1 || { tail -n 20 $(@D)/scan_swap.log; exit 1; }
	grep -E "scan flops for chain" $(@D)/scan_swap.log

$(PORT_BUILD)/floorplan/2_2_floorplan.odb: $(PORT_STAMPS)/floorplan
	mkdir -p $(@D)
	$(PORT_OPENROAD) flow/bpp_port/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -n 20 $(@D)/floorplan.log; exit 1; }
	grep -E "^cell area|IFP-010[2-4]|TAP-000" $(@D)/floorplan.log

$(PORT_BUILD)/pdn/2_3_pdn.odb: $(PORT_STAMPS)/pdn
	mkdir -p $(@D)
	$(PORT_OPENROAD) flow/bpp_port/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -n 20 $(@D)/pdn.log; exit 1; }
	grep -E "PSM-0040" $(@D)/pdn.log

# placement, which stops on an unmatched or missing constraint, an illegal placement or an open supply
$(PORT_BUILD)/place/3_place.odb: $(PORT_STAMPS)/place
	mkdir -p $(@D)
	$(PORT_OPENROAD) flow/bpp_port/place.tcl > $(@D)/place.log 2>&1 || { tail -n 30 $(@D)/place.log; exit 1; }
	grep -E "^capture band|^(clk_core|clk_port): worst|^(worst slack|tns)|^Design area" $(@D)/place.log

# scan chains by clock gate and location, then clock trees and timing repair at both corners
$(PORT_BUILD)/stitch/3_1_stitch.odb: $(PORT_STAMPS)/stitch
	mkdir -p $(@D)
	$(PORT_OPENROAD) flow/bpp_port/stitch.tcl > $(@D)/stitch.log 2>&1 || { tail -n 20 $(@D)/stitch.log; exit 1; }
	grep -E "^chain|^scan chain" $(@D)/stitch.log

$(PORT_BUILD)/cts/4_cts.odb: $(PORT_STAMPS)/cts
	mkdir -p $(@D)
	$(PORT_OPENROAD) flow/bpp_port/cts.tcl > $(@D)/cts.log 2>&1 || { tail -n 20 $(@D)/cts.log; exit 1; }
	grep -E "insertion|^capture band|^worst slack|^(slow|fast) (setup|hold)|^input hold|^Design area" $(@D)/cts.log

# global route, detailed route, fill and the final database, netlist and parasitics
$(PORT_BUILD)/route/5_1_grt.odb: $(PORT_STAMPS)/grt
	mkdir -p $(@D)
	$(PORT_OPENROAD) flow/bpp_port/grt.tcl > $(@D)/grt.log 2>&1 || { tail -n 20 $(@D)/grt.log; exit 1; }
	grep -E "GRT-0096|insertion|^capture band|^(slow|fast) (setup|hold)|^input hold|^Design area" $(@D)/grt.log

$(PORT_BUILD)/route/5_2_route.odb: $(PORT_STAMPS)/route
	mkdir -p $(@D)
	$(PORT_OPENROAD) flow/bpp_port/drt.tcl > $(@D)/drt.log 2>&1 || { tail -n 20 $(@D)/drt.log; exit 1; }
	grep -E "Number of violations|^antenna" $(@D)/drt.log | tail -n 2

$(PORT_BUILD)/final/6_final.odb: $(PORT_STAMPS)/final
	mkdir -p $(@D)
	$(PORT_OPENROAD) flow/bpp_port/final.tcl > $(@D)/final.log 2>&1 || { tail -n 20 $(@D)/final.log; exit 1; }
	grep -E "insertion|^capture band|^(slow|fast) (setup|hold)|^Design area|^scan chain" $(@D)/final.log

# port buffers and buffer trees for scan_en and test_mode on the routed partition
# The stage runs twice. The repair times its new cells without wires, and their routed wires take back
# up to 5 ps of hold, so a second round on the routed ECO database mends the few endpoints left under the
# margin; it copies the database through when there are none.
PORT_ECO_FIRST := $(PORT_BUILD)/eco_first
PORT_ECO_GREP := "^(scan_en|test_mode)|^eco|RSZ-0038|Number of violations|^slew viol|insertion|^capture band|^(slow|fast) (setup|hold)|^Design area|^scan chain"

$(PORT_BUILD)/eco/6_eco.odb: $(PORT_STAMPS)/eco
	mkdir -p $(PORT_ECO_FIRST) $(@D)
	PORT_ECO_OUTPUT=$(PORT_ECO_FIRST) $(PORT_OPENROAD) flow/bpp_port/eco.tcl > $(PORT_ECO_FIRST)/eco.log 2>&1 \
		|| { tail -n 20 $(PORT_ECO_FIRST)/eco.log; exit 1; }
	grep -E $(PORT_ECO_GREP) $(PORT_ECO_FIRST)/eco.log
	for suffix in odb def v spef; do cp $(PORT_ECO_FIRST)/6_eco.$$suffix $(PORT_ECO_FIRST)/6_final.$$suffix; done
	PORT_ECO_INPUT=$(PORT_ECO_FIRST) $(PORT_OPENROAD) flow/bpp_port/eco.tcl > $(@D)/eco.log 2>&1 \
		|| { tail -n 20 $(@D)/eco.log; exit 1; }
	grep -E $(PORT_ECO_GREP) $(@D)/eco.log

# GDS from the kit's cell layouts. The KLayout technology is written beside the DEF, because it
# finds its LEF files relative to the DEF's folder and a GDS streamed without them loses its vias.
PORT_KIT := $(FLOW_HOME)/platforms/asap7
PORT_VT_TAGS := $(patsubst %VT,%,$(PORT_VT)) SL

$(PORT_BUILD)/final/6_final.gds $(PORT_BUILD)/eco/6_eco.gds: %.gds: %.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PORT_KIT)/KLayout/asap7.lyt \
		--output $(@D)/klayout.lyt --reference-dir $(@D) \
		--lef-files $(PORT_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(PORT_VT_TAGS),$(PORT_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
	klayout -zz -rd design_name=bpp_port -rd in_def=$*.def \
		-rd in_files="$(foreach vt,$(PORT_VT_TAGS),$(PORT_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	grep -E "ERROR|All LEF cells|No orphan" $(@D)/gds.log

# Views for the top, in place of the abstracts of the placed partition: LEF abstract, netlist and one
# Liberty model for each corner, each written in a session with only its corner loaded.
PORT_VIEWS := $(PORT_BUILD)/views
PORT_ECO_VIEWS := $(PORT_BUILD)/eco_views
port-views: $(PORT_ECO_VIEWS)/bpp_port.lef $(PORT_ECO_VIEWS)/bpp_port.v

$(PORT_VIEWS)/bpp_port.lef: $(PORT_STAMPS)/views
	mkdir -p $(@D)
	for corner in slow typical fast; do \
		PORT_CORNER=$$corner $(PORT_OPENROAD) flow/bpp_port/views.tcl > $(@D)/$$corner.log 2>&1 || { tail -n 20 $(@D)/$$corner.log; exit 1; }; \
		grep -E "insertion|^capture band|^worst slack" $(@D)/$$corner.log; \
	done

$(PORT_VIEWS)/bpp_port.v: $(PORT_BUILD)/final/6_final.odb
	mkdir -p $(@D)
	cp $(PORT_BUILD)/final/6_final.v $@

$(PORT_ECO_VIEWS)/bpp_port.lef: $(PORT_STAMPS)/eco_views
	mkdir -p $(@D)
	for corner in slow typical fast; do \
		PORT_CORNER=$$corner $(PORT_OPENROAD) flow/bpp_port/eco.tcl > $(@D)/$$corner.log 2>&1 || { tail -n 20 $(@D)/$$corner.log; exit 1; }; \
		grep -E "insertion|^capture band|^worst slack" $(@D)/$$corner.log; \
	done

$(PORT_ECO_VIEWS)/bpp_port.v: $(PORT_BUILD)/eco/6_eco.odb
	mkdir -p $(@D)
	cp $(PORT_BUILD)/eco/6_eco.v $@

# the whole sign-off run on the layout after the ECO, both modes
port-signoff: $(PORT_BUILD)/eco/6_eco.gds
	signoff run signoff/bpp_port.toml --out build/signoff_port_full -j $(SIGNOFF_CORES)

# checks
port-early: $(PORT_BUILD)/place/3_place.odb
	signoff run signoff/bpp_port.toml --early $< --out build/signoff_port_early -j $(SIGNOFF_CORES)

port-check: $(PORT_BUILD)/place/3_place.odb
	$(PORT_OPENROAD) flow/bpp_port/check_floorplan.tcl

# Each own check is shown to fail on one deliberately wrong input: a fault is planted in a copy of
# the placed design or its constraints, and the check must stop with the message expected for it.
PORT_SELFTEST := $(PORT_BUILD)/selftest
port_flow_fault = { PORT_FAULT=$(1) $(PORT_OPENROAD) flow/bpp_port/selftest.tcl > $(PORT_SELFTEST)/$(1).log 2>&1; \
	test $$? -ne 0 && grep -q "$(2)" $(PORT_SELFTEST)/$(1).log && echo "caught $(1): $(2)"; } \
	|| { echo "$(1) was not caught, see $(PORT_SELFTEST)/$(1).log"; exit 1; }
port_check_fault = { PORT_FAULT=$(1) $(PORT_OPENROAD) flow/bpp_port/selftest.tcl > $(PORT_SELFTEST)/$(1).log 2>&1 && \
	{ PORT_CHECK_ODB=$(PORT_SELFTEST)/$(1).odb $(PORT_OPENROAD) flow/bpp_port/check_floorplan.tcl >> $(PORT_SELFTEST)/$(1).log 2>&1; \
	test $$? -ne 0; } && grep -q "FAIL: .*$(2)" $(PORT_SELFTEST)/$(1).log && echo "caught $(1): $(2)"; } \
	|| { echo "$(1) was not caught, see $(PORT_SELFTEST)/$(1).log"; exit 1; }

port-check-selftest: $(PORT_BUILD)/place/3_place.odb
	mkdir -p $(PORT_SELFTEST)
	@$(call port_flow_fault,unmatched_constraint,does not match the design)
	@$(call port_flow_fault,unconstrained_endpoint,the constraints leave paths untimed)
	@$(call port_flow_fault,illegal_placement,detailed placement checks failed)
	@$(call port_flow_fault,open_supply,supply pins are not on a supply net)
	@$(call port_check_fault,utilization,not within a point of 58%)
	@$(call port_check_fault,pin_side,is not on the south edge)
	@$(call port_check_fault,pin_order,lies west of)
	@$(call port_check_fault,pin_layer,is on M6)
	@$(call port_check_fault,routing_layer,routing layers reach past M5)
	@$(call port_check_fault,chain,on the clk_core chain)
	@$(call port_check_fault,keepout,outside its band)

# placed layout for the documents, from the DEF that place.tcl writes
port-image: $(PORT_BUILD)/place/3_place.odb
	PORT_VT="$(PORT_VT)" PORT_IMAGE=runs/bpp_port_place.png klayout -zz -r flow/bpp_port/place_image.py

# routed layout for the documents, from the GDS
port-route-image: $(PORT_BUILD)/final/6_final.gds
	PORT_IMAGE=runs/bpp_port_route.png klayout -zz -r flow/bpp_port/route_image.py

port-clean:
	rm -rf $(PORT_BUILD)

port-force:
