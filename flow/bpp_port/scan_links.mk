# Hold on the scan links of the ECO database at FF. Each link is timed with the derates of func.sdc
# and again with them at 1.0, so that the summary can split its skew into the tree's own skew and
# the derate.
PORT_SCAN_LINKS := $(PORT_BUILD)/scan_links
PORT_SCAN_LINKS_ODB := $(PORT_BUILD)/eco/6_eco.odb
PORT_SCAN_LINKS_SPEF := $(PORT_BUILD)/eco/6_eco.spef
PORT_SCAN_LINKS_CHAINS := $(PORT_BUILD)/eco/scan_chains.txt

.PHONY: port-scan-links

port-scan-links: $(PORT_SCAN_LINKS)/summary.txt

$(PORT_SCAN_LINKS)/links_ff.tsv: PORT_SCAN_LINKS_DERATE :=
$(PORT_SCAN_LINKS)/links_ff_noderate.tsv: PORT_SCAN_LINKS_DERATE := NO_DERATE=1

$(PORT_SCAN_LINKS)/links_ff.tsv $(PORT_SCAN_LINKS)/links_ff_noderate.tsv: $(PORT_SCAN_LINKS)/%.tsv: \
		$(PORT_SCAN_LINKS_ODB) flow/bpp_port/scan_links.tcl
	mkdir -p $(@D)
	$(PORT_SCAN_LINKS_DERATE) PORT_CORNER=fast SCAN_LINKS_ODB=$(PORT_SCAN_LINKS_ODB) SCAN_LINKS_SPEF=$(PORT_SCAN_LINKS_SPEF) \
		SCAN_LINKS_CHAINS=$(PORT_SCAN_LINKS_CHAINS) SCAN_LINKS_OUT=$@ \
		$(PORT_OPENROAD) flow/bpp_port/scan_links.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }
	grep -E "^derates|^worst slack|^links measured|^hold master" $(@D)/$*.log

$(PORT_SCAN_LINKS)/summary.txt: $(PORT_SCAN_LINKS)/links_ff.tsv $(PORT_SCAN_LINKS)/links_ff_noderate.tsv flow/bpp_port/scan_links.py
	python3 flow/bpp_port/scan_links.py $(PORT_SCAN_LINKS)/links_ff.tsv $(PORT_SCAN_LINKS)/links_ff_noderate.tsv $@
	sed -n '/^chain  *links/,/^all /p' $@
