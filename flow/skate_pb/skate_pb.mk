# TOP LAYOUT
# The top runs on its own cores, so that it can go beside a slice run.
TOP_SETUP := flow/skate_pb/setup.tcl tools/layout.tcl $(COMMON) $(TOP_SDC)
TOP_CPUS ?= 8-11

# REVISIONS
# REVISION=revb selects the second revision, whose outline gives up the east
# strip (make final-top REVISION=revb). Its stages run in their own folder.
# REVISION=eco1 and revb_eco1 name the metal-only levels of release 1.3,
# whose rules (eco/eco1.mk) the build no longer includes. They run at commit
# 695375d.
REVISION ?= a
REVB := $(BUILD)/skate_pb_revb
ifeq ($(REVISION),a)
TOP_OUT := $(TOP)
TOP_BASE := $(TOP)
else ifeq ($(REVISION),revb)
TOP_OUT := $(REVB)
TOP_BASE := $(REVB)
else ifeq ($(REVISION),eco1)
TOP_OUT := $(BUILD)/skate_pb_eco1
TOP_BASE := $(TOP)
else ifeq ($(REVISION),revb_eco1)
TOP_OUT := $(BUILD)/skate_pb_revb_eco1
TOP_BASE := $(REVB)
else
$(error REVISION is a, revb, eco1 or revb_eco1, not $(REVISION))
endif

.PHONY: floorplan-top place-top clock-top route-top final-top gds-top image-top check-top

floorplan-top: $(TOP_OUT)/pdn.odb
place-top: $(TOP_OUT)/place.odb
clock-top: $(TOP_OUT)/clock.odb
route-top: $(TOP_OUT)/route.odb
final-top: $(TOP_OUT)/final.odb
gds-top: $(TOP_OUT)/final.gds

$(TOP)/%.odb: private CPUS = $(TOP_CPUS)
$(TOP)/%.odb: private THREADS = 4

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(SLICE)/pb_slice.lef FORCE
	@$(call stamp,$(TOP)/synth.v $(SLICE)/pb_slice.lef $(TOP_SETUP) flow/skate_pb/floorplan.tcl,$(PNR))

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(PNR) -log $(TOP)/logs/floorplan.log flow/skate_pb/floorplan.tcl > /dev/null
	@cat $(TOP)/reports/floorplan.txt

$(TOP)/pins.stamp: $(TOP)/floorplan.odb FORCE
	@$(call stamp,$< $(TOP_SETUP) flow/skate_pb/pins.tcl,$(PNR))

$(TOP)/pins.odb: $(TOP)/pins.stamp
	$(PNR) -log $(TOP)/logs/pins.log flow/skate_pb/pins.tcl > /dev/null

$(TOP)/pdn.stamp: $(TOP)/pins.odb FORCE
	@$(call stamp,$< $(TOP_SETUP) flow/skate_pb/pdn.tcl,$(PNR))

$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(PNR) -log $(TOP)/logs/pdn.log flow/skate_pb/pdn.tcl > /dev/null

$(TOP)/scan.stamp: $(TOP)/pdn.odb FORCE
	@$(call stamp,$< $(TOP_SETUP) flow/scan/swap.tcl flow/skate_pb/scan.tcl,$(PNR))

$(TOP)/scan.odb: $(TOP)/scan.stamp
	$(PNR) -log $(TOP)/logs/scan.log flow/skate_pb/scan.tcl > /dev/null

# Placement times the slices by their slow-corner view once it exists.
$(TOP)/place.stamp: $(TOP)/scan.odb FORCE
	@$(call stamp,$< $(wildcard $(SLICE)/pb_slice_slow.lib) $(TOP_SETUP) flow/spares/spares.tcl flow/skate_pb/place.tcl,$(PNR))

$(TOP)/place.odb: $(TOP)/place.stamp
	$(PNR) -log $(TOP)/logs/place.log flow/skate_pb/place.tcl > /dev/null
	@cat $(TOP)/reports/place_summary.txt

