HANDOFF ?= build/handoff
HANDOFF_PORT := $(HANDOFF)/bpp_port
HANDOFF_TOP := $(HANDOFF)/antalya_bpp
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# The top is built on the partition's views and GDS after its ECO. top.mk chooses the partition's
# views and finds its GDS when it is read, so the top's steps run in a make of their own, started
# once the partition's are done.
TOP_ON_ROUTED_PORT := PORT_ROUTED=yes PORT_ROUTED_VIEWS=$(PORT_ECO_VIEWS) PORT_GDS=$(PORT_BUILD)/eco/6_eco.gds

.PHONY: handoff handoff-port handoff-top signoff signoff-run-port signoff-run-top

handoff:
	$(MAKE) handoff-port
	$(MAKE) $(TOP_ON_ROUTED_PORT) handoff-top

# partition, from the ECO database and its views
HANDOFF_PORT_VIEWS := $(HANDOFF_PORT)/bpp_port.gds $(HANDOFF_PORT)/bpp_port.lef $(HANDOFF_PORT)/bpp_port.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PORT)/bpp_port_$(corner).lib $(HANDOFF_PORT)/bpp_port_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PORT)/bpp_port_$(mode)_$(corner).sdc))

handoff-port: $(HANDOFF_PORT)/manifest.sha256

# The manifest holds the sha256 of the database and GDS that the views were written from, and of
# every view, so that checks-handoff can tie each view to the database of the whole sign-off run.
# The views depend on that database, so make writes them again before a new manifest.
handoff_manifest = sha256sum $(1) > $(2).new && mv $(2).new $(2)

$(HANDOFF_PORT)/manifest.sha256: $(HANDOFF_PORT_VIEWS) $(PORT_BUILD)/eco/6_eco.odb $(PORT_BUILD)/eco/6_eco.gds
	$(call handoff_manifest,$(PORT_BUILD)/eco/6_eco.odb $(PORT_BUILD)/eco/6_eco.gds $(HANDOFF_PORT_VIEWS),$@)

$(HANDOFF_PORT)/bpp_port.gds: $(PORT_BUILD)/eco/6_eco.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PORT)/bpp_port.lef: $(PORT_ECO_VIEWS)/bpp_port.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PORT)/bpp_port.v: $(PORT_ECO_VIEWS)/bpp_port.v
	mkdir -p $(@D)
	cp $< $@

# the Liberty views are written in the sessions that write the LEF
$(HANDOFF_PORT)/bpp_port_%.lib: $(PORT_ECO_VIEWS)/bpp_port.lef
	mkdir -p $(@D)
	cp $(PORT_ECO_VIEWS)/bpp_port_$*.lib $@

# The kit's extraction rules hold one process corner, so every corner takes the ECO's one extraction.
$(HANDOFF_PORT)/bpp_port_%.spef: $(PORT_BUILD)/eco/6_eco.odb
	mkdir -p $(@D)
	cp $(PORT_BUILD)/eco/6_eco.spef $@

# The constraints are written from the routed database, not copied, because the committed ones need the
# sign-off command's sdc.tcl for the mean clock arrival. Their budgets move with the corner, so each has a file.
handoff_sdc = SDC_CORNER=$(2) SDC_LIBS="$(3)" SDC_MODE=$(4) SDC_OUTPUT=$(1) SDC_LOGS=$(HANDOFF_LOGS) \
    $(5) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(notdir $(basename $(1))).log 2>&1 \
    || { tail -n 20 $(HANDOFF_LOGS)/$(notdir $(basename $(1))).log; exit 1; }; \
    test -s $(1) || { echo "$(1) was not written"; exit 1; }; \
    grep -E "^$(notdir $(1)): " $(HANDOFF_LOGS)/$(notdir $(basename $(1))).log

HANDOFF_PORT_SESSION = SDC_DATABASE=$(PORT_BUILD)/eco/6_eco.odb SDC_SPEF=$(PORT_BUILD)/eco/6_eco.spef $(PORT_OPENROAD)

