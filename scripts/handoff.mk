# HAND-OFF
# Each level and revision gets a folder build/handoff/NAME with its GDS,
# abstract, timing views, final netlist, parasitics, constraints, pin orders,
# spare list and a manifest. The second revision of the top joins once its
# layout is built, with REVISION=revb, or when HANDOFF_TOPS names it.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_TOPS ?= skate_pb $(if $(or $(filter revb,$(REVISION)),$(wildcard $(BUILD)/skate_pb_revb/final.odb)),skate_pb_revb) \
  $(foreach level,$(ECO1_LEVELS),$(if $(or $(filter $(level),skate_pb_$(REVISION)),$(wildcard $(BUILD)/$(level)/final.odb)),$(level)))
HANDOFF_NAMES := pb_slice $(HANDOFF_TOPS)
VIEW_CORNERS := slow typical fast
EDGES := north east south west
VIEWS := views

# A metal-only change keeps its base's abstract and pin orders, which name
# the base and keep its file names. Its spare list marks the spares that the
# change wired.
VIEW_NAME_skate_pb_eco1 := skate_pb
VIEW_NAME_skate_pb_revb_eco1 := skate_pb_revb
view_name = $(or $(VIEW_NAME_$(1)),$(1))
spares_used = $(if $(filter $(1),$(ECO1_LEVELS)),$(BUILD)/$(1)/spares_used.tsv)
COMMITTED_BY := make handoff, committed by make views-commit
COMMIT = $(shell git rev-parse --short=12 HEAD)

# The manifest is written again on every run, with the commit of the checkout
# and the tracked inputs of the flow that differ from it, since a layout may
# have been built from them.
LOCAL_CHANGES = $(shell git status --porcelain --untracked-files=no -- rtl constraints flow tools scripts designs eco Makefile | cut -c4- | tr '\n' ' ')

.PHONY: handoff views-commit

handoff: $(foreach name,$(HANDOFF_NAMES),$(HANDOFF)/$(name)/MANIFEST)

handoff_files = $(1).gds $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef \
  $(1).func.sdc $(1).shift.sdc $(foreach edge,$(EDGES),$(call view_name,$(1))_$(edge).pins) $(1)_spares.txt

# COMMON FILES
# $(1) is the name, $(2) the build folder and $(3) the module, whose
# constraints every revision shares. The extraction rules hold one model, so
# one SPEF serves every corner.
define handoff_common
$(HANDOFF)/$(1)/$(1).gds: $(2)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(2)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).spef: $(2)/final.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(3).%.sdc
	mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF)/$(1)/$(call view_name,$(1))_,$(addsuffix .pins,$(EDGES))) &: $(2)/final.def scripts/pin_order.py
	mkdir -p $$(@D)
	python3 scripts/pin_order.py $(2)/final.def --name $(call view_name,$(1)) --out $$(@D) --by "$(COMMITTED_BY)" > /dev/null

$(HANDOFF)/$(1)/$(1)_spares.txt: $(2)/final.def scripts/spare_list.py $(call spares_used,$(1))
	mkdir -p $$(@D)
	python3 scripts/spare_list.py $(2)/final.def --name $(1) --out $$(@D) --by "$(COMMITTED_BY)" \
	  $(if $(call spares_used,$(1)),--used $(call spares_used,$(1))) > /dev/null

$(HANDOFF)/$(1)/MANIFEST: $(addprefix $(HANDOFF)/$(1)/,$(call handoff_files,$(1))) FORCE
	cd $$(@D) && { \
	  echo "# $(1) hand-off from commit $$(COMMIT). Check with: sha256sum -c MANIFEST"; \
	  test -z "$$(LOCAL_CHANGES)" || echo "# The checkout differed from that commit in $$(LOCAL_CHANGES)"; \
	  sha256sum $(call handoff_files,$(1)); \
	} > $$(@F)
endef

# SLICE
# The abstract and views are the slice flow's own, so they are copied. The
# abstracts lose the writer's own first line, which names the tool.
$(eval $(call handoff_common,pb_slice,$(SLICE),pb_slice))

$(HANDOFF)/pb_slice/pb_slice.lef: $(SLICE)/pb_slice.lef
	mkdir -p $(@D)
	{ echo "# Generated from the routed slice by flow/pb_slice/abstract.tcl ($(COMMITTED_BY)). Do not edit."; \
	  grep -v "^# generated-by:" $<; } > $@

$(HANDOFF)/pb_slice/pb_slice_%.lib: $(SLICE)/pb_slice_slow.lib
	mkdir -p $(@D)
	cp $(SLICE)/pb_slice_$*.lib $@

# TOP
# The views come from the final database and its SPEF, one corner a session,
# with the SDC less its input drivers and the case analysis on scan_en, for
# the same reasons as the slice's.
define handoff_top
$(eval $(call handoff_common,$(1),$(BUILD)/$(1),skate_pb))

$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/final.odb flow/handoff/abstract.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	ABSTRACT_LEF=$(HANDOFF_WORK)/$(1)/abstract.lef TOP_BUILD=$(BUILD)/$(1) \
	  $$(PNR) -log $(HANDOFF_WORK)/$(1)/abstract.log flow/handoff/abstract.tcl > /dev/null
	{ echo "# Generated from the final database of $(call view_name,$(1)) by flow/handoff/abstract.tcl ($(COMMITTED_BY)). Do not edit."; \
	  grep -v "^# generated-by:" $(HANDOFF_WORK)/$(1)/abstract.lef; } > $$@

$(HANDOFF_WORK)/$(1)/view.sdc: constraints/skate_pb.func.sdc
	mkdir -p $$(@D)
	grep -v -e set_driving_cell -e "set_case_analysis 0 \[get_ports scan_en\]" $$< > $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(SLICE)/pb_slice_slow.lib \
  $(HANDOFF_WORK)/$(1)/view.sdc flow/handoff/views.tcl
	mkdir -p $$(@D)
	VIEW_CORNER=$$* VIEW_SDC=$(HANDOFF_WORK)/$(1)/view.sdc VIEW_LIB=$$@ TOP_BUILD=$(BUILD)/$(1) \
	  $$(PNR) -log $(HANDOFF_WORK)/$(1)/views_$$*.log flow/handoff/views.tcl > /dev/null
	test -s $$@
endef

$(foreach name,$(HANDOFF_TOPS),$(eval $(call handoff_top,$(name))))

# COMMITTED VIEWS
# The abstracts, pin orders and spare lists stand in views/NAME, where the rebuilt check of
# sign-off holds them to the hand-off. This rebuilds the hand-off, copies
# them and commits views/ alone.
views-commit: handoff
	$(foreach name,$(HANDOFF_NAMES),mkdir -p $(VIEWS)/$(name) && \
	  cp $(if $(VIEW_NAME_$(name)),,$(HANDOFF)/$(name)/$(name).lef $(HANDOFF)/$(name)/$(name)_*.pins) \
	    $(HANDOFF)/$(name)/$(name)_spares.txt $(VIEWS)/$(name)/ &&) true
	git add -- $(addprefix $(VIEWS)/,$(HANDOFF_NAMES))
	git diff --cached --quiet -- $(VIEWS) || git commit -q \
	  -m "Commit the abstracts, pin orders and spare lists of $(strip $(HANDOFF_NAMES)) as handed off from commit $(COMMIT), so that sign-off holds the views to these layouts" \
	  -- $(addprefix $(VIEWS)/,$(HANDOFF_NAMES))

# Sign-off's rebuilt check compares views/ with the hand-off, so a whole run
# of either level makes that level's hand-off first.
signoff-slice: $(HANDOFF)/pb_slice/MANIFEST
signoff-top: $(HANDOFF)/$(notdir $(TOP_OUT))/MANIFEST
