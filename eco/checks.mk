# ------------------------------------------------------------------
# checks.mk   Own checks against used and unused spares
# ------------------------------------------------------------------

# A database of the release or of a metal-only change, its netlist, the release's floorplan
# database and the folder that holds the database's views. Nothing here rebuilds them.
SPARE_CHECK_DB        ?= $(FLOW_BUILD)/6_final.odb
SPARE_CHECK_NETLIST   ?= $(basename $(SPARE_CHECK_DB)).v
SPARE_CHECK_FLOORPLAN ?= $(FLOW_BUILD)/2_1_floorplan.odb
SPARE_CHECK_VIEWS     ?= $(patsubst %/,%,$(dir $(SPARE_CHECK_DB)))
SPARE_CHECK_WORK      ?= build/spare-checks
SPARE_CHECK_THREADS   ?= 2

SPARE_CHECK_OPENROAD = openroad -threads $(SPARE_CHECK_THREADS) -no_init -exit
SPARE_PROBES         = $(SPARE_CHECK_WORK)/probes
SPARE_PROBE_FAULTS   = taken unchained scan-enable-open clock-tied output-only

.PHONY: spare-checks used-spare-probes used-spare-probes-floorplan used-spare-probes-scan \
        used-spare-probes-spares used-spare-probes-views spare-check-inputs

spare-check-inputs:
	@for file in $(SPARE_CHECK_DB) $(SPARE_CHECK_NETLIST) $(SPARE_CHECK_FLOORPLAN); do \
	    test -f $$file || { echo "spare checks: FAIL, $$file does not exist"; exit 1; }; \
	done

# ------------------------------------------------------------------
# The checks on the database as it is
# ------------------------------------------------------------------

# The same checks and broken copies as check-floorplan, scan-flush and spares, on any database
spare-checks: spare-check-inputs
	@mkdir -p $(SPARE_CHECK_WORK)/spares
	FLOORPLAN_DB=$(SPARE_CHECK_FLOORPLAN) $(SPARE_CHECK_OPENROAD) -db $(SPARE_CHECK_DB) scripts/check_floorplan.tcl
	python3 scripts/scan_flush.py $(SPARE_CHECK_NETLIST) --work $(SPARE_CHECK_WORK)/scan \
	    --threads $(SPARE_CHECK_THREADS)
	python3 scripts/scan_flush.py $(SPARE_CHECK_NETLIST) --work $(SPARE_CHECK_WORK)/scan-unprefixed \
	    --unprefixed-spare
	$(SPARES) --db $(SPARE_CHECK_DB)
	openroad -python -no_init -exit scripts/spares_break.py --db $(SPARE_CHECK_DB) \
	    --out $(SPARE_CHECK_WORK)/spares/broken.odb --expected $(SPARE_CHECK_WORK)/spares/expected.txt
	! $(SPARES) --db $(SPARE_CHECK_WORK)/spares/broken.odb > $(SPARE_CHECK_WORK)/spares/broken.txt
	! grep -v -x -F -f $(SPARE_CHECK_WORK)/spares/broken.txt $(SPARE_CHECK_WORK)/spares/expected.txt

# ------------------------------------------------------------------
# Probes: one spare flop in use, rightly and in four wrong ways
# ------------------------------------------------------------------

# taken: clock leaf, data, scan enable and a place in the shortest chain, output into logic.
# The wrong ways leave it off the chain, leave its scan enable open, leave its clock tied, or
# connect its output alone. Each check must pass the first and fail on the others that it
# covers, naming the spare. The old rule by name passed the wrong ones noted at each target.
$(SPARE_PROBES)/%.odb: FORCE
	@mkdir -p $(@D)
	test -f $(SPARE_CHECK_DB)
	PROBE_DB=$(SPARE_CHECK_DB) PROBE_FAULT=$* PROBE_OUT=$(SPARE_PROBES)/$* \
	    $(SPARE_CHECK_OPENROAD) -log $(SPARE_PROBES)/$*.log scripts/used_spare_probe.tcl

SPARE_PROBE_DBS = $(foreach fault,$(SPARE_PROBE_FAULTS),$(SPARE_PROBES)/$(fault).odb)

# verdict FAULT CHECK STATUS LINE: the check's exit status on the probe and a line of its log,
# in which @ stands for the spare's name
SPARE_PROBE_VERDICT = verdict() { \
    log=$(SPARE_PROBES)/$$1.$$2.log; \
    status=$$(awk -v fault=$$1 '$$1 == fault {print $$2}' $(SPARE_PROBES)/$$2.status); \
    line=$$(echo "$$4" | sed "s|@|$$(cat $(SPARE_PROBES)/$$1.txt)|g"); \
    if [ "$$status" != "$$3" ]; then echo "used-spare probe: FAIL, $$2 exits $$status on $$1, $$3 expected"; return 1; fi; \
    if ! grep -q -F -- "$$line" $$log; then echo "used-spare probe: FAIL, $$log lacks '$$line'"; return 1; fi; \
    echo "used-spare probe: $$2 on $$1 exits $$status, '$$line'"; \
}

