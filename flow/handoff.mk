HANDOFF_DIR ?= build/handoff
HANDOFF_LEVELS := denc_engine denc_slice
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture
HANDOFF_BLOCKS_denc_engine :=
HANDOFF_BLOCKS_denc_slice := denc_engine

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-blocks
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/readback.txt)
# the hard blocks' hand-off abstracts and timing views alone, which the slice's sign-off reads
handoff-blocks: $(foreach block,$(HANDOFF_BLOCKS_denc_slice),$(HANDOFF_DIR)/$(block)/$(block).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(block)/$(block)_$(corner).lib))

# one OpenROAD session on the level's final database, logged and timed like a flow stage
define handoff_session
	@echo "$(1) handoff $(2)"
	@start=$$(date +%s); \
	LEVEL=$(1) LEVEL_DIR=$(FLOW_DIR)/$(1) HANDOFF_DIR=$(@D) $(if $(HANDOFF_BLOCKS_$(1)),FLOW_DIR=$(abspath $(HANDOFF_DIR)/$(1)/blocks)) \
		$(3) $(OPENROAD) flow/handoff.tcl > $(@D)/$(2).log 2>&1; status=$$?; \
	echo "$(2) $$(($$(date +%s) - start)) s status $$status" >> $(@D)/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(@D)/$(2).log; exit $$status; fi
endef

define handoff_level
# the sessions read the hard blocks' hand-off views, whose setup and hold follow the input edge and carry
# the blocks' derates, in place of the flow's (FLOW_DIR/BLOCK/views in the session is a link to them)
$(HANDOFF_DIR)/$(1)/inputs.stamp: flow/handoff.tcl flow/view_edges.py flow/common.tcl flow/sdc/$(1).sdc \
		$(wildcard flow/settings/$(1)/*.tcl) $(FLOW_DIR)/$(1)/final.odb $(VIEWS_$(1)) \
		$(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_DIR)/$(block)/$(block).lef \
			$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(block)/$(block)_$(corner).lib)) FORCE
	$$(stamp)
	@$$(foreach block,$(HANDOFF_BLOCKS_$(1)),mkdir -p $$(@D)/blocks/$$(block) && \
		ln -sfn $(abspath $(HANDOFF_DIR))/$$(block) $$(@D)/blocks/$$(block)/views &&) true

$(HANDOFF_DIR)/$(1)/$(1).gds: $(FLOW_DIR)/$(1)/final.gds
	@echo "$(1) handoff gds"
	@mkdir -p $$(@D)
	@cp $$< $$@

# a session a corner: parasitics and the timing model, and at typical the netlists and the abstract
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/inputs.stamp
	$$(call handoff_session,$(1),$$*,CORNER=$$*)
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_DIR)/$(1)/$(1)_%.lib
	@test -f $$@
$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_physical.v: $(HANDOFF_DIR)/$(1)/$(1)_typical.lib
	@test -f $$@

# a session a mode, with every corner and its parasitics loaded
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_DIR)/$(1)/inputs.stamp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
	$$(call handoff_session,$(1),$$*,CORNER="$(HANDOFF_CORNERS)" MODE=$$*)

$(HANDOFF_DIR)/$(1)/readback.txt: scripts/handoff_readback.sh $(call handoff_views,$(1)) \
		$(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_DIR)/$(block)/readback.txt)
	@echo "$(1) handoff read-back"
	@PLATFORM_DIR=$(PLATFORM_DIR) KIT_LEFS="$(KIT_LEFS)" bash scripts/handoff_readback.sh $(1) $$(@D) \
		$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_BLOCKS_$(1)))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