$(HANDOFF_PORT)/bpp_port_%_slow.sdc $(HANDOFF_PORT)/bpp_port_%_typical.sdc $(HANDOFF_PORT)/bpp_port_%_fast.sdc: \
    flow/bpp_port/%.sdc $(PORT_BUILD)/eco/6_eco.odb flow/handoff_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_sdc,$(HANDOFF_PORT)/bpp_port_$*_slow.sdc,slow,$(call top_port_libs,SS),$<,$(HANDOFF_PORT_SESSION))
	@$(call handoff_sdc,$(HANDOFF_PORT)/bpp_port_$*_typical.sdc,typical,$(call top_port_libs,TT),$<,$(HANDOFF_PORT_SESSION))
	@$(call handoff_sdc,$(HANDOFF_PORT)/bpp_port_$*_fast.sdc,fast,$(call top_port_libs,FF),$<,$(HANDOFF_PORT_SESSION))

# top, from the final database, with its timing views, abstract and parasitics from views.tcl
HANDOFF_TOP_DATABASE := $(TOP_BUILD)/final/6_final.odb

HANDOFF_TOP_VIEWS := $(HANDOFF_TOP)/antalya_bpp.gds $(HANDOFF_TOP)/antalya_bpp.lef $(HANDOFF_TOP)/antalya_bpp.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/antalya_bpp_$(corner).lib $(HANDOFF_TOP)/antalya_bpp_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/antalya_bpp_$(mode)_$(corner).sdc))

handoff-top: $(HANDOFF_TOP)/manifest.sha256

$(HANDOFF_TOP)/manifest.sha256: $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP_DATABASE) $(TOP_BUILD)/final/6_final.gds
	$(call handoff_manifest,$(HANDOFF_TOP_DATABASE) $(TOP_BUILD)/final/6_final.gds $(HANDOFF_TOP_VIEWS),$@)

$(HANDOFF_TOP)/antalya_bpp.gds: $(HANDOFF_TOP_DATABASE)
	mkdir -p $(@D)
	cp $(TOP_BUILD)/final/6_final.gds $@

$(HANDOFF_TOP)/antalya_bpp.v: $(HANDOFF_TOP_DATABASE)
	mkdir -p $(@D)
	cp $(TOP_BUILD)/final/6_final.v $@

HANDOFF_TOP_SESSION = SDC_DATABASE=$(HANDOFF_TOP_DATABASE) SDC_SPEF=$(TOP_BUILD)/final/6_final.spef $(TOP_OPENROAD)
# the partition as it is signed off: its views after the ECO, which the top sign-off names too
handoff_top_libs = $(call top_libs,$(1)) $(PORT_ECO_VIEWS)/bpp_port_$(2).lib

$(HANDOFF_TOP)/antalya_bpp_%_slow.sdc $(HANDOFF_TOP)/antalya_bpp_%_typical.sdc $(HANDOFF_TOP)/antalya_bpp_%_fast.sdc: \
    $(TOP_FLOW)/%.sdc $(HANDOFF_TOP_DATABASE) flow/handoff_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_sdc,$(HANDOFF_TOP)/antalya_bpp_$*_slow.sdc,slow,$(call handoff_top_libs,SS,slow),$<,$(HANDOFF_TOP_SESSION))
	@$(call handoff_sdc,$(HANDOFF_TOP)/antalya_bpp_$*_typical.sdc,typical,$(call handoff_top_libs,TT,typical),$<,$(HANDOFF_TOP_SESSION))
	@$(call handoff_sdc,$(HANDOFF_TOP)/antalya_bpp_$*_fast.sdc,fast,$(call handoff_top_libs,FF,fast),$<,$(HANDOFF_TOP_SESSION))

# one session a corner, each with the kit's and the partition's Liberty of that corner only
handoff_top_view = VIEW_CORNER=$(2) VIEW_LIBS="$(call handoff_top_libs,$(1),$(2))" \
    VIEW_DATABASE=$(HANDOFF_TOP_DATABASE) VIEW_FOLDER=$(HANDOFF_TOP) VIEW_LOGS=$(HANDOFF_LOGS) \
    $(TOP_OPENROAD) $(TOP_FLOW)/views.tcl > $(HANDOFF_LOGS)/antalya_bpp_$(2).log 2>&1 \
    || { tail -n 20 $(HANDOFF_LOGS)/antalya_bpp_$(2).log; exit 1; }; \
    grep -E "^worst slack|^tns" $(HANDOFF_LOGS)/antalya_bpp_$(2).log

$(HANDOFF_TOP)/antalya_bpp.lef: $(HANDOFF_TOP_DATABASE) $(TOP_BUILD)/views/bpp_port.lef $(TOP_FLOW)/views.tcl \
    $(TOP_FLOW)/func.sdc
	mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_top_view,SS,slow)
	@$(call handoff_top_view,TT,typical)
	@$(call handoff_top_view,FF,fast)

