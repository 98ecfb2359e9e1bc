# TOP LAYOUT
# The top runs on its own cores, so that it can go beside a slice run.
TOP_SETUP := flow/skate_pb/setup.tcl tools/layout.tcl $(COMMON) $(TOP_SDC)
TOP_CPUS ?= 8-11

.PHONY: floorplan-top place-top clock-top route-top final-top gds-top image-top check-top

floorplan-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb
clock-top: $(TOP)/clock.odb
route-top: $(TOP)/route.odb
final-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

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
	@$(call stamp,$< $(wildcard $(SLICE)/pb_slice_slow.lib) $(TOP_SETUP) flow/skate_pb/place.tcl,$(PNR))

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
$(TOP)/eco.stamp: $(TOP)/route.odb FORCE
	@$(call stamp,$< $(TOP_SETUP) flow/skate_pb/eco.tcl,$(PNR))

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

doc/images/skate_pb_route.png: $(TOP)/final.def flow/skate_pb/image_route.tcl
	QT_QPA_PLATFORM=offscreen IMAGE=$@ openroad -no_splash -exit flow/skate_pb/image_route.tcl > $(TOP)/logs/image_route.log 2>&1

# FLOORPLAN AND SCAN CHECK
# Both levels' placed layouts, and a broken top that must fail on exactly its
# four faults (a south slice not mirrored, ingress on the east edge, a
# cluster pin in the east strip, an hclk chain on clk).
check-top: $(SLICE)/place.odb $(TOP)/place.odb
	python3 scripts/check_floorplan.py pb_slice $(SLICE)/place.def
	python3 scripts/check_floorplan.py skate_pb $(TOP)/place.def --lef $(SLICE)/pb_slice.lef
	python3 scripts/check_floorplan.py skate_pb tests/cases/floorplan_bad.def --lef tests/cases/floorplan_bad_slice.lef \
	  > $(TOP)/logs/check_bad_case.log; test $$? -eq 1 && grep -q "^4 failed" $(TOP)/logs/check_bad_case.log

# SIGN-OFF
# The whole run of the top. The slice's own whole run must have passed on the
# same GDS and RTL, which the levels check reads from its report.
.PHONY: signoff-top
signoff-top: $(TOP)/final.gds $(TOP)/final.def $(TOP)/synth.v
	$(PIN) $(SIGNOFF) run signoff/skate_pb.toml -j 6 --out $(BUILD)/signoff/skate_pb