# The tree and its repair time the slices by their slow and fast views.
$(TOP)/clock.stamp: $(TOP)/place.odb FORCE
	@$(call stamp,$< $(wildcard $(SLICE)/pb_slice_fast.lib) $(TOP_SETUP) flow/skate_pb/clock.tcl flow/skate_pb/clock_report.tcl,$(PNR))

$(TOP)/clock.odb: $(TOP)/clock.stamp
	$(PNR) -log $(TOP)/logs/clock.log flow/skate_pb/clock.tcl > /dev/null
	@cat $(TOP)/reports/clock_summary.txt

# Global route and its repair are judged before the detailed route starts.
$(TOP)/grt.stamp: $(TOP)/clock.odb FORCE
	@$(call stamp,$< $(TOP_SETUP) flow/skate_pb/grt.tcl flow/skate_pb/clock_report.tcl,$(PNR))

$(TOP)/grt.odb: $(TOP)/grt.stamp
	$(PNR) -log $(TOP)/logs/grt.log flow/skate_pb/grt.tcl > /dev/null
	@cat $(TOP)/reports/grt_summary.txt

$(TOP)/route.stamp: $(TOP)/grt.odb FORCE
	@$(call stamp,$< $(TOP_SETUP) flow/skate_pb/route.tcl,$(PNR))

$(TOP)/route.odb: $(TOP)/route.stamp
	$(PNR) -log $(TOP)/logs/route.log flow/skate_pb/route.tcl > /dev/null
	@grep -h "Number of violations" $(TOP)/logs/route.log | tail -1

# The ECO works on the routed database, so that the earlier stages stay as
# they are and their results repeat.
$(TOP)/eco.stamp: $(TOP)/route.odb $(SLICE)/clock_means.txt FORCE
	@$(call stamp,$< $(SLICE)/clock_means.txt $(TOP_SETUP) flow/skate_pb/eco.tcl flow/skate_pb/port_reference.tcl,$(PNR))

$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(PNR) -log $(TOP)/logs/eco.log flow/skate_pb/eco.tcl > /dev/null
	@cat $(TOP)/reports/eco_summary.txt
	@grep -h "Number of violations" $(TOP)/logs/eco.log | tail -1

$(TOP)/final.stamp: $(TOP)/eco.odb FORCE
	@$(call stamp,$< $(TOP_SETUP) flow/skate_pb/final.tcl flow/skate_pb/clock_report.tcl,$(PNR))

$(TOP)/final.odb: $(TOP)/final.stamp
	$(PNR) -log $(TOP)/logs/final.log flow/skate_pb/final.tcl > /dev/null
	@cat $(TOP)/reports/final_summary.txt

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

# GDS
# The slices come in as their own routed GDS, and their memories stay black
# boxes as in the slice. The slice's LEF is given by its whole path, since
# the reader looks for relative ones beside the DEF, and without the macro's
# size the mirrored row would land below the die.
TOP_LEFS := $(SLICE_LEFS) $(abspath $(SLICE)/pb_slice.lef)

$(TOP)/gds.stamp: $(TOP)/final.def $(SLICE)/final.gds FORCE
	@$(call stamp,$< $(SLICE)/final.gds scripts/gds_merge.py,)

$(TOP)/final.gds: $(TOP)/gds.stamp
	$(PYTHON_EXE) scripts/gds_merge.py --def $(TOP)/final.def --top skate_pb \
	  --tech $(ASAP7)/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(SLICE_CELL_GDS) $(SLICE)/final.gds \
	  --black-box 'fakeram.*' --out $@ > $(TOP)/logs/gds.log 2>&1

# PICTURE
image-top: doc/images/skate_pb_place.png doc/images/skate_pb_route.png

doc/images/skate_pb_place.png: $(TOP)/place.odb flow/skate_pb/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE=$@ openroad -no_splash -exit flow/skate_pb/image.tcl > $(TOP)/logs/image.log 2>&1

