THREADS ?= 8
FLOW_DIR ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS FLOW_DIR PLATFORM_DIR

ENGINE := $(FLOW_DIR)/denc_engine
SLICE := $(FLOW_DIR)/denc_slice

RTL_denc_engine ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
RTL_denc_slice ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/engine/*.sv))

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,fakeram7_128x64 fakeram7_256x256 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
LEFS_denc_engine :=
LEFS_denc_slice := $(abspath $(ENGINE)/views/denc_engine.lef)
# clock padding sessions after global route, whose sources count only where a level sets eco_steps
ECO_denc_engine :=
ECO_denc_slice := flow/eco.tcl flow/eco.sh
GDS_denc_engine :=
GDS_denc_slice := $(ENGINE)/final.gds

VIEWS_denc_engine :=
VIEWS_denc_slice := $(ENGINE)/reports/scan_chains.tsv $(ENGINE)/views/denc_engine.lef $(foreach corner,slow typical fast,$(ENGINE)/views/denc_engine_$(corner).lib)

SETTINGS_synth := flow/settings/$$*/synth.tcl
SETTINGS_floorplan := $(SETTINGS_synth) flow/settings/$$*/floorplan.tcl
SETTINGS_pdn := $(SETTINGS_floorplan) flow/settings/$$*/pdn.tcl
SETTINGS_place := $(SETTINGS_pdn) flow/settings/$$*/place.tcl
SETTINGS_cts := $(SETTINGS_place) flow/settings/$$*/cts.tcl
SETTINGS_route := $(SETTINGS_cts) flow/settings/$$*/route.tcl

.PHONY: signoff engine-cts engine-final slice-final all engine slice synth floorplan pdn place views images ci model cases cases-check clean-engine clean-slice FORCE
all: engine slice
engine: $(ENGINE)/place.odb
engine-cts: $(ENGINE)/cts.odb
engine-final: $(ENGINE)/final.gds
slice-final: $(SLICE)/final.gds
slice: $(SLICE)/place.odb
views: $(VIEWS_denc_slice)

synth: $(ENGINE)/synth.v $(SLICE)/synth.v
floorplan: $(ENGINE)/floorplan.odb $(SLICE)/floorplan.odb
pdn: $(ENGINE)/pdn.odb $(SLICE)/pdn.odb
place: $(ENGINE)/place.odb $(SLICE)/place.odb

.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

# each stage runs again when the content of an input changes: its stamp lists their hashes and is
# rewritten only when that list changes
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

define run
	@echo "$* $(1)"
	@start=$$(date +%s); \
	FLOW_STAGE=$(1) LEVEL=$* LEVEL_DIR=$(@D) RTL="$(RTL_$*)" $(2) > $(@D)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(($$(date +%s) - start)) s status $$status" >> $(@D)/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(@D)/$(1).log; exit $$status; fi
endef

OPENROAD := openroad -exit -no_init -threads $(THREADS)

# synthesis
$(FLOW_DIR)/%/synth.stamp: flow/synth.tcl $(SETTINGS_synth) $$(RTL_$$*) FORCE
	$(stamp)
$(FLOW_DIR)/%/synth.v: $(FLOW_DIR)/%/synth.stamp
	$(call run,synth,yosys -c flow/synth.tcl)

# floorplan, macros, pins and taps
$(FLOW_DIR)/%/floorplan.stamp: flow/floorplan.tcl flow/plan/%.tcl flow/scan/replace.tcl flow/common.tcl flow/sdc/%.sdc $(SETTINGS_floorplan) $(FLOW_DIR)/%/synth.v $$(VIEWS_$$*) FORCE
	$(stamp)
$(FLOW_DIR)/%/floorplan.odb: $(FLOW_DIR)/%/floorplan.stamp
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

# power grid
$(FLOW_DIR)/%/pdn.stamp: flow/pdn.tcl flow/common.tcl $(SETTINGS_pdn) $(FLOW_DIR)/%/floorplan.odb FORCE
	$(stamp)
