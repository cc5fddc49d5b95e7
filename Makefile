# ------------------------------------------------------------------
# Makefile   Implementation stages of the sie hard macro
# ------------------------------------------------------------------

THREADS   ?= 6
ACC_LANES ?= 2

# CI builds in its own folder and places in the fast mode (flow/place.tcl)
ifneq ($(filter ci,$(MAKECMDGOALS)),)
FLOW_BUILD ?= build/ci
PLACE_MODE ?= fast
endif
export PLACE_MODE ?= timing

# A one-lane build keeps its own folder
export FLOW_HOME  ?= /opt/orfs/flow
export FLOW_BUILD ?= $(if $(filter 1,$(ACC_LANES)),build/flow/lanes1,build/flow)

OPENROAD = openroad -threads $(THREADS) -no_init -exit

# Hand-off views: layout, abstract, netlist, Liberty and parasitics by corner, constraints by mode
VIEW_DIR = $(FLOW_BUILD)/views
VIEWS    = $(addprefix $(VIEW_DIR)/,sie.gds sie.lef sie.v \
               $(foreach corner,ss tt ff,sie_$(corner).lib sie_$(corner).spef) \
               $(foreach mode,func shift,sie_$(mode).sdc))

.PHONY: synth floorplan place cts grt route final gds views check-views flow-ci FORCE

synth:     $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_2_pdn.odb
place:     $(FLOW_BUILD)/3_place.odb
cts:       $(FLOW_BUILD)/4_cts.odb
grt:       $(FLOW_BUILD)/5_1_grt.odb
route:     $(FLOW_BUILD)/5_2_route.odb
final:     $(FLOW_BUILD)/6_final.odb
gds:       $(FLOW_BUILD)/6_final.gds
views:     $(VIEWS)
flow-ci:   $(FLOW_BUILD)/3_1_global_place.odb

# ------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and the stamp of the stage before it. It is
# rewritten only when that hash changes, so a stage reruns on a change of content, not of time.
define stamp
@mkdir -p $(@D)
@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/synth.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) flow/config.mk constraints/sie_func.sdc,ACC_LANES=$(ACC_LANES))

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.stamp FORCE
	$(call stamp,$< flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl)

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/floorplan.stamp FORCE
	$(call stamp,$< flow/place.tcl flow/slices.tcl flow/spares.tcl flow/scan_stitch.tcl flow/check_setup.tcl constraints/sie_func.sdc,PLACE_MODE=$(PLACE_MODE))

$(FLOW_BUILD)/repair.stamp: $(FLOW_BUILD)/place.stamp FORCE
	$(call stamp,$< flow/repair.tcl)

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/repair.stamp FORCE
	$(call stamp,$< flow/cts.tcl flow/clone_gates.tcl)

$(FLOW_BUILD)/grt.stamp: $(FLOW_BUILD)/cts.stamp FORCE
	$(call stamp,$< flow/grt.tcl flow/sram_clocks.tcl flow/timing_order.tcl)

$(FLOW_BUILD)/droute.stamp: $(FLOW_BUILD)/grt.stamp FORCE
	$(call stamp,$< flow/droute.tcl)

# Delay buffers for hold in the ECO, with their nets routed again (flow/eco.tcl); off by default
export ECO_BUFFERS ?= 0

$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/droute.stamp FORCE
	$(call stamp,$< flow/eco.tcl flow/extract.tcl,ECO_BUFFERS=$(ECO_BUFFERS))

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/eco.stamp FORCE
	$(call stamp,$< flow/final.tcl flow/wire_ends.tcl flow/final_report.tcl)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The platform sets its own list of cells to avoid, so ours goes on the command line. DFFHQx4
# is left out because it has no scan twin, so flops map to DFFHQN.
# The flow's own Makefile names 1_2_yosys.v and 1_2_yosys.sdc as two targets of one rule, so a
# parallel make runs synthesis twice at once in one results folder, and the two runs overwrite
# each other's mem.json (seen in CI under make -j3). Its sub-make therefore runs one job at a time.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs \
    NUM_CORES=$(THREADS) \
    VERILOG_TOP_PARAMS="ACC_LANES $(ACC_LANES)" \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/sie/base