doc/images/skate_pb_route.png: $(TOP)/final.def flow/skate_pb/image_route.tcl flow/spares/markers.tcl
	QT_QPA_PLATFORM=offscreen IMAGE=$@ openroad -no_splash -exit flow/skate_pb/image_route.tcl > $(TOP)/logs/image_route.log 2>&1

# FLOORPLAN, SCAN AND SPARE CHECK
# Both levels' placed layouts, and a broken top that must fail on exactly its
# four faults (a south slice not mirrored, ingress on the east edge, a
# cluster pin in the east strip, an hclk chain on clk). The broken top is
# drawn without spares. The spare check is seen to fail on broken copies of
# each placed layout, which the self-test writes and judges itself.
ifeq ($(REVISION),a)
check-top: $(SLICE)/place.odb $(TOP)/place.odb
	python3 scripts/check_floorplan.py pb_slice $(SLICE)/place.def
	python3 scripts/check_floorplan.py pb_slice $(SLICE)/place.def --self-test-spares
	python3 scripts/check_floorplan.py skate_pb $(TOP)/place.def --lef $(SLICE)/pb_slice.lef
	python3 scripts/check_floorplan.py skate_pb $(TOP)/place.def --lef $(SLICE)/pb_slice.lef --self-test-spares
	python3 scripts/check_floorplan.py skate_pb tests/cases/floorplan_bad.def --lef tests/cases/floorplan_bad_slice.lef \
	  --no-spares > $(TOP)/logs/check_bad_case.log; test $$? -eq 1 && grep -q "^4 failed" $(TOP)/logs/check_bad_case.log
endif

# SIGN-OFF
# The whole run of the top. The slice's own whole run must have passed on the
# same GDS and RTL, which the levels check reads from its report. It runs on
# eleven pinned cores, since its design rule check, which works window by
# window, is most of the run; the other four stay free for checks beside it.
TOP_SIGNOFF_CPUS ?= 0-10
TOP_SIGNOFF_THREADS := 11
.PHONY: signoff-top
ifeq ($(REVISION),a)
signoff-top: $(TOP)/final.gds $(TOP)/final.def $(TOP)/synth.v
	taskset -c $(TOP_SIGNOFF_CPUS) $(SIGNOFF) run signoff/skate_pb.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/skate_pb
endif

# SECOND REVISION
# The same stage scripts on an outline 42.206 um narrower (5% of 844.128 um,
# to the nanometre), so that the queue manager can take the east strip. The
# netlist is the first revision's synthesis and the slice is the signed-off
# one. Both are read as they stand: they enter the stamps but are never
# remade from here, so a run of the second revision cannot start either
# level's flow again.
REVB_DIE_WIDTH := 801.922
REVB_GIVEN_UP := 42.206
REVB_RUN = TOP_BUILD=$(REVB) TOP_NETLIST=$(TOP)/synth.v TOP_DIE_WIDTH=$(REVB_DIE_WIDTH) $(PNR)
REVB_INPUTS := $(TOP)/synth.v $(SLICE)/pb_slice.lef $(SLICE)/pb_slice_slow.lib $(SLICE)/pb_slice_fast.lib

$(REVB)/%.odb: private CPUS = $(TOP_CPUS)
$(REVB)/%.odb: private THREADS = 4

$(REVB)/floorplan.stamp: FORCE
	@for input in $(REVB_INPUTS); do test -f $$input || { echo "$$input is missing"; exit 1; }; done
	@$(call stamp,$(REVB_INPUTS) $(TOP_SETUP) flow/skate_pb/floorplan.tcl,$(REVB_DIE_WIDTH))

$(REVB)/floorplan.odb: $(REVB)/floorplan.stamp
	$(REVB_RUN) -log $(REVB)/logs/floorplan.log flow/skate_pb/floorplan.tcl > /dev/null
	@cat $(REVB)/reports/floorplan.txt

# One stage after the floorplan: $(1) stage, $(2) the stage before it,
# $(3) inputs beyond the setup and the stage's script, $(4) its summary.
define revb_stage
$(REVB)/$(1).stamp: $(REVB)/$(2).odb FORCE
	@$$(call stamp,$$< $$(TOP_SETUP) flow/skate_pb/$(1).tcl $(3),)