$(FLOW_DIR)/%/pdn.odb: $(FLOW_DIR)/%/pdn.stamp
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

# placement
$(FLOW_DIR)/%/place.stamp: flow/place.tcl flow/scan/stitch.tcl flow/common.tcl flow/sdc/%.sdc $(SETTINGS_place) $(FLOW_DIR)/%/pdn.odb $$(VIEWS_$$*) FORCE
	$(stamp)
$(FLOW_DIR)/%/place.odb: $(FLOW_DIR)/%/place.stamp
	$(call run,place,$(OPENROAD) flow/place.tcl)

# clock tree, then setup and hold repair with propagated clocks; the slice builds its own structure
CTS_denc_engine := flow/cts.tcl
CTS_denc_slice := flow/slice_tree.tcl
# hold repair sessions after the tree, each with the corners it names
HOLD_SESSIONS_denc_engine := slow,fast
HOLD_SESSIONS_denc_slice := slow fast
$(FLOW_DIR)/%/cts.stamp: flow/cts.tcl $$(CTS_$$*) flow/clock.tcl flow/scan_clocks.tcl flow/hold.tcl flow/common.tcl flow/sdc/%.sdc $(SETTINGS_cts) $(FLOW_DIR)/%/place.odb FORCE
	$(stamp)
$(FLOW_DIR)/%/cts.odb: $(FLOW_DIR)/%/cts.stamp
	$(call run,cts,$(OPENROAD) $(CTS_$*))
	$(call run,cts_scan,$(OPENROAD) flow/scan_clocks.tcl)
	$(call run,cts_shift,sh -c 'for corners in $(HOLD_SESSIONS_$*); do STAGE=cts HOLD_CORNERS=$$corners $(OPENROAD) flow/hold.tcl || exit 1; done')

# global route with repair on its parasitics, detailed route, then fill and the stream
$(FLOW_DIR)/%/grt.stamp: flow/grt.tcl flow/hold.tcl flow/clock.tcl flow/common.tcl flow/sdc/%.sdc $(SETTINGS_route) $$(ECO_$$*) $(FLOW_DIR)/%/cts.odb FORCE
	$(stamp)
$(FLOW_DIR)/%/grt.odb: $(FLOW_DIR)/%/grt.stamp
	$(call run,grt,$(OPENROAD) flow/grt.tcl)
	$(call run,grt_shift,STAGE=grt $(OPENROAD) flow/hold.tcl)
	$(call run,grt_eco,flow/eco.sh "$(OPENROAD)")

$(FLOW_DIR)/%/route.stamp: flow/route.tcl flow/clock.tcl flow/common.tcl $(SETTINGS_route) $(FLOW_DIR)/%/grt.odb FORCE
	$(stamp)
$(FLOW_DIR)/%/route.odb: $(FLOW_DIR)/%/route.stamp
	$(call run,route,$(OPENROAD) flow/route.tcl)

# repair on the routed database, measured after its route in every mode at every corner, then the finish
# (flow/route_eco.sh); the slice's sessions read the engine's hand-off timing views, which its sign-off reads
FINISH_denc_engine := flow/route_eco.sh "$(OPENROAD)"
FINISH_denc_slice = HANDOFF_BLOCKS="$(HANDOFF_BLOCKS_denc_slice)" HANDOFF_DIR=$(HANDOFF_DIR) flow/route_eco.sh "$(OPENROAD)"
ROUTE_ECO := flow/route_eco.sh flow/route_eco.tcl flow/route_close.tcl flow/route_fix.tcl flow/clock_walk.tcl
ROUTE_ECO_denc_engine := $(ROUTE_ECO) flow/sdc/denc_engine.sdc flow/settings/denc_engine/route_eco.tcl
ROUTE_ECO_denc_slice = $(ROUTE_ECO) flow/sdc/denc_slice.sdc flow/settings/denc_slice/route_eco.tcl \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/denc_engine/denc_engine_$(corner).lib)
$(FLOW_DIR)/%/final.stamp: flow/finish.tcl flow/gds.sh flow/clock.tcl flow/common.tcl $(SETTINGS_route) $(FLOW_DIR)/%/route.odb $$(GDS_$$*) $$(ROUTE_ECO_$$*) FORCE
	$(stamp)