# A check runs on each probe and writes the exit status of each into CHECK.status
#   $(1) check, $(2) faults, $(3) command, in which $$fault names the probe
define spare_probe_runs
	@rm -f $(SPARE_PROBES)/$(1).status.new
	@for fault in $(2); do \
	    $(3) > $(SPARE_PROBES)/$$fault.$(1).log 2>&1; \
	    echo "$$fault $$?" >> $(SPARE_PROBES)/$(1).status.new; \
	done
	@mv $(SPARE_PROBES)/$(1).status.new $(SPARE_PROBES)/$(1).status
endef

# Old rule: passes unchained and output-only
used-spare-probes-floorplan: spare-check-inputs $(SPARE_PROBE_DBS)
	$(call spare_probe_runs,floorplan,$(SPARE_PROBE_FAULTS),FLOORPLAN_DB=$(SPARE_CHECK_FLOORPLAN) $(SPARE_CHECK_OPENROAD) \
	    -db $(SPARE_PROBES)/$$fault.odb scripts/check_floorplan.tcl)
	@$(SPARE_PROBE_VERDICT); \
	verdict taken            floorplan 0 "check_floorplan: PASS" && \
	verdict unchained        floorplan 1 "FAIL taken spare flop @ is on no chain" && \
	verdict scan-enable-open floorplan 1 "FAIL scan enable of @ does not come from scan_en" && \
	verdict clock-tied       floorplan 1 "holds @, clocked from" && \
	verdict output-only      floorplan 1 "FAIL taken spare flop @ is on no chain"

# Old rule: passes unchained, scan-enable-open and output-only
used-spare-probes-scan: spare-check-inputs $(SPARE_PROBE_DBS)
	$(call spare_probe_runs,scan,$(SPARE_PROBE_FAULTS),python3 scripts/scan_flush.py $(SPARE_PROBES)/$$fault.v \
	    --work $(SPARE_PROBES)/scan-$$fault --trace-only)
	@$(SPARE_PROBE_VERDICT); \
	verdict taken            scan 0 "@" && \
	verdict unchained        scan 1 "scan flops on no chain, first @" && \
	verdict scan-enable-open scan 1 "scan enables not from scan_en, first @ SE" && \
	verdict clock-tied       scan 1 "mixes clock domains" && \
	verdict output-only      scan 1 "scan flops on no chain, first @"

# Old rule: fails every use, the right one included
used-spare-probes-spares: spare-check-inputs $(SPARE_PROBE_DBS)
	$(call spare_probe_runs,spares,$(SPARE_PROBE_FAULTS),$(SPARES) --db $(SPARE_PROBES)/$$fault.odb)
	@$(SPARE_PROBE_VERDICT); \
	verdict taken            spares 0 "spares: taken @" && \
	verdict unchained        spares 1 "MISS taken spare flop @ keeps SE on its tie net" && \
	verdict scan-enable-open spares 1 "MISS taken spare @ input SE is unconnected" && \
	verdict clock-tied       spares 1 "MISS taken spare flop @ keeps CLK on its tie net" && \
	verdict output-only      spares 1 "MISS taken spare flop @ keeps CLK on its tie net"

# The views' netlist is swapped for a probe's, in a folder that holds the database's views.
# Old rule: passes output-only, whose one unclocked pin is the spare's tied clock.
SPARE_VIEW_FAULTS = taken output-only

used-spare-probes-views: spare-check-inputs $(foreach fault,$(SPARE_VIEW_FAULTS),$(SPARE_PROBES)/$(fault).odb)
	$(call spare_probe_runs,views,$(SPARE_VIEW_FAULTS),$(PYTHON_EXE) scripts/check_views.py \
	    --build $(SPARE_CHECK_VIEWS) --threads $(SPARE_CHECK_THREADS) --work $(SPARE_PROBES)/views-$$fault \
	    --fault used-spare --probe-netlist $(SPARE_PROBES)/$$fault.v)
	@$(SPARE_PROBE_VERDICT); \
	verdict taken            views 0 "check_views: PASS" && \
	verdict output-only      views 1 "unclocked pin @/CLK belongs to a spare in use"

used-spare-probes: used-spare-probes-floorplan used-spare-probes-scan used-spare-probes-spares \
    used-spare-probes-views