$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/synth.stamp
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

# ------------------------------------------------------------------
# Floorplan and power grid
# ------------------------------------------------------------------

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/floorplan.stamp $(FLOW_BUILD)/1_synth.odb
	$(OPENROAD) -log $(FLOW_BUILD)/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_2_pdn.odb: $(FLOW_BUILD)/2_1_floorplan.odb
	$(OPENROAD) -log $(FLOW_BUILD)/2_2_pdn.log flow/pdn.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/place.stamp $(FLOW_BUILD)/2_2_pdn.odb
	$(OPENROAD) -log $(FLOW_BUILD)/3_1_global_place.log flow/place.tcl

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/repair.stamp $(FLOW_BUILD)/3_1_global_place.odb
	$(OPENROAD) -log $(FLOW_BUILD)/3_place.log flow/repair.tcl

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.stamp $(FLOW_BUILD)/3_place.odb
	$(OPENROAD) -log $(FLOW_BUILD)/4_cts.log flow/cts.tcl

# ------------------------------------------------------------------
# Routing, ECO and final database
# ------------------------------------------------------------------

ROUTE_THREADS ?= 12
# Detailed routing runs alone on the machine: memory (35 GB) binds before cores
DROUTE_THREADS ?= 14

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/grt.stamp $(FLOW_BUILD)/4_cts.odb
	openroad -threads $(ROUTE_THREADS) -no_init -exit -log $(FLOW_BUILD)/5_1_grt.log flow/grt.tcl

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/droute.stamp $(FLOW_BUILD)/5_1_grt.odb
	openroad -threads $(DROUTE_THREADS) -no_init -exit -log $(FLOW_BUILD)/5_2_route.log flow/droute.tcl

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/eco.stamp $(FLOW_BUILD)/5_2_route.odb
	openroad -threads $(ROUTE_THREADS) -no_init -exit -log $(FLOW_BUILD)/5_3_eco.log flow/eco.tcl

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/final.stamp $(FLOW_BUILD)/5_3_eco.odb
	$(OPENROAD) -log $(FLOW_BUILD)/6_final.log flow/final.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/6_final_report.log flow/final_report.tcl

# ------------------------------------------------------------------
# GDS and hand-off views
# ------------------------------------------------------------------

ASAP7   = $(FLOW_HOME)/platforms/asap7
KIT_LEF = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
          $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
          $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram_256x64.lef