$(FLOW_DIR)/%/final.odb: $(FLOW_DIR)/%/final.stamp
	$(call run,finish,$(FINISH_$*))
	$(call run,gds,flow/gds.sh $(@D) $* "$(KIT_LEFS) $(LEFS_$*)" "$(KIT_GDS) $(GDS_$*)")
$(FLOW_DIR)/%/final.gds: $(FLOW_DIR)/%/final.odb
	@test -f $@

# engine views for the slice, one corner a session
$(ENGINE)/views.stamp: flow/views.tcl flow/common.tcl $(wildcard flow/settings/denc_engine/*.tcl) flow/sdc/denc_engine.sdc $(ENGINE)/final.odb FORCE
	$(stamp)
$(ENGINE)/views/denc_engine_%.lib: $(ENGINE)/views.stamp
	@mkdir -p $(@D)
	@echo "denc_engine views $*"
	@LEVEL=denc_engine LEVEL_DIR=$(ENGINE) CORNER=$* $(OPENROAD) flow/views.tcl > $(ENGINE)/views_$*.log 2>&1 || { tail -20 $(ENGINE)/views_$*.log; exit 1; }
$(ENGINE)/views/denc_engine.lef: $(ENGINE)/views/denc_engine_typical.lib
$(ENGINE)/reports/scan_chains.tsv: $(ENGINE)/final.odb

# views that chip integration receives, each read back by the tool that consumes it
include flow/handoff.mk

# layout pictures of the placed levels
images: $(foreach level,denc_engine denc_slice,$(foreach stage,place final,$(FLOW_DIR)/images/$(level)_$(stage).png)) \
	$(FLOW_DIR)/images/slice_floorplan.png
$(FLOW_DIR)/images/slice_floorplan.png: $(SLICE)/final.odb $(ENGINE)/final.odb flow/floorplan_image.py
	@mkdir -p $(@D)
	LEFS="$(KIT_LEFS) $(abspath $(ENGINE)/views/denc_engine.lef)" DEF=$(SLICE)/final.def ENGINE_DEF=$(ENGINE)/final.def \
		CAPTION="denc_slice, commit $$(git rev-parse --short HEAD)" PNG=$(abspath $@) $(PYTHON_EXE) flow/floorplan_image.py > $(@D)/slice_floorplan.log
$(FLOW_DIR)/images/%_final.png: $(FLOW_DIR)/%/final.odb flow/image.py
	@mkdir -p $(@D)
	LEFS="$(KIT_LEFS) $(abspath $(wildcard $(ENGINE)/views/denc_engine.lef))" DEF=$(<:.odb=.def) PNG=$(abspath $@) $(PYTHON_EXE) flow/image.py
$(FLOW_DIR)/images/%_place.png: $(FLOW_DIR)/%/place.odb flow/image.py
	@mkdir -p $(@D)
	echo "read_db $<; write_def $(<:.odb=.def)" | openroad -exit -no_init > /dev/null
	LEFS="$(KIT_LEFS) $(abspath $(wildcard $(ENGINE)/views/denc_engine.lef))" DEF=$(<:.odb=.def) PNG=$(abspath $@) $(PYTHON_EXE) flow/image.py

# every level to GDS, the sign-off command and the project's own checks; hours, outside CI
signoff:
	bash scripts/signoff.sh

# landing checks
ci:
	bash scripts/ci.sh

# reference model and test cases
model:
	python3 model/denc.py
cases:
	python3 model/gen_cases.py

# the committed test cases are what the generator writes
cases-check:
	python3 model/gen_cases.py
	test -z "$$(git status --porcelain -- tests/cases)"

clean-engine:
	rm -rf $(ENGINE)
clean-slice:
	rm -rf $(SLICE)
