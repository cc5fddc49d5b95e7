# ------------------------------------------------------------------
# metal_eco.mk   Metal-only spare ECO from a final database
# ------------------------------------------------------------------

# Included by the Makefile, or run alone: make -f flow/metal_eco.mk metal-eco ECO_SPARES="..."
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME

ECO_BUILD       ?= build/ecotrial
# The start has no default: a call without it would copy another database over the trial's start
ECO_START       ?=
ECO_START_SPEF  ?= $(basename $(ECO_START)).spef
ECO_THREADS     ?= 4
# Rounds of scratch routing and checking before the stage gives up
ECO_ROUNDS      ?= 4
# Two spare inverters of one cluster, by name; the net is chosen by flow/metal_eco.tcl unless given
ECO_SPARES      ?=
ECO_NET         ?=
export ECO_BUILD ECO_START_SPEF ECO_SPARES ECO_NET

ECO_OPENROAD = openroad -threads $(ECO_THREADS) -no_init -exit
ECO_ASAP7    = $(FLOW_HOME)/platforms/asap7
ECO_LEF      = $(ECO_ASAP7)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(ECO_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ECO_ASAP7)/lef/fakeram_256x128.lef $(ECO_ASAP7)/lef/fakeram_256x64.lef
ECO_GDS      = $(foreach vt,L R SL,$(ECO_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: metal-eco metal-eco-standin metal-eco-fault metal-eco-signoff-frozen metal-eco-signoff FORCE

metal-eco: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/metal_eco_wires.txt

# ------------------------------------------------------------------
# Start database and settings
# ------------------------------------------------------------------

# The start is copied only when its content differs, so that a new start reruns the stage
ECO_NEEDS_START = $(if $(ECO_START),,$(error ECO_START must name the released final database))

$(ECO_BUILD)/start.odb: FORCE
	$(ECO_NEEDS_START)@mkdir -p $(@D)
	@cmp -s $(ECO_START) $@ || { echo "cp $(ECO_START) $@"; cp $(ECO_START) $@; }

$(ECO_BUILD)/metal_eco.settings: FORCE
	$(ECO_NEEDS_START)@mkdir -p $(@D)
	@echo 'ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) ECO_SPARES=$(ECO_SPARES) ECO_NET=$(ECO_NET)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------
# Netlist edit, routing of the changed nets, final database
# ------------------------------------------------------------------

$(ECO_BUILD)/metal_eco_patched.def: $(ECO_BUILD)/start.odb $(ECO_BUILD)/metal_eco.settings flow/metal_eco.tcl
	$(ECO_OPENROAD) -log $(ECO_BUILD)/metal_eco.log flow/metal_eco.tcl

# Routing rounds: scratch routing, splice, database, and the router's checker around the changed
# nets, whose markers become keep-outs for the next round (flow/metal_eco_rounds.sh)
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/metal_eco_patched.def flow/metal_eco_rounds.sh flow/metal_eco_route.tcl \
        scripts/def_splice.py flow/metal_eco_final.tcl scripts/def_wires.py flow/metal_eco_check.tcl
	ECO_OPENROAD="$(ECO_OPENROAD)" ECO_ROUNDS=$(ECO_ROUNDS) flow/metal_eco_rounds.sh

# Every net but the changed ones keeps the start's wiring
$(ECO_BUILD)/metal_eco_wires.txt: $(ECO_BUILD)/6_final.odb scripts/def_wires.py
	python3 scripts/def_wires.py $(ECO_BUILD)/start.def $(ECO_BUILD)/6_final.def \
	    --changed $(ECO_BUILD)/metal_eco_nets.txt > $@.new; status=$$?; cat $@.new; \
	    test $$status -eq 0 && mv $@.new $@

# ------------------------------------------------------------------
# GDS, streamed as the Makefile streams the release
# ------------------------------------------------------------------

# The layer file names the LEFs relative to the DEF's folder, so both stay in the trial folder.
# A DEF streamed from another folder loses its signal vias with warnings only, so a warning
# other than the two expected ones fails the step.
$(ECO_BUILD)/klayout.lyt: $(ECO_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ECO_ASAP7)/KLayout/asap7.lyt --output $@ \
	    --lef-files $(ECO_LEF) --reference-dir $(ECO_BUILD) \
	    --map-files $(wildcard $(ECO_ASAP7)/*map)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sie \
	    -rd in_def=$(ECO_BUILD)/6_final.def \
	    -rd in_files="$(ECO_GDS)" -rd seal_file="" \
	    -rd out_file=$(ECO_BUILD)/6_final.tmp.gds -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/6_final_gds.log 2>&1
	! grep -i "warn" $(ECO_BUILD)/6_final_gds.log | grep -v "DEF UNITS\|GDS_ALLOW_EMPTY"
	mv $(ECO_BUILD)/6_final.tmp.gds $@

# ------------------------------------------------------------------
# Fault for the wire comparison
# ------------------------------------------------------------------

# One more net is routed again beside the changed ones, and the comparison must fail (exit 1)
metal-eco-fault: $(ECO_BUILD)/metal_eco_patched.def
	ln -sf metal_eco_patched.def $(ECO_BUILD)/metal_eco_fault_patched.def
	ln -sf metal_eco_nets.txt $(ECO_BUILD)/metal_eco_fault_nets.txt
	ECO_STAGE=metal_eco_fault ECO_FAULT=1 $(ECO_OPENROAD) -log $(ECO_BUILD)/metal_eco_fault_route.log \
	    flow/metal_eco_route.tcl
	python3 scripts/def_splice.py $< $(ECO_BUILD)/metal_eco_fault_routed.def \
	    $(ECO_BUILD)/metal_eco_fault_routed_nets.txt $(ECO_BUILD)/metal_eco_fault_spliced.def
	python3 scripts/def_wires.py $(ECO_BUILD)/start.def $(ECO_BUILD)/metal_eco_fault_spliced.def \
	    --changed $(ECO_BUILD)/metal_eco_nets.txt; test $$? -eq 1

# ------------------------------------------------------------------
# Sign-off of the trial
# ------------------------------------------------------------------

ECO_SIGNOFF = signoff run signoff/trial_metal_eco.toml -j $(ECO_THREADS) \
    -D trial=$(patsubst build/%,%,$(ECO_BUILD))

metal-eco-signoff-frozen: metal-eco
	$(ECO_SIGNOFF) --only frozen,equiv,structure,placement,grid,routing,drc,lvs,parasitics,slack \
	    --out $(ECO_BUILD)/signoff_frozen

metal-eco-signoff: metal-eco
	$(ECO_SIGNOFF) --out $(ECO_BUILD)/signoff

# ------------------------------------------------------------------
# Development stand-in start
# ------------------------------------------------------------------

# DEVELOPMENT ONLY: release 1.1 with one spare cluster put over filler after routing
# (flow/metal_eco_prep.tcl). Run the stage on it with
#   make -f flow/metal_eco.mk metal-eco ECO_START=build/ecotrial/dev_standin_start.odb \
#       ECO_SPARES="spare_c99_inv1 spare_c99_inv2"
ECO_RELEASE_DB ?= build/flow/6_final.odb
export ECO_RELEASE_DB

metal-eco-standin: $(ECO_BUILD)/dev_standin_start.odb

$(ECO_BUILD)/dev_standin_start.odb: $(ECO_RELEASE_DB) flow/metal_eco_prep.tcl flow/metal_eco_route.tcl \
        scripts/def_splice.py flow/metal_eco_final.tcl
	@mkdir -p $(@D)
	$(ECO_OPENROAD) -log $(ECO_BUILD)/dev_standin_prep.log flow/metal_eco_prep.tcl
	ECO_STAGE=dev_standin $(ECO_OPENROAD) -log $(ECO_BUILD)/dev_standin_route.log flow/metal_eco_route.tcl
	python3 scripts/def_splice.py $(ECO_BUILD)/dev_standin_patched.def $(ECO_BUILD)/dev_standin_routed.def \
	    $(ECO_BUILD)/dev_standin_routed_nets.txt $(ECO_BUILD)/dev_standin_spliced.def
	ECO_STAGE=dev_standin ECO_OUT=dev_standin_start $(ECO_OPENROAD) -log $(ECO_BUILD)/dev_standin_final.log \
	    flow/metal_eco_final.tcl

# ------------------------------------------------------------------
# Picture of the change
# ------------------------------------------------------------------

.PHONY: metal-eco-picture
# Drawn from a finished trial folder only; it does not call the stage
metal-eco-picture:
	test -f $(ECO_BUILD)/6_final.odb
	ECO_PICTURE=$(ECO_BUILD)/metal_eco.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/eco_picture.tcl
