# ------------------------------------------------------------------
# eco1.mk   Release 1.3 change: patched copy and its synthesis
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Patched copies of the frozen sources
# ------------------------------------------------------------------

# A copy holds the frozen RTL, testbench, model and cases with a patch applied. The patch must
# apply exactly (no fuzz, no offset of context), so a frozen source that moves under it fails here.
ECO1       = build/eco1
ECO1_TRIAL = build/eco1trial
ECO_FROZEN = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*))

define eco_copy
$(1)/src/applied: $(2) $(3) $(ECO_FROZEN)
	rm -rf $(1)/src
	mkdir -p $(1)/src/tests
	cp -r rtl tb model $(1)/src/
	cp -r tests/cases $(1)/src/tests/
	$(if $(3),cp $(3) $(1)/src/tests/cases/)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1)/src < $(2)
	touch $$@
endef

$(eval $(call eco_copy,$(ECO1),eco/eco1.patch,$(wildcard eco/cases/*)))
$(eval $(call eco_copy,$(ECO1_TRIAL),eco/trial_one_register.patch,))

# ------------------------------------------------------------------
# Synthesis of a patched copy, with the flow's own settings
# ------------------------------------------------------------------

define eco_synth
$(1)/synth.stamp: $(1)/src/applied FORCE
	$$(call stamp,$$(sort $$(wildcard $(1)/src/rtl/*.sv)) flow/config.mk constraints/sie_func.sdc,ACC_LANES=$$(ACC_LANES))

$(1)/1_synth.v: $(1)/synth.stamp
	$$(ORFS) WORK_HOME=$$(CURDIR)/$(1)/orfs VERILOG_FILES="$$(abspath $$(sort $$(wildcard $(1)/src/rtl/*.sv)))" clean_synth
	$$(ORFS) WORK_HOME=$$(CURDIR)/$(1)/orfs VERILOG_FILES="$$(abspath $$(sort $$(wildcard $(1)/src/rtl/*.sv)))" synth
	cp $(1)/orfs/results/asap7/sie/base/1_2_yosys.v $$@
endef

$(eval $(call eco_synth,$(ECO1)))
$(eval $(call eco_synth,$(ECO1_TRIAL)))

.PHONY: eco1-src eco1-synth eco1-trial-synth
eco1-src:         $(ECO1)/src/applied
eco1-synth:       $(ECO1)/1_synth.v
eco1-trial-synth: $(ECO1_TRIAL)/1_synth.v

# ------------------------------------------------------------------
# Patch against release 1.2's final netlist
# ------------------------------------------------------------------

# The base is the build folder of release 1.2; a copy of it elsewhere can stand in
ECO1_BASE   ?= $(FLOW_BUILD)
ECO1_LIB     = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(foreach kind,AO INVBUF OA SIMPLE,$(ECO1_LIB)/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_*.lib.gz)) \
                   $(ECO1_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
               $(ECO1_LIB)/fakeram_256x128.lib $(ECO1_LIB)/fakeram_256x64.lib
ECO1_SPARE_LIBERTY = $(foreach kind,AO INVBUF SIMPLE OA,$(wildcard $(ECO1_LIB)/asap7sc7p5t_$(kind)_RVT_SS_nldm_*.lib.gz))

ECO1_THREADS  ?= 4
# A later first routing round resumes a stopped stage with its keep-outs (flow/metal_eco_rounds.sh)
ECO1_FIRST_ROUND ?= 1
# 1 writes the spares, clocks and chain places that the edit takes into the plan; the committed
# plan is then checked on every later run
ECO1_WRITE_PLAN ?= 0
ECO1_OPENROAD  = openroad -threads $(ECO1_THREADS) -no_init -exit

define eco_stage
# The patched synthesis keeps its modules; the patch is found on a flat copy
$(1)/flat.v: $(1)/1_synth.v
	{ $$(foreach lib,$$(ECO1_LIBERTY),echo 'read_liberty -lib $$(lib)';) \
	  echo 'read_verilog $$<'; echo 'hierarchy -top sie'; echo 'setattr -mod -unset keep_hierarchy *'; \
	  echo 'flatten'; echo 'opt_clean -purge'; echo 'write_verilog -noattr $$@'; } > $(1)/flat.ys
	TMPDIR=/tmp yosys -q -s $(1)/flat.ys -l $(1)/flat.log > /dev/null

$(1)/map/patch.json: $(1)/flat.v $$(ECO1_BASE)/6_final.v scripts/eco_map.py $(filter %.py %.tsv %mirrors.json,$(2))
	@mkdir -p $$(@D)
	python3 scripts/eco_map.py --old $$(ECO1_BASE)/6_final.v --new $(1)/flat.v \
	    --liberty $$(ECO1_LIBERTY) $(2) --out $$(@D) > $$(@D)/eco_map.log 2>&1; \
	    status=$$$$?; grep -v "changed  \|removed  " $$(@D)/eco_map.log; test $$$$status -eq 0

# The patch is mapped onto the spare kinds alone
$(1)/map/patch_mapped.v: $(1)/map/patch.json scripts/spare_liberty.py
	python3 scripts/spare_liberty.py $(1)/map/spare_ss.lib $$(ECO1_SPARE_LIBERTY)
	{ echo 'read_liberty -lib $(1)/map/spare_ss.lib'; echo 'read_verilog $(1)/map/patch.v'; echo 'synth -top eco_patch -flatten'; \
	  echo 'abc -liberty $(1)/map/spare_ss.lib'; echo 'opt_clean -purge'; \
	  echo 'stat -liberty $(1)/map/spare_ss.lib'; echo 'write_verilog -noattr $$@'; } > $(1)/map/remap.ys
	TMPDIR=/tmp yosys -q -s $(1)/map/remap.ys -l $(1)/map/remap.log > /dev/null

# ------------------------------------------------------------------
# Metal-only stage on release 1.2's final database
# ------------------------------------------------------------------

$(1)/start.odb: $$(ECO1_BASE)/6_final.odb
	@mkdir -p $$(@D)
	cp $$< $$@
	cp $$(ECO1_BASE)/6_final.spef $(1)/start.spef
	ECO_DB=$$@ ECO_DEF=$(1)/start.def $$(ECO1_OPENROAD) -log $(1)/start_def.log flow/eco1_def.tcl

$(1)/metal_eco_patched.def: $(1)/start.odb $(1)/map/patch_mapped.v flow/eco1_edit.py $(3)
	ECO_BUILD=$(1) ECO_PLAN=$(3) ECO_CHAINS=$$(ECO1_BASE)/scan_chains.txt ECO_WRITE_PLAN=$$(ECO1_WRITE_PLAN) openroad -python -no_init -exit flow/eco1_edit.py \
	    > $(1)/metal_eco_edit.log 2>&1; status=$$$$?; cat $(1)/metal_eco_edit.log; test $$$$status -eq 0
	ECO_DB=$(1)/metal_eco_patched.odb ECO_DEF=$$@ $$(ECO1_OPENROAD) -log $(1)/patched_def.log flow/eco1_def.tcl

$(1)/6_final.odb: $(1)/metal_eco_patched.def flow/metal_eco_rounds.sh flow/metal_eco_route.tcl \
        scripts/def_splice.py flow/metal_eco_final.tcl scripts/def_wires.py flow/metal_eco_check.tcl
	ECO_BUILD=$(1) ECO_OPENROAD="$$(ECO1_OPENROAD)" ECO_ROUNDS=6 ECO_FIRST_ROUND=$$(ECO1_FIRST_ROUND) flow/metal_eco_rounds.sh

# Every net but the changed ones keeps release 1.2's wiring
$(1)/metal_eco_wires.txt: $(1)/6_final.odb scripts/def_wires.py
	python3 scripts/def_wires.py $(1)/start.def $(1)/6_final.def \
	    --changed $(1)/metal_eco_nets.txt > $$@.new; status=$$$$?; cat $$@.new; \
	    test $$$$status -eq 0 && mv $$@.new $$@

$(1)/klayout.lyt: $(1)/6_final.odb
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $$(ASAP7)/KLayout/asap7.lyt --output $$@ \
	    --lef-files $$(KIT_LEF) --reference-dir $(1) \
	    --map-files $$(wildcard $$(ASAP7)/*map)

# A warning other than the two expected ones fails the stream: a DEF streamed from another folder
# loses its signal vias with warnings only
$(1)/6_final.gds: $(1)/6_final.odb $(1)/klayout.lyt $(1)/metal_eco_wires.txt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sie \
	    -rd in_def=$(1)/6_final.def \
	    -rd in_files="$$(KIT_GDS)" -rd seal_file="" \
	    -rd out_file=$(1)/6_final.tmp.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	    -r $$(FLOW_HOME)/util/def2stream.py > $(1)/6_final_gds.log 2>&1
	! grep -i "warn" $(1)/6_final_gds.log | grep -v "DEF UNITS\|GDS_ALLOW_EMPTY"
	mv $(1)/6_final.tmp.gds $$@

endef

# The change's leaves are taken, among equal nets of release 1.2, where a new load costs least
# (scripts/eco_taps.tcl on the base database, SS, functional mode)
$(ECO1)/map/taps.tsv: $(ECO1_BASE)/6_final.odb scripts/eco_taps.tcl
	@mkdir -p $(@D)
	TAPS_DB=$(ECO1_BASE)/6_final.odb TAPS_SPEF=$(ECO1_BASE)/6_final.spef TAPS_OUT=$@ \
	    $(ECO1_OPENROAD) -log $(ECO1)/map/taps.log scripts/eco_taps.tcl

# The plan's mirrors, rewritten only when they change, since the edit rewrites the plan itself
$(ECO1)/map/mirrors.json: eco/eco1_plan.json FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json,sys; print(json.dumps({"mirrors": json.load(open("eco/eco1_plan.json"))["mirrors"]}, indent=1, sort_keys=True))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call eco_stage,$(ECO1),--cones eco/eco1_cones.py --taps $(ECO1)/map/taps.tsv --plan $(ECO1)/map/mirrors.json,eco/eco1_plan.json))
$(eval $(call eco_stage,$(ECO1_TRIAL),,eco/trial_one_register_plan.json))

.PHONY: eco1-map eco1 eco1-signoff-run eco1-tail-probe
eco1-map: $(ECO1)/map/patch_mapped.v
eco1:     $(ECO1)/6_final.gds

eco1-signoff-run: $(ECO1)/6_final.gds
	signoff run signoff/sie_eco1.toml -j $(SIGNOFF_THREADS) -D base=$(patsubst build/%,%,$(ECO1_BASE)) \
	    --out build/signoff/sie_eco1

# ------------------------------------------------------------------
# Hand-off views of the change, written as the release's are
# ------------------------------------------------------------------

ECO1_VIEW_DIR  = $(ECO1)/views
ECO1_VIEW_WORK = $(ECO1)/views.work
ECO1_VIEWS     = $(addprefix $(ECO1_VIEW_DIR)/,sie.gds sie.lef sie.v \
                     $(foreach corner,ss tt ff,sie_$(corner).lib sie_$(corner).spef) \
                     $(foreach mode,func shift,sie_$(mode).sdc))

$(ECO1_VIEW_DIR)/sie.gds: $(ECO1)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_VIEW_DIR)/sie.v: $(ECO1)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO1)/6_final.v $@

$(ECO1_VIEW_DIR)/sie.lef: $(ECO1)/6_final.odb flow/abstract.tcl
	@mkdir -p $(@D) $(ECO1_VIEW_WORK)
	FLOW_BUILD=$(ECO1) $(OPENROAD) -log $(ECO1_VIEW_WORK)/abstract.log flow/abstract.tcl

# One session a corner writes both files of that corner
$(ECO1_VIEW_DIR)/sie_%.lib $(ECO1_VIEW_DIR)/sie_%.spef: $(ECO1)/6_final.odb flow/views.tcl \
        flow/view_libraries.tcl constraints/sie_func.sdc
	@mkdir -p $(@D) $(ECO1_VIEW_WORK)
	FLOW_BUILD=$(ECO1) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) -log $(ECO1_VIEW_WORK)/$*.log flow/views.tcl

$(ECO1_VIEW_DIR)/sie_%.sdc: constraints/sie_%.sdc $(ECO1_VIEW_DIR)/sie_ss.spef flow/view_sdc.tcl flow/view_libraries.tcl
	@mkdir -p $(@D) $(ECO1_VIEW_WORK)
	FLOW_BUILD=$(ECO1) VIEW_MODE=$* $(OPENROAD) -log $(ECO1_VIEW_WORK)/$*.log flow/view_sdc.tcl

ECO1_CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py --build $(ECO1) --threads $(THREADS)

.PHONY: eco1-views eco1-check-views
eco1-views: $(ECO1_VIEWS)

eco1-check-views: $(ECO1_VIEWS)
	$(ECO1_CHECK_VIEWS) --work $(ECO1_VIEW_WORK)/check
	for fault in moved-pin missing-port swapped-corner; do \
	    $(ECO1_CHECK_VIEWS) --work $(ECO1_VIEW_WORK)/check-$$fault --fault $$fault; \
	    test $$? -eq 1 || exit 1; \
	done

# ------------------------------------------------------------------
# Own checks on the change's database
# ------------------------------------------------------------------

ECO1_CHECKS = $(ECO1)/checks

.PHONY: eco1-checks eco1-scan-flush eco1-lockstep eco1-clock-report eco1-slice-report eco1-slew-margin \
        eco1-spares eco1-paths

eco1-scan-flush: $(ECO1)/6_final.gds
	python3 scripts/scan_flush.py $(ECO1)/6_final.v --work $(ECO1_CHECKS)/scan --threads $(THREADS)
	python3 scripts/scan_flush.py $(ECO1)/6_final.v --work $(ECO1_CHECKS)/scan-corrupt --threads $(THREADS) --corrupt

eco1-lockstep: $(ECO1)/6_final.gds $(ECO1)/src/applied
	python3 scripts/lockstep.py $(ECO1)/6_final.v --design eco/design.json --work $(ECO1_CHECKS)/lockstep \
	    --threads $(THREADS)
	python3 scripts/lockstep.py $(ECO1)/6_final.v --design eco/design.json \
	    --work $(ECO1_CHECKS)/lockstep-corrupt --threads $(THREADS) --corrupt; test $$? -eq 1

eco1-clock-report: $(ECO1)/6_final.gds
	@mkdir -p $(ECO1_CHECKS)
	for corner in SS FF; do \
	    CLOCK_DB=$(ECO1)/6_final.odb CLOCK_SPEF=$(ECO1)/6_final.spef CLOCK_CORNER=$$corner \
	    CLOCK_OUT=$(ECO1_CHECKS)/clock_$$corner.txt $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done

eco1-slice-report: $(ECO1)/6_final.gds
	$(OPENROAD) -db $(ECO1)/6_final.odb scripts/slice_report.tcl

eco1-slew-margin: $(ECO1)/6_final.gds
	for mode in func shift; do \
	    SLEW_DB=$(ECO1)/6_final.odb SLEW_SPEF=$(ECO1)/6_final.spef SLEW_MODE=$$mode \
	    SLEW_BOUND_NS=$(SLEW_BOUND_NS) $(OPENROAD) scripts/slew_margin.tcl || exit 1; \
	done

# The chains of the change may differ by 5 flops (runs/028_release_1_3.rst, "Plan of the change")
eco1-spares: $(ECO1)/6_final.gds $(ECO1_VIEWS)
	CHAIN_SPREAD=5 $(MAKE) --no-print-directory spare-checks used-spare-probes SPARE_CHECK_DB=$(ECO1)/6_final.odb \
	    SPARE_CHECK_FLOORPLAN=$(ECO1_BASE)/2_1_floorplan.odb SPARE_CHECK_WORK=$(ECO1_CHECKS)/spares

# Setup at SS and hold at FF in both modes on the pins that the change joined
eco1-paths: $(ECO1)/6_final.gds
	@mkdir -p $(ECO1_CHECKS)
	for mode in func shift; do for corner in SS FF; do \
	    PATHS_DB=$(ECO1)/6_final.odb PATHS_SPEF=$(ECO1)/6_final.spef PATHS_MODE=$$mode PATHS_CORNER=$$corner \
	    PATHS_PINS="$$(python3 -c 'import json; t=json.load(open("$(ECO1)/metal_eco_taken.json")); print(" ".join(r["spare"] + p for r in t["registers"].values() for p in ("/D", "/SI")))')" \
	    $(OPENROAD) -log $(ECO1_CHECKS)/paths_$${mode}_$$corner.log scripts/eco1_paths.tcl || exit 1; \
	done; done

# The written tail with the real part's select fed by the carry on both terms must fail the map
eco1-tail-probe: $(ECO1)/map/patch.json
	@mkdir -p $(ECO1)/tail-probe
	sed 's/"B1": "re_carry15_n"/"B1": "re_carry15"/' eco/eco1_cones.py > $(ECO1)/tail-probe/cones.py
	! cmp -s eco/eco1_cones.py $(ECO1)/tail-probe/cones.py
	! python3 scripts/eco_map.py --old $(ECO1_BASE)/6_final.v --new $(ECO1)/flat.v --liberty $(ECO1_LIBERTY) \
	    --cones $(ECO1)/tail-probe/cones.py --taps $(ECO1)/map/taps.tsv --plan $(ECO1)/map/mirrors.json \
	    --out $(ECO1)/tail-probe > $(ECO1)/tail-probe/eco_map.log 2>&1
	grep "the tail differs from the new netlist's next state" $(ECO1)/tail-probe/eco_map.log

eco1-checks: eco1-tail-probe eco1-plan-probe eco1-scan-flush eco1-lockstep eco1-clock-report eco1-slice-report eco1-slew-margin eco1-spares eco1-paths

# The edit must stop when the netlist would take a clock leaf other than the plan's
.PHONY: eco1-plan-probe
eco1-plan-probe: $(ECO1)/start.odb $(ECO1)/map/patch_mapped.v
	@mkdir -p $(ECO1)/plan-probe
	ln -sfn ../map $(ECO1)/plan-probe/map
	ln -sfn ../start.odb $(ECO1)/plan-probe/start.odb
	python3 -c 'import json; p = json.load(open("eco/eco1_plan.json")); \
	    r = next(iter(p["taken"]["registers"].values())); r["clock"] = r["clock"] + "_other"; \
	    json.dump(p, open("$(ECO1)/plan-probe/plan.json", "w"))'
	! ECO_BUILD=$(ECO1)/plan-probe ECO_PLAN=$(ECO1)/plan-probe/plan.json ECO_CHAINS=$(ECO1_BASE)/scan_chains.txt \
	    openroad -python -no_init -exit flow/eco1_edit.py > $(ECO1)/plan-probe/edit.log 2>&1
	grep 'FAIL the spares, clocks' $(ECO1)/plan-probe/edit.log