$(REVB)/$(1).odb: $(REVB)/$(1).stamp
	$$(REVB_RUN) -log $(REVB)/logs/$(1).log flow/skate_pb/$(1).tcl > /dev/null
	$(if $(4),@$(4))
endef

$(eval $(call revb_stage,pins,floorplan,,))
$(eval $(call revb_stage,pdn,pins,,))
$(eval $(call revb_stage,scan,pdn,flow/scan/swap.tcl,))
$(eval $(call revb_stage,place,scan,flow/spares/spares.tcl,cat $(REVB)/reports/place_summary.txt))
$(eval $(call revb_stage,clock,place,flow/skate_pb/clock_report.tcl,cat $(REVB)/reports/clock_summary.txt))
$(eval $(call revb_stage,grt,clock,flow/skate_pb/clock_report.tcl,cat $(REVB)/reports/grt_summary.txt))
$(eval $(call revb_stage,route,grt,,grep -h "Number of violations" $(REVB)/logs/route.log | tail -1))
$(eval $(call revb_stage,eco,route,flow/skate_pb/port_reference.tcl $(SLICE)/clock_means.txt,cat $(REVB)/reports/eco_summary.txt; grep -h "Number of violations" $(REVB)/logs/eco.log | tail -1))
$(eval $(call revb_stage,final,eco,flow/skate_pb/clock_report.tcl,cat $(REVB)/reports/final_summary.txt))

$(REVB)/final.def $(REVB)/final.v $(REVB)/final.spef: $(REVB)/final.odb

# The ECO reads the slice's mean clock latency (eco.tcl).
$(REVB)/eco.stamp: $(SLICE)/clock_means.txt

$(REVB)/gds.stamp: $(REVB)/final.def FORCE
	@test -f $(SLICE)/final.gds
	@$(call stamp,$< $(SLICE)/final.gds scripts/gds_merge.py,)

$(REVB)/final.gds: $(REVB)/gds.stamp
	$(PYTHON_EXE) scripts/gds_merge.py --def $(REVB)/final.def --top skate_pb \
	  --tech $(ASAP7)/KLayout/asap7.lyt --lef $(TOP_LEFS) --gds $(SLICE_CELL_GDS) $(SLICE)/final.gds \
	  --black-box 'fakeram.*' --out $@ > $(REVB)/logs/gds.log 2>&1

# The second revision is held to its own outline: the strip is given up and
# the east zone keeps 12 um. Its broken top has three faults (a die that is
# not the first one less 5%, an east zone under 12 um, a cluster pin beyond
# the east edge), and must fail on exactly four lines, because the pin also
# stands outside its slice. Like the first revision's, it has no spares, and
# the spare self-test breaks copies of the placed layout instead.
ifeq ($(REVISION),revb)
check-top: $(REVB)/place.odb
	python3 scripts/check_floorplan.py skate_pb $(REVB)/place.def --lef $(SLICE)/pb_slice.lef \
	  --given-up $(REVB_GIVEN_UP) --limits signoff/skate_pb_revb.limits.toml
	python3 scripts/check_floorplan.py skate_pb $(REVB)/place.def --lef $(SLICE)/pb_slice.lef \
	  --given-up $(REVB_GIVEN_UP) --limits signoff/skate_pb_revb.limits.toml --self-test-spares
	python3 scripts/check_floorplan.py skate_pb tests/cases/floorplan_bad_revb.def --lef tests/cases/floorplan_bad_slice.lef \
	  --given-up $(REVB_GIVEN_UP) --limits signoff/skate_pb_revb.limits.toml --no-spares \
	  > $(REVB)/logs/check_bad_case.log; test $$? -eq 1 && grep -q "^4 failed" $(REVB)/logs/check_bad_case.log

signoff-top: $(REVB)/final.gds $(REVB)/final.def
	taskset -c $(TOP_SIGNOFF_CPUS) $(SIGNOFF) run signoff/skate_pb_revb.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/skate_pb_revb
endif
