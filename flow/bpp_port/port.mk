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

port-synth: $(PORT_BUILD)/synth/1_synth.v
port-floorplan: $(PORT_BUILD)/pdn/2_3_pdn.odb
port-place: $(PORT_BUILD)/place/3_place.odb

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

port-clean:
	rm -rf $(PORT_BUILD)

port-force:
