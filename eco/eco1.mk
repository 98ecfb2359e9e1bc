# FIRST METAL-ONLY CHANGE
# DROPS stops at 0xFFFF (release 1.3). The RTL and bench patches apply to
# copies in build/eco1, whose synthesis is the netlist that equivalence holds
# the ECO layouts to. Each revision's ECO starts from a copy of its routed
# base database, wires spares as eco/eco1_change.tcl says and routes only the
# changed nets (flow/spares/metal_eco.tcl) with every other wire held where
# it is (flow/spares/route_held.tcl, scripts/def_splice.py,
# flow/spares/eco_finish.tcl, which wires them into the patched database and
# checks that it writes the spliced DEF again). The bases stay as they are.
# Release 1.4 carries the change in its RTL, so the build no longer includes
# this file. It runs, with its patches and the layouts it starts from, at
# commit 695375d.
ECO1 := $(BUILD)/eco1
ECO1_RTL := $(ECO1)/rtl/pb_counters.sv
ECO1_TB := $(addprefix $(ECO1)/tb/,pb_model.sv pb_cluster_agent.sv skate_pb_tb.sv)
ECO1_LEVELS := skate_pb_eco1 skate_pb_revb_eco1
ECO1_BASE_skate_pb_eco1 := $(TOP)
ECO1_BASE_skate_pb_revb_eco1 := $(REVB)
ECO1_CPUS_skate_pb_eco1 := 8-11
ECO1_CPUS_skate_pb_revb_eco1 := 4-7
ECO1_ROUTING := flow/spares/metal_eco.tcl flow/spares/eco_level.tcl flow/spares/route_held.tcl scripts/def_splice.py \
  flow/spares/eco_finish.tcl flow/spares/eco_outputs.tcl

.PHONY: eco1 eco1-sources
eco1: $(foreach level,$(ECO1_LEVELS),$(BUILD)/$(level)/final.gds)
eco1-sources: $(ECO1_RTL) $(ECO1_TB)

# PATCHED COPIES
$(ECO1_RTL): rtl/pb_counters.sv eco/eco1_rtl.patch
	rm -rf $(ECO1)/rtl
	mkdir -p $(ECO1)/rtl
	cp rtl/pb_counters.sv $(ECO1)/rtl/
	patch -s -d $(ECO1) -p1 < eco/eco1_rtl.patch

$(ECO1_TB) &: $(wildcard tb/*.sv) eco/eco1_tb.patch
	rm -rf $(ECO1)/tb
	mkdir -p $(ECO1)/tb
	cp tb/pb_model.sv tb/pb_cluster_agent.sv tb/skate_pb_tb.sv $(ECO1)/tb/
	patch -s -d $(ECO1) -p1 < eco/eco1_tb.patch

# SYNTHESIS
# The patched module is read ahead of the others, which come from rtl/.
$(ECO1)/synth.stamp: $(ECO1_RTL) FORCE
	@$(call stamp,$(RTL) $(ECO1_RTL) $(TOP_SDC) tools/synth.tcl $(COMMON) $(wildcard $(TOP_BOX_LIBS)),$(SYNTH))

$(ECO1)/synth.v: $(ECO1)/synth.stamp
	SYNTH_TOP=skate_pb SYNTH_OUT=$(ECO1) SYNTH_RTL="rtl/pb_pkg.sv $(ECO1_RTL) rtl/skate_pb.sv" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_BLACKBOXES=pb_slice SYNTH_BOX_LIBS="$(TOP_BOX_LIBS)" \
	$(SYNTH) > $(ECO1)/logs/synth.log 2>&1
	@grep -h -E "^(cells|registers|area|worst slack)" $(ECO1)/synth_results.txt || true

# LAYOUTS
# $(1) is the ECO level.
define eco1_level
$(BUILD)/$(1)/final.odb: private CPUS = $(ECO1_CPUS_$(1))
$(BUILD)/$(1)/final.odb: private THREADS = 4

$(BUILD)/$(1)/final.stamp: $(ECO1_BASE_$(1))/final.odb FORCE
	@$$(call stamp,$(ECO1_BASE_$(1))/final.odb eco/eco1_change.tcl $(ECO1_ROUTING) $$(TOP_SETUP),)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.stamp
	ECO_ROUTE=held ECO_LEVEL=skate_pb ECO_START=$(ECO1_BASE_$(1))/final.odb ECO_OUT=$(BUILD)/$(1) ECO_STEM=final \
	  ECO_CHANGE=eco/eco1_change.tcl $$(PNR) -log $(BUILD)/$(1)/logs/eco.log flow/spares/metal_eco.tcl > /dev/null
	@grep -h "^eco:" $(BUILD)/$(1)/logs/eco.log | grep -v "nets to route"
	ECO_LEVEL=skate_pb ECO_OUT=$(BUILD)/$(1) ECO_STEM=final \
	  $$(PNR) -log $(BUILD)/$(1)/logs/route_held.log flow/spares/route_held.tcl > /dev/null
	@grep -h "^eco:" $(BUILD)/$(1)/logs/route_held.log
	@grep -h "Number of violations" $(BUILD)/$(1)/logs/route_held.log | tail -1
	python3 scripts/def_splice.py --patched $(BUILD)/$(1)/final_patched.def --routed $(BUILD)/$(1)/final_held.def \
	  --nets $(BUILD)/$(1)/final_touched.txt --out $(BUILD)/$(1)/final.def --entries $(BUILD)/$(1)/final_entries.def
	ECO_LEVEL=skate_pb ECO_OUT=$(BUILD)/$(1) ECO_STEM=final \
	  $$(PNR) -log $(BUILD)/$(1)/logs/finish.log flow/spares/eco_finish.tcl > /dev/null
	@cat $(BUILD)/$(1)/final_summary.txt
	@grep -h -i "violat" $(BUILD)/$(1)/final_electrical.txt || echo "the timer lists no slew or capacitance violator"

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/spares_used.tsv: $(BUILD)/$(1)/final.odb

# The DEF comes with the database, so its content decides, as for the bases.
$(BUILD)/$(1)/gds.stamp: $(BUILD)/$(1)/final.def $(SLICE)/final.gds FORCE
	@$$(call stamp,$(BUILD)/$(1)/final.def $(SLICE)/final.gds scripts/gds_merge.py,)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.stamp
	$$(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD)/$(1)/final.def --top skate_pb \
	  --tech $$(ASAP7)/KLayout/asap7.lyt --lef $$(TOP_LEFS) --gds $$(SLICE_CELL_GDS) $(SLICE)/final.gds \
	  --black-box 'fakeram.*' --out $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1
endef

$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_level,$(level))))

# MAPPING
# The spares that the change would take on each base layout, with the free
# spares in reach, before anything is wired.
.PHONY: eco1-map
eco1-map: private CPUS = 12-13
eco1-map: private THREADS = 2
eco1-map:
	$(foreach level,$(ECO1_LEVELS),mkdir -p $(BUILD)/$(level)/logs && \
	  ECO_LEVEL=skate_pb ECO_START=$(ECO1_BASE_$(level))/final.odb ECO_OUT=$(BUILD)/$(level) ECO_MAP_ONLY=1 \
	  ECO_CHANGE=eco/eco1_change.tcl $(PNR) -log $(BUILD)/$(level)/logs/map.log flow/spares/metal_eco.tcl > /dev/null && \
	  echo "$(level):" && grep -h "^eco:" $(BUILD)/$(level)/logs/map.log &&) true

# SIGN-OFF
# The whole run of an ECO level (REVISION=eco1 or revb_eco1), on the cores
# and threads of the top's run, after its hand-off.
ifneq ($(filter eco1 revb_eco1,$(REVISION)),)
signoff-top: $(TOP_OUT)/final.gds $(TOP_OUT)/final.def $(ECO1)/synth.v eco1-sources
	taskset -c $(TOP_SIGNOFF_CPUS) $(SIGNOFF) run signoff/$(notdir $(TOP_OUT)).toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/$(notdir $(TOP_OUT))
endif

# TIMING OF THE CHANGE
# The worst SS setup and FF hold path through every net that the change made
# or rewired (its ties and the clock net aside), and each level's and its
# base's worst paths.
.PHONY: eco1-paths
eco1-paths: private CPUS = 12-13
eco1-paths: private THREADS = 2
eco1-paths:
	$(foreach level,$(ECO1_LEVELS),test -f $(BUILD)/$(level)/final.odb && \
	  PATHS_BUILD=$(BUILD)/$(level) PATHS_REPORT=$(BUILD)/$(level)/new_paths.tsv PATHS_NETS="$$(grep -v -e '^spare_g' -e '^clknet' $(BUILD)/$(level)/final_touched.txt)" \
	  $(PNR) -log $(BUILD)/$(level)/logs/paths.log scripts/eco_paths.tcl > /dev/null && \
	  PATHS_BUILD=$(ECO1_BASE_$(level)) PATHS_REPORT=$(BUILD)/$(level)/base_paths.tsv PATHS_NETS= \
	  $(PNR) -log $(BUILD)/$(level)/logs/base_paths.log scripts/eco_paths.tcl > /dev/null && \
	  echo "$(level):" && sed 's/^level/base/' $(BUILD)/$(level)/base_paths.tsv | tail -n 1 && cat $(BUILD)/$(level)/new_paths.tsv &&) true

# PATHS FROM ONE PORT
# A port's worst setup and hold paths at one corner in each ECO level and its
# base, read as the timing views are written (one corner, the views'
# constraints: no input drivers, scan_en free), with the nets of the setup
# path: make eco1-port PORT_NAME='in_data[364]' (PORT_CORNER=slow).
PORT_CORNER ?= slow
.PHONY: eco1-port
eco1-port: private CPUS = 12-13
eco1-port: private THREADS = 2
eco1-port:
	test -n "$(PORT_NAME)"
	$(foreach level,$(ECO1_LEVELS),mkdir -p $(BUILD)/$(level) && \
	  grep -v -e set_driving_cell -e "set_case_analysis 0 \[get_ports scan_en\]" constraints/skate_pb.func.sdc > $(BUILD)/$(level)/port_view.sdc &&) true
	$(foreach level,$(ECO1_LEVELS),$(foreach side,base eco,test -f $(if $(filter base,$(side)),$(ECO1_BASE_$(level)),$(BUILD)/$(level))/final.odb && \
	  PORT_NAME='$(PORT_NAME)' PORT_CORNER=$(PORT_CORNER) PORT_SDC=$(BUILD)/$(level)/port_view.sdc \
	  TOP_BUILD=$(if $(filter base,$(side)),$(ECO1_BASE_$(level)),$(BUILD)/$(level)) PORT_REPORT=$(BUILD)/$(level)/port_$(side).txt \
	  $(PNR) -log $(BUILD)/$(level)/logs/port_$(side).log scripts/port_paths.tcl > /dev/null && \
	  echo "$(level) $(side): $(PORT_NAME) $(PORT_CORNER)" && head -n 2 $(BUILD)/$(level)/port_$(side).txt &&)) true

# PICTURES
# Each ECO level's routed top with the used spares ringed, and a close view of
# the changed region with only the changed nets' wires.
.PHONY: image-eco1
image-eco1: $(foreach level,$(ECO1_LEVELS),doc/images/$(level)_route.png)

doc/images/%_eco1_route.png: $(BUILD)/%_eco1/final.def $(BUILD)/%_eco1/spares_used.tsv flow/spares/image_eco.tcl flow/spares/markers.tcl
	QT_QPA_PLATFORM=offscreen IMAGE=$@ IMAGE_CLOSE=doc/images/$*_eco1_close.png IMAGE_DEF=$< IMAGE_USED=$(BUILD)/$*_eco1/spares_used.tsv \
	  openroad -no_splash -exit flow/spares/image_eco.tcl > $(BUILD)/$*_eco1/logs/image.log 2>&1