KIT_GDS = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The layer file names the LEFs relative to the DEF's folder, so both stay in the build folder
$(FLOW_BUILD)/klayout.lyt: $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ASAP7)/KLayout/asap7.lyt --output $@ \
	    --lef-files $(KIT_LEF) --reference-dir $(FLOW_BUILD) \
	    --map-files $(wildcard $(ASAP7)/*map)

# fakeram has no layout, so its cells stay empty in the stream
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sie \
	    -rd in_def=$(FLOW_BUILD)/6_final.def \
	    -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/6_final_gds.log 2>&1

VIEW_WORK = $(FLOW_BUILD)/views.work

$(VIEW_DIR)/sie.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/sie.v: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/6_final.v $@

$(VIEW_DIR)/sie.lef: $(FLOW_BUILD)/6_final.odb flow/abstract.tcl
	@mkdir -p $(@D) $(VIEW_WORK)
	$(OPENROAD) -log $(VIEW_WORK)/abstract.log flow/abstract.tcl

# One session a corner writes both files of that corner
$(VIEW_DIR)/sie_%.lib $(VIEW_DIR)/sie_%.spef: $(FLOW_BUILD)/6_final.odb flow/views.tcl flow/view_libraries.tcl \
        constraints/sie_func.sdc
	@mkdir -p $(@D) $(VIEW_WORK)
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) -log $(VIEW_WORK)/$*.log flow/views.tcl

$(VIEW_DIR)/sie_%.sdc: constraints/sie_%.sdc $(VIEW_DIR)/sie_ss.spef flow/view_sdc.tcl flow/view_libraries.tcl
	@mkdir -p $(@D) $(VIEW_WORK)
	VIEW_MODE=$* $(OPENROAD) -log $(VIEW_WORK)/$*.log flow/view_sdc.tcl

# Each view is read back in a fresh session, then a moved pin, an SDC naming a missing port and
# a fast view holding the slow corner's arcs must each fail the check
CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py --build $(FLOW_BUILD) --threads $(THREADS)

check-views: $(VIEWS)
	$(CHECK_VIEWS) --work $(VIEW_WORK)/check
	for fault in moved-pin missing-port swapped-corner; do \
	    $(CHECK_VIEWS) --work $(VIEW_WORK)/check-$$fault --fault $$fault; \
	    test $$? -eq 1 || exit 1; \
	done

# ------------------------------------------------------------------
# Model, bench and own checks
# ------------------------------------------------------------------

SIGNOFF = signoff run signoff/sie.toml -j $(THREADS)

.PHONY: cases model-test bench function xcheck early check-floorplan spare-probes ci

cases:
	python3 model/gen_cases.py

model-test:
	python3 model/sie_model.py --selftest
	python3 model/sie_model.py --report

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The check must also fail when the resets are left out
xcheck:
	scripts/xcheck.sh
	! scripts/xcheck.sh +no_reset

early: $(FLOW_BUILD)/3_1_global_place.odb
	$(SIGNOFF) --early $(FLOW_BUILD)/3_1_global_place.odb

check-floorplan: $(FLOW_BUILD)/3_1_global_place.odb
	FLOORPLAN_DB=$(FLOW_BUILD)/2_1_floorplan.odb $(OPENROAD) -db $(FLOW_BUILD)/3_1_global_place.odb \
	    scripts/check_floorplan.tcl

# The checks that leave out the spare prefix must still stop on a scan flop without it, which is
# unclocked, on no chain and has its scan enable open
spare-probes: $(FLOW_BUILD)/3_1_global_place.odb
	@mkdir -p $(FLOW_BUILD)/probes
	PROBE_DB=$< PROBE_OUT=$(FLOW_BUILD)/probes/probe_flop.odb $(OPENROAD) scripts/spare_probes.tcl
	! FLOORPLAN_DB=$(FLOW_BUILD)/2_1_floorplan.odb $(OPENROAD) -db $(FLOW_BUILD)/probes/probe_flop.odb \
	    scripts/check_floorplan.tcl > $(FLOW_BUILD)/probes/check_floorplan.log
	grep 'FAIL scan enable of probe_flop' $(FLOW_BUILD)/probes/check_floorplan.log

ci: model-test function xcheck flow-ci early check-floorplan spare-probes

# ------------------------------------------------------------------
# Own checks on the final block
# ------------------------------------------------------------------

CHECKS = $(FLOW_BUILD)/checks

.PHONY: checks scan-flush lockstep clock-report vt-share slice-report utilization feeds signoff pictures slew-margin spares

# Each check is also run once on a broken input, where it must fail
scan-flush: $(FLOW_BUILD)/6_final.odb
	python3 scripts/scan_flush.py $(FLOW_BUILD)/6_final.v --work $(CHECKS)/scan --threads $(THREADS)
	python3 scripts/scan_flush.py $(FLOW_BUILD)/6_final.v --work $(CHECKS)/scan-corrupt --threads $(THREADS) --corrupt
	python3 scripts/scan_flush.py $(FLOW_BUILD)/6_final.v --work $(CHECKS)/scan-unprefixed --unprefixed-spare

# Stands in for the sign-off comparison with the RTL; exit 1 is a failed comparison, 2 a run that
# could not finish, so the corrupted netlist must give exactly 1
lockstep: $(FLOW_BUILD)/6_final.odb
	python3 scripts/lockstep.py $(FLOW_BUILD)/6_final.v --work $(CHECKS)/lockstep --threads $(THREADS)
	python3 scripts/lockstep.py $(FLOW_BUILD)/6_final.v --work $(CHECKS)/lockstep-corrupt --threads $(THREADS) --corrupt; \
	    test $$? -eq 1

clock-report: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(CHECKS)
	for corner in SS FF; do \
	    CLOCK_DB=$(FLOW_BUILD)/6_final.odb CLOCK_SPEF=$(FLOW_BUILD)/6_final.spef CLOCK_CORNER=$$corner \
	    CLOCK_OUT=$(CHECKS)/clock_$$corner.txt $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done
	! CLOCK_DB=$(FLOW_BUILD)/3_place.odb CLOCK_SPEF=$(FLOW_BUILD)/6_final.spef CLOCK_CORNER=SS \
	    CLOCK_OUT=$(CHECKS)/clock_unbuilt.txt $(OPENROAD) scripts/clock_report.tcl

vt-share: $(FLOW_BUILD)/6_final.odb
	python3 scripts/vt_share.py $(FLOW_BUILD)/6_final.v
	! python3 scripts/vt_share.py $(FLOW_BUILD)/6_final.v --slvt-limit 1

slice-report: $(FLOW_BUILD)/6_final.odb
	$(OPENROAD) -db $(FLOW_BUILD)/6_final.odb scripts/slice_report.tcl

utilization: $(FLOW_BUILD)/6_final.odb
	UTIL_DB=$(FLOW_BUILD)/6_final.odb $(OPENROAD) scripts/utilization.tcl
	! UTIL_DB=$(FLOW_BUILD)/1_synth.odb $(OPENROAD) scripts/utilization.tcl

# The feed points are committed, so that sign-off reads them without a build
feeds: $(FLOW_BUILD)/6_final.odb
	FEEDS_DB=$(FLOW_BUILD)/6_final.odb FEEDS_OUT=signoff/sie.feeds.toml openroad -python -exit scripts/ir_feeds.py
	! FEEDS_DB=$(FLOW_BUILD)/2_1_floorplan.odb FEEDS_OUT=$(CHECKS)/feeds_bad.toml openroad -python -exit scripts/ir_feeds.py

# Release 1.1 goal: worst slew at most 0.304 ns at SS, TT and FF in both modes; a bound of
# 0.2 ns, which the block does not meet, must fail
SLEW_BOUND_NS ?= 0.304

slew-margin: $(FLOW_BUILD)/6_final.odb
	for mode in func shift; do \
	    SLEW_DB=$(FLOW_BUILD)/6_final.odb SLEW_SPEF=$(FLOW_BUILD)/6_final.spef SLEW_MODE=$$mode \
	    SLEW_BOUND_NS=$(SLEW_BOUND_NS) $(OPENROAD) scripts/slew_margin.tcl || exit 1; \
	done
	! SLEW_DB=$(FLOW_BUILD)/6_final.odb SLEW_SPEF=$(FLOW_BUILD)/6_final.spef SLEW_MODE=func \
	    SLEW_BOUND_NS=0.2 $(OPENROAD) scripts/slew_margin.tcl

# Spare cells of the plan: 88 clusters, every logic cell within 25 um of a cluster centre. The
# broken copy must print each miss that was made in it, so that a crash is not taken for its failure.
SPARE_CLUSTERS ?= 88
SPARE_BOUND_UM ?= 25
SPARES = openroad -python -no_init -exit scripts/spares.py --clusters $(SPARE_CLUSTERS) --bound $(SPARE_BOUND_UM)

spares: $(FLOW_BUILD)/6_final.odb
	$(SPARES) --db $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(CHECKS)/spares
	openroad -python -no_init -exit scripts/spares_break.py --db $(FLOW_BUILD)/6_final.odb \
	    --out $(CHECKS)/spares/broken.odb --expected $(CHECKS)/spares/expected.txt
	! $(SPARES) --db $(CHECKS)/spares/broken.odb > $(CHECKS)/spares/broken.txt
	! grep -v -x -F -f $(CHECKS)/spares/broken.txt $(CHECKS)/spares/expected.txt

checks: scan-flush lockstep clock-report vt-share slice-report utilization xcheck slew-margin spares

# The README's pictures, committed: cells by unit, and the routed metal
pictures: $(FLOW_BUILD)/6_final.gds
	LAYOUT_DB=$(FLOW_BUILD)/6_final.odb LAYOUT_PNG=doc/layout.png openroad -python -exit scripts/layout_picture.py
	PICTURE_GDS=$(FLOW_BUILD)/6_final.gds PICTURE_PNG=doc/routed.png $(PYTHON_EXE) scripts/routed_picture.py

# ------------------------------------------------------------------
# Whole sign-off from a clean checkout
# ------------------------------------------------------------------

# The sign-off run reads the final database, netlist and GDS only, so under make -j it runs beside
# the views and the own checks; SIGNOFF_THREADS sets how many of its items run at once
SIGNOFF_THREADS ?= $(THREADS)

.PHONY: signoff-run

# The release is the final database with one metal-only change: a spare inverter pair on the
# path from scan_in[6] to its chain head u_chol_tile/partial_re[56], whose hold at FF was +4.44 ps
# at sign-off, under the 5 ps goal, where the ECO found no cell to slow (run 031). The net name
# comes from the flow's repair, and the stage fails if that net is not the one the plan names.
RELEASE_BUILD  ?= build/release
RELEASE_SPARES  = spare_c29_inv1 spare_c29_inv2
RELEASE_NET     = net12272
RELEASE_DRIVER  = hold12273/Y
RELEASE_INPUTS  = 1_synth.v 1_synth.odb 2_1_floorplan.odb 3_place.odb

.PHONY: release

release: $(RELEASE_BUILD)/release.done

$(RELEASE_BUILD)/release.done: $(FLOW_BUILD)/6_final.gds FORCE
	$(MAKE) --no-print-directory metal-eco ECO_BUILD=$(RELEASE_BUILD) ECO_START=$(FLOW_BUILD)/6_final.odb \
	    ECO_START_SPEF=$(FLOW_BUILD)/6_final.spef \
	    ECO_SPARES="$(RELEASE_SPARES)" ECO_NET=$(RELEASE_NET)
	grep -q "metal_eco: net $(RELEASE_NET), driver $(RELEASE_DRIVER) " $(RELEASE_BUILD)/metal_eco.log
	for file in $(RELEASE_INPUTS); do cmp -s $(FLOW_BUILD)/$$file $(RELEASE_BUILD)/$$file || \
	    cp $(FLOW_BUILD)/$$file $(RELEASE_BUILD)/$$file; done
	touch $@

# The sign-off, views and own checks read the release folder, whose final database the metal-only
# stage has made
signoff: $(RELEASE_BUILD)/release.done
	$(MAKE) --no-print-directory FLOW_BUILD=$(RELEASE_BUILD) -o $(RELEASE_BUILD)/6_final.odb \
	    -o $(RELEASE_BUILD)/6_final.gds signoff-run $(subst $(FLOW_BUILD),$(RELEASE_BUILD),$(VIEWS)) \
	    checks check-views

signoff-run: $(FLOW_BUILD)/6_final.gds
	signoff run signoff/sie.toml -j $(SIGNOFF_THREADS) -D flow=$(patsubst build/%,%,$(FLOW_BUILD)) \
	    --out build/signoff/sie

# ------------------------------------------------------------------
# Metal-only change on a released final database
# ------------------------------------------------------------------

# Not part of make signoff or CI; ECO_START names the released database
include flow/metal_eco.mk
include eco/checks.mk