$(HANDOFF_TOP)/antalya_bpp_%.lib: $(HANDOFF_TOP)/antalya_bpp.lef
	@test -s $@ || { echo "$@ was not written, see $(HANDOFF_LOGS)/antalya_bpp_$*.log"; exit 1; }

$(HANDOFF_TOP)/antalya_bpp_%.spef: $(HANDOFF_TOP)/antalya_bpp.lef
	@test -s $@ || { echo "$@ was not written, see $(HANDOFF_LOGS)/antalya_bpp_$*.log"; exit 1; }

# Both levels from synthesis to GDS, their whole sign-off runs, the hand-off views and the own
# scripts. Every part is a make of its own and runs even when an earlier one failed. The partition's
# whole run goes beside the top's build, which needs only the partition's views and GDS, and its output
# follows once both have ended. The scan shift simulations need only the two final databases, so they go
# beside the top's sign-off run and the own checks (two threads each, one at a time), and their output
# follows the checks. The summary gives one line a part, and the exit status is non-zero if
# any part failed. The own checks run under -k, so that a missed figure does not stop the checks after it.
# The recipe runs under make -n too (+), so that the parts show their own commands.
signoff_status = if $(2); then summary+="signoff: $(1) passed"; else summary+="signoff: $(1) FAILED"; failed=1; fi; \
    $(if $(3),test -f $(3) && summary+=" (SIGNOFF $$(grep -o '"verdict": "[A-Z]*"' $(3) | head -n 1 | cut -d'"' -f4))";) \
    summary+=$$'\n'
signoff_part = $(call signoff_status,$(1),$(MAKE) $(2),$(3))
SIGNOFF_PORT_LOG := build/signoff_port_full.log
SIGNOFF_SHIFT_LOG := build/signoff_verify_shift.log
SIGNOFF_PORT_OWN := CHECKS_PORT_DATABASE=$(PORT_BUILD)/eco/6_eco.odb
SIGNOFF_SHIFT := SHIFT_PORT_ODB=$(PORT_BUILD)/eco/6_eco.odb SHIFT_PORT_CHAINS=$(PORT_BUILD)/eco/scan_chains.txt

signoff:
	+@failed=0; summary=""; \
	$(call signoff_part,bpp_port to GDS and views,port-gds port-views); \
	mkdir -p build; $(MAKE) signoff-run-port > $(SIGNOFF_PORT_LOG) 2>&1 & port_run=$$!; \
	$(call signoff_part,antalya_bpp to GDS,$(TOP_ON_ROUTED_PORT) top-final); \
	$(MAKE) verify-shift verify-shift-selftest verify-shift-reset-selftest verify-shift-sample-selftest $(SIGNOFF_SHIFT) \
	    > $(SIGNOFF_SHIFT_LOG) 2>&1 & shift_run=$$!; \
	wait $$port_run; port_status=$$?; cat $(SIGNOFF_PORT_LOG); \
	$(call signoff_status,bpp_port sign-off run,test $$port_status -eq 0,$(CHECKS_PORT_RUN)/report.json); \
	$(call signoff_part,antalya_bpp sign-off run,signoff-run-top,$(CHECKS_TOP_RUN)/report.json); \
	$(call signoff_part,hand-off views,handoff); \
	$(call signoff_part,checks,-k checks $(SIGNOFF_PORT_OWN)); \
	$(call signoff_part,checks-selftest,checks-selftest $(SIGNOFF_PORT_OWN)); \
	wait $$shift_run; shift_status=$$?; cat $(SIGNOFF_SHIFT_LOG); \
	$(call signoff_status,verify-shift,test $$shift_status -eq 0); \
	$(call signoff_part,verify-fourstate,verify-fourstate verify-fourstate-selftest); \
	printf "%s" "$$summary"; \
	exit $$failed

# Whole runs into the folders that checks.mk reads, each recorded in runs/signoff.csv. The old
# report goes first, so that a run that stops early leaves no verdict behind for the summary.
signoff-run-port:
	rm -f $(CHECKS_PORT_RUN)/report.json
	signoff run signoff/bpp_port.toml --out $(CHECKS_PORT_RUN) --record -j $(SIGNOFF_CORES)

signoff-run-top: $(TOP_MEMORY_VIEWS)
	rm -f $(CHECKS_TOP_RUN)/report.json
	signoff run signoff/antalya_bpp.toml --out $(CHECKS_TOP_RUN) --record -j $(TOP_CORES)
