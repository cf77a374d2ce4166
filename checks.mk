CHECKS_BUILD := build/checks
CHECKS_THREADS := 2

# inputs: a whole sign-off run of each level, and the final databases
CHECKS_PORT_RUN ?= build/signoff_port_full
CHECKS_TOP_RUN ?= build/signoff_top_full
CHECKS_PORT_NETLIST ?= $(CHECKS_PORT_RUN)/layout/final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_RUN)/layout/final.v
CHECKS_PORT_SPEF_DIR ?= $(CHECKS_PORT_RUN)/parasitics
CHECKS_TOP_SPEF_DIR ?= $(CHECKS_TOP_RUN)/parasitics
CHECKS_PORT_DATABASE ?= build/port/eco/6_eco.odb
CHECKS_TOP_DATABASE ?= build/top/final/6_final.odb
CHECKS_PORT_GDS ?= build/port/eco/6_eco.gds
CHECKS_TOP_GDS ?= build/top/final/6_final.gds
PYTHON_EXE ?= python3

# The checks only read what the flow and sign-off have built, so a missing input stops them
# instead of starting a build.
checks_need = $(foreach file,$(1),$(if $(wildcard $(file)),,$(error missing input $(file), from a whole sign-off run or the final database)))

# sequential views whose clock gate arcs have no condition
CHECKS_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_LIBERTY := $(CHECKS_BUILD)/liberty
CHECKS_SEQ := $(foreach vt,L R SL,$(foreach corner,SS FF,$(CHECKS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))

$(CHECKS_LIBERTY)/%.lib: $(CHECKS_KIT_LIB)/%.lib
	mkdir -p $(@D)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@

# sessions: script, log, level, mode, corner, extra environment
checks_sta = CHECK_LEVEL=$(3) CHECK_MODE=$(4) CHECK_CORNER=$(5) CHECK_LIBERTY=$(CHECKS_LIBERTY) \
	CHECK_PORT_NETLIST=$(CHECKS_PORT_NETLIST) CHECK_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
	CHECK_PORT_SPEF=$(CHECKS_PORT_SPEF_DIR)/$(5).spef CHECK_TOP_SPEF=$(CHECKS_TOP_SPEF_DIR)/$(5).spef $(6) \
	sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit checks/$(1).tcl > $(CHECKS_BUILD)/$(2).log 2>&1
checks_run = $(call checks_sta,$(1),$(2),$(3),$(4),$(5),$(6)); status=$$?; grep -E "^(FIGURE|FAIL)" $(CHECKS_BUILD)/$(2).log; \
	test $$status -eq 0 || { echo "$(2) failed, see $(CHECKS_BUILD)/$(2).log"; failed=1; }
checks_openroad = openroad -no_init -threads $(CHECKS_THREADS) -exit

.PHONY: checks checks-flat checks-capture checks-clock checks-utilization checks-slvt checks-gds checks-handoff \
    checks-selftest

checks: checks-flat checks-capture checks-clock checks-utilization checks-slvt checks-gds checks-handoff checks-rules

# flat timing of both levels, one session per mode and corner
checks-flat: $(CHECKS_SEQ)
	$(call checks_need,$(CHECKS_PORT_NETLIST) $(CHECKS_TOP_NETLIST) $(foreach corner,SS FF,$(CHECKS_PORT_SPEF_DIR)/$(corner).spef $(CHECKS_TOP_SPEF_DIR)/$(corner).spef))
	@mkdir -p $(CHECKS_BUILD); failed=0; \
	    $(call checks_run,flat_timing,flat_func_SS,top,func,SS); \
	    $(call checks_run,flat_timing,flat_func_FF,top,func,FF); \
	    $(call checks_run,flat_timing,flat_shift_SS,top,shift,SS); \
	    $(call checks_run,flat_timing,flat_shift_FF,top,shift,FF); \
	    exit $$failed

# capture band and forwarded clock, on the partition alone and at each port of the top
checks-capture: $(CHECKS_SEQ)
	$(call checks_need,$(CHECKS_PORT_NETLIST) $(CHECKS_TOP_NETLIST) $(foreach corner,SS FF,$(CHECKS_PORT_SPEF_DIR)/$(corner).spef $(CHECKS_TOP_SPEF_DIR)/$(corner).spef))
	@mkdir -p $(CHECKS_BUILD); failed=0; \
	    $(call checks_run,capture_band,capture_port_SS,port,func,SS); \
	    $(call checks_run,capture_band,capture_port_FF,port,func,FF); \
	    $(call checks_run,capture_band,capture_top_SS,top,func,SS); \
	    $(call checks_run,capture_band,capture_top_FF,top,func,FF); \
	    exit $$failed

# clk_core insertion and skew over both levels, clk_cfg insertion
checks-clock: $(CHECKS_SEQ)
	$(call checks_need,$(CHECKS_PORT_NETLIST) $(CHECKS_TOP_NETLIST) $(CHECKS_PORT_SPEF_DIR)/SS.spef $(CHECKS_TOP_SPEF_DIR)/SS.spef)
	@mkdir -p $(CHECKS_BUILD); failed=0; \
	    $(call checks_run,core_clock,clock_SS,top,func,SS); \
	    exit $$failed

checks-utilization:
	$(call checks_need,$(CHECKS_PORT_DATABASE) $(CHECKS_TOP_DATABASE))
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_PORT_DATABASE=$(CHECKS_PORT_DATABASE) CHECK_TOP_DATABASE=$(CHECKS_TOP_DATABASE) \
	    $(checks_openroad) checks/utilization.tcl > $(CHECKS_BUILD)/utilization.log 2>&1; status=$$?; \
	    grep -E "^(FIGURE|FAIL)" $(CHECKS_BUILD)/utilization.log; exit $$status

checks-slvt:
	$(call checks_need,$(CHECKS_PORT_DATABASE) $(CHECKS_TOP_DATABASE))
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_PORT_DATABASE=$(CHECKS_PORT_DATABASE) CHECK_TOP_DATABASE=$(CHECKS_TOP_DATABASE) \
	    $(checks_openroad) checks/slvt_share.tcl > $(CHECKS_BUILD)/slvt.log 2>&1; status=$$?; \
	    grep -E "^(FIGURE|FAIL)" $(CHECKS_BUILD)/slvt.log; exit $$status

# The top's lvs counts the partitions' wells without their taps, so the partition's own run stands in
# for them. That holds only while the top's GDS carries the signed-off partition cell unchanged.
checks_gds = $(PYTHON_EXE) checks/gds_identity.py $(1) $(2) > $(3) 2>&1

checks-gds:
	$(call checks_need,$(CHECKS_TOP_GDS) $(CHECKS_PORT_GDS))
	@mkdir -p $(CHECKS_BUILD)
	@$(call checks_gds,$(CHECKS_TOP_GDS),$(CHECKS_PORT_GDS),$(CHECKS_BUILD)/gds_identity.log); status=$$?; \
	    grep -E "^(FIGURE|FAIL|layer)" $(CHECKS_BUILD)/gds_identity.log; \
	    test $$status -eq 0 || { echo "gds_identity failed, see $(CHECKS_BUILD)/gds_identity.log"; exit 1; }

# each level's hand-off views against the database and GDS that its whole sign-off run read
checks_handoff = tclsh checks/handoff_sources.tcl signoff/$(1).toml $(2)/report.json $(3) > $(4) 2>&1

checks-handoff:
	@mkdir -p $(CHECKS_BUILD); failed=0; \
	    $(call checks_handoff,bpp_port,$(CHECKS_PORT_RUN),$(HANDOFF)/bpp_port,$(CHECKS_BUILD)/handoff_bpp_port.log); status=$$?; \
	    grep -E "^(FIGURE|FAIL)" $(CHECKS_BUILD)/handoff_bpp_port.log; \
	    test $$status -eq 0 || { echo "handoff_bpp_port failed, see $(CHECKS_BUILD)/handoff_bpp_port.log"; failed=1; }; \
	    $(call checks_handoff,antalya_bpp,$(CHECKS_TOP_RUN),$(HANDOFF)/antalya_bpp,$(CHECKS_BUILD)/handoff_antalya_bpp.log); status=$$?; \
	    grep -E "^(FIGURE|FAIL)" $(CHECKS_BUILD)/handoff_antalya_bpp.log; \
	    test $$status -eq 0 || { echo "handoff_antalya_bpp failed, see $(CHECKS_BUILD)/handoff_antalya_bpp.log"; failed=1; }; \
	    exit $$failed

# Each check is shown to fail on one planted fault. The fault goes into an input on which the same
# check passes, which the self-test runs first, so that the fault alone fails the check, with the line
# expected. The routed top misses the clock and flat timing figures, so the flat timing faults go into
# the partition alone, the clock fault into the top timed at FF with ideal wires, and the utilization
# fault into the placed partition.
CHECKS_SELFTEST = $(CHECKS_BUILD)/selftest
CHECKS_PORT_PLACED ?= build/port/place/3_place.odb
checks_plant = SELFTEST_FAULT=$(1) SELFTEST_INPUT=$(2) SELFTEST_OUTPUT=$(CHECKS_SELFTEST)/$(1).odb \
	$(checks_openroad) checks/selftest_database.tcl > $(CHECKS_SELFTEST)/$(1)_plant.log 2>&1
checks_passes = { test $$status -eq 0 && echo "clean $(1): $$(grep -c '^FIGURE .* PASS$$' $(CHECKS_SELFTEST)/$(1)_clean.log) figures pass"; } \
	|| { echo "$(1): the clean input fails the check, see $(CHECKS_SELFTEST)/$(1)_clean.log"; exit 1; }
checks_caught = { test $$status -ne 0 && grep -q "$(2)" $(CHECKS_SELFTEST)/$(1).log && echo "caught $(1): $$(grep -m1 "$(2)" $(CHECKS_SELFTEST)/$(1).log)"; } \
	|| { echo "$(1) was not caught, see $(CHECKS_SELFTEST)/$(1).log"; exit 1; }
checks_slvt = CHECK_PORT_DATABASE=$(1) CHECK_TOP_DATABASE=$(2) $(checks_openroad) checks/slvt_share.tcl > $(3) 2>&1
checks_utilization = CHECK_PORT_DATABASE=$(1) CHECK_TOP_DATABASE=$(2) $(checks_openroad) checks/utilization.tcl > $(3) 2>&1
checks_capture = CHECK_LEVEL=port CHECK_MODE=func CHECK_CORNER=SS CHECK_LIBERTY=$(CHECKS_LIBERTY) CHECK_PORT_DATABASE=$(1) \
	$(checks_openroad) checks/capture_band.tcl > $(2) 2>&1
checks_ideal = CHECK_PORT_SPEF=$(CHECKS_SELFTEST)/ideal_port.spef CHECK_TOP_SPEF=$(CHECKS_SELFTEST)/ideal_top.spef
CHECKS_ALONE = CHECK_TOP_NETLIST=none CHECK_TOP_SPEF=none

# The stale view is the hand-off LEF with one line added after its manifest was written. The partition's
# LEF from before its ECO served before, but the ECO leaves the abstract unchanged, so that copy was no fault.
checks-selftest: $(CHECKS_SEQ) checks-rules-selftest
	$(call checks_need,$(CHECKS_PORT_NETLIST) $(CHECKS_TOP_NETLIST) $(CHECKS_PORT_SPEF_DIR)/SS.spef $(CHECKS_TOP_SPEF_DIR)/SS.spef \
	    $(CHECKS_PORT_DATABASE) $(CHECKS_TOP_DATABASE) $(CHECKS_PORT_PLACED) $(CHECKS_PORT_GDS) \
	    $(CHECKS_PORT_RUN)/report.json $(HANDOFF)/bpp_port/manifest.sha256)
	@mkdir -p $(CHECKS_SELFTEST)
	@$(call checks_slvt,$(CHECKS_PORT_DATABASE),$(CHECKS_TOP_DATABASE),$(CHECKS_SELFTEST)/slvt_clean.log); status=$$?; \
	    $(call checks_passes,slvt)
	@$(call checks_plant,slvt,$(CHECKS_PORT_DATABASE)); \
	    $(call checks_slvt,$(CHECKS_SELFTEST)/slvt.odb,$(CHECKS_TOP_DATABASE),$(CHECKS_SELFTEST)/slvt.log); status=$$?; \
	    $(call checks_caught,slvt,^FIGURE slvt_share_bpp_port_pct .* FAIL)
	@$(call checks_utilization,$(CHECKS_PORT_PLACED),$(CHECKS_TOP_DATABASE),$(CHECKS_SELFTEST)/utilization_clean.log); status=$$?; \
	    $(call checks_passes,utilization)
	@$(call checks_plant,utilization,$(CHECKS_PORT_PLACED)); \
	    $(call checks_utilization,$(CHECKS_SELFTEST)/utilization.odb,$(CHECKS_TOP_DATABASE),$(CHECKS_SELFTEST)/utilization.log); status=$$?; \
	    $(call checks_caught,utilization,^FIGURE utilization_bpp_port_pct .* FAIL)
	@$(call checks_plant,channel,$(CHECKS_TOP_DATABASE)); \
	    $(call checks_utilization,$(CHECKS_PORT_PLACED),$(CHECKS_SELFTEST)/channel.odb,$(CHECKS_SELFTEST)/channel.log); status=$$?; \
	    $(call checks_caught,channel,^FIGURE channel_u_port6_u_port7_um .* FAIL)
	@$(call checks_capture,$(CHECKS_PORT_DATABASE),$(CHECKS_SELFTEST)/capture_clean.log); status=$$?; \
	    $(call checks_passes,capture)
	@$(call checks_plant,capture,$(CHECKS_PORT_DATABASE)); \
	    $(call checks_capture,$(CHECKS_SELFTEST)/capture.odb,$(CHECKS_SELFTEST)/capture.log); status=$$?; \
	    $(call checks_caught,capture,^FIGURE capture_band_bpp_port_SS_ps .* FAIL)
	@tclsh checks/selftest_text.tcl ideal $(CHECKS_TOP_SPEF_DIR)/SS.spef $(CHECKS_SELFTEST)/ideal_top.spef > $(CHECKS_SELFTEST)/ideal_top.log 2>&1 \
	    && tclsh checks/selftest_text.tcl ideal $(CHECKS_PORT_SPEF_DIR)/SS.spef $(CHECKS_SELFTEST)/ideal_port.spef > $(CHECKS_SELFTEST)/ideal_port.log 2>&1 \
	    || { echo "ideal parasitics were not written, see $(CHECKS_SELFTEST)/ideal_top.log"; exit 1; }; \
	    $(call checks_sta,core_clock,selftest/clock_clean,top,func,FF,$(checks_ideal)); status=$$?; \
	    $(call checks_passes,clock)
	@tclsh checks/selftest_text.tcl clock $(CHECKS_PORT_NETLIST) $(CHECKS_SELFTEST)/clock.v > $(CHECKS_SELFTEST)/clock_plant.log 2>&1; \
	    $(call checks_sta,core_clock,selftest/clock,top,func,FF,$(checks_ideal) CHECK_PORT_NETLIST=$(CHECKS_SELFTEST)/clock.v); status=$$?; \
	    $(call checks_caught,clock,^FIGURE clk_core_skew_FF_ps .* FAIL)
	@$(call checks_sta,flat_timing,selftest/load_clean,port,func,SS,$(CHECKS_ALONE)); status=$$?; \
	    $(call checks_passes,load)
	@tclsh checks/selftest_text.tcl load $(CHECKS_PORT_SPEF_DIR)/SS.spef $(CHECKS_SELFTEST)/load.spef > $(CHECKS_SELFTEST)/load_plant.log 2>&1; \
	    $(call checks_sta,flat_timing,selftest/load,port,func,SS,$(CHECKS_ALONE) CHECK_PORT_SPEF=$(CHECKS_SELFTEST)/load.spef); status=$$?; \
	    $(call checks_caught,load,^FIGURE flat_setup_wns_func_SS_ps .* FAIL)
	@$(call checks_sta,flat_timing,selftest/missing,port,func,SS,$(CHECKS_ALONE) CHECK_PORT_SPEF=$(CHECKS_SELFTEST)/none.spef); status=$$?; \
	    $(call checks_caught,missing,^FAIL missing input $(CHECKS_SELFTEST)/none.spef)
	@$(PYTHON_EXE) checks/selftest_gds.py clean $(CHECKS_PORT_GDS) $(CHECKS_SELFTEST)/gds_clean.gds > $(CHECKS_SELFTEST)/gds_clean_plant.log 2>&1; \
	    $(call checks_gds,$(CHECKS_SELFTEST)/gds_clean.gds,$(CHECKS_PORT_GDS),$(CHECKS_SELFTEST)/gds_clean.log); status=$$?; \
	    $(call checks_passes,gds)
	@$(PYTHON_EXE) checks/selftest_gds.py moved $(CHECKS_PORT_GDS) $(CHECKS_SELFTEST)/gds.gds > $(CHECKS_SELFTEST)/gds_plant.log 2>&1; \
	    $(call checks_gds,$(CHECKS_SELFTEST)/gds.gds,$(CHECKS_PORT_GDS),$(CHECKS_SELFTEST)/gds.log); status=$$?; \
	    $(call checks_caught,gds,^FIGURE gds_bpp_port_layers_differing .* FAIL)
	@rm -rf $(CHECKS_SELFTEST)/handoff_clean $(CHECKS_SELFTEST)/handoff; \
	    mkdir -p $(CHECKS_SELFTEST)/handoff_clean $(CHECKS_SELFTEST)/handoff; \
	    for view in $(abspath $(HANDOFF))/bpp_port/*; do ln -s $$view $(CHECKS_SELFTEST)/handoff_clean/; ln -s $$view $(CHECKS_SELFTEST)/handoff/; done; \
	    $(call checks_handoff,bpp_port,$(CHECKS_PORT_RUN),$(CHECKS_SELFTEST)/handoff_clean,$(CHECKS_SELFTEST)/handoff_clean.log); status=$$?; \
	    $(call checks_passes,handoff)
	@rm $(CHECKS_SELFTEST)/handoff/bpp_port.lef; \
	    { cat $(HANDOFF)/bpp_port/bpp_port.lef; echo "# written from another database"; } > $(CHECKS_SELFTEST)/handoff/bpp_port.lef; \
	    $(call checks_handoff,bpp_port,$(CHECKS_PORT_RUN),$(CHECKS_SELFTEST)/handoff,$(CHECKS_SELFTEST)/handoff.log); status=$$?; \
	    $(call checks_caught,handoff,^FAIL $(CHECKS_SELFTEST)/handoff/bpp_port.lef differs)

.PHONY: checks-rules checks-rules-selftest

# full scan, library clock gates, one edge per clock, reset synchronizers and routing layers of both levels
checks-rules:
	$(call checks_need,$(CHECKS_PORT_DATABASE) $(CHECKS_TOP_DATABASE))
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_PORT_DATABASE=$(CHECKS_PORT_DATABASE) CHECK_TOP_DATABASE=$(CHECKS_TOP_DATABASE) \
	    $(checks_openroad) checks/design_rules.tcl > $(CHECKS_BUILD)/rules.log 2>&1; status=$$?; \
	    grep -E "^(FIGURE|FAIL)" $(CHECKS_BUILD)/rules.log; exit $$status

# each rule must fail on a fault planted in the partition's database as it is read
checks_rule_fault = CHECK_FAULT=$(1) CHECK_PORT_DATABASE=$(CHECKS_PORT_DATABASE) \
	$(checks_openroad) checks/design_rules.tcl > $(CHECKS_SELFTEST)/rules_$(1).log 2>&1; status=$$?; \
	$(call checks_caught,rules_$(1),^FIGURE $(2)_bpp_port .* FAIL)

checks-rules-selftest:
	$(call checks_need,$(CHECKS_PORT_DATABASE))
	@mkdir -p $(CHECKS_SELFTEST)
	@$(call checks_rule_fault,scan,scan_unexplained)
	@$(call checks_rule_fault,edge,falling_edge_unexplained)
	@$(call checks_rule_fault,gate,clock_gate_faults)
	@$(call checks_rule_fault,reset,reset_faults)
	@$(call checks_rule_fault,layer,routing_layer)
