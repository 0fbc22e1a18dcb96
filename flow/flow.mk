FLOW_VARIANT ?= base
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/wfp_chip/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/wfp_chip/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/wfp_chip/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)
STAGE_TIMING = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl
DIE_SIDE := $(shell awk '/^CORE_SIDE/ {print $$3 + 720}' flow/config.mk)
IMAGE = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -no_init $(CURDIR)/flow/save_image.tcl

# each stage is named by a hash of its inputs' content and of the stage before it, so that a fresh
# checkout reuses a stage whose inputs are unchanged and reruns one whose inputs changed
STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
stage_key = $(shell (echo $(1); cat $(sort $(2))) | sha256sum | cut -c1-12)
# the flow reads its own SDC and the files that it sources, not the mode SDCs, which only sign-off reads
FLOW_SDC = constraints/wfp_flow.sdc constraints/wfp_common.sdc constraints/wfp_ports.sdc constraints/wfp_crossings.sdc
SYNTH_KEY := $(call stage_key,synth,$(wildcard rtl/*.sv) $(FLOW_SDC) flow/config.mk)
FLOORPLAN_KEY := $(call stage_key,$(SYNTH_KEY),flow/pad.tcl flow/macros.tcl flow/pdn.tcl flow/rows.tcl \
  flow/scan.tcl flow/scan_ends.tcl flow/tracks.tcl)
PLACE_KEY := $(call stage_key,$(FLOORPLAN_KEY),flow/scan_keep.tcl flow/scan_stitch.tcl flow/unbuffer.tcl flow/route_layers.tcl \
  flow/place_post.tcl flow/bist_fences.tcl)
CTS_KEY := $(call stage_key,$(PLACE_KEY),flow/config_cts.mk flow/clock_trunk.tcl flow/cts_post.tcl \
  flow/clock_buffers.tcl)
ROUTE_KEY := $(call stage_key,$(CTS_KEY),flow/config_route.mk flow/grt_pre.tcl flow/grt_post.tcl \
  flow/layer_rc.tcl flow/route_filler.tcl)
# the ECO stage routes every signal net again (all), or only the nets that its repair touched and
# those on SRAM and pad pins (touched, which fails on this kit's routed database: run record r27)
ECO_REROUTE ?= all
export ECO_REROUTE
ECO_KEY := $(call stage_key,$(ROUTE_KEY) $(ECO_REROUTE),flow/eco.tcl flow/eco_clock.tcl flow/eco_drv.tcl flow/eco_report.tcl flow/extract.tcl flow/extract_apart.tcl scripts/spef_split_nets.py)
FANOUT_KEY := $(call stage_key,$(ECO_KEY),flow/eco_fanout.tcl)
FINAL_KEY := $(call stage_key,$(FANOUT_KEY),flow/flow.mk flow/fill.py flow/def_nets.py)

.PHONY: synth floorplan place cts route final views eco fanout place-timing place-image place-early \
  check-floorplan check-floorplan-bad

synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
place: $(STAMPS)/place-$(PLACE_KEY)
cts: $(STAMPS)/cts-$(CTS_KEY)
route: $(STAMPS)/route-$(ROUTE_KEY)
eco: $(STAMPS)/eco-$(ECO_KEY)
fanout: $(STAMPS)/fanout-$(FANOUT_KEY)
final: $(STAMPS)/final-$(FINAL_KEY)

$(STAMPS)/synth-$(SYNTH_KEY):
	rm -f $(STAMPS)/*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(STAMPS) && touch $@

$(STAMPS)/floorplan-$(FLOORPLAN_KEY): $(STAMPS)/synth-$(SYNTH_KEY)
	$(ORFS) do-floorplan
	touch $@

# the placed figure is taken after a repair_timing pass, and the clock tree starts from that database
$(STAMPS)/place-$(PLACE_KEY): $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	$(ORFS) do-place
	$(STAGE_TIMING) RUN_LOG_NAME_STEM=3_timing REPORT_STAGE=3_place
	$(ORFS) do-3_6_place_repair_timing
	$(STAGE_TIMING) RUN_LOG_NAME_STEM=3_6_timing REPORT_STAGE=3_6_place_repair_timing REPORT_SDC=3_place
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb LAYOUT_PNG=$(FLOW_RESULTS)/wfp_chip_placed.png $(IMAGE)
	touch $@

$(STAMPS)/cts-$(CTS_KEY): $(STAMPS)/place-$(PLACE_KEY)
	$(ORFS) do-cts
	$(STAGE_TIMING) RUN_LOG_NAME_STEM=4_timing REPORT_STAGE=4_cts
	touch $@

# detailed routing starts only when the global-route stage's repair has brought the slow corner's
# setup, on estimates set against sign-off's extraction, to within GRT_GATE_NS of met
GRT_GATE_NS ?= 0.2
$(STAMPS)/route-$(ROUTE_KEY): $(STAMPS)/cts-$(CTS_KEY)
	rm -f $(FLOW_REPORTS)/5_1_grt_slack.txt
	$(ORFS) do-5_1_grt
	awk -v gate=$(GRT_GATE_NS) '/^slow setup wns/ {found = 1; if ($$4 < -gate) {print "global route: setup " $$4 \
	  " ns, over the gate of -" gate " ns"; exit 1}} END {if (!found) {print "global route: no slack report"; \
	  exit 1}}' $(FLOW_REPORTS)/5_1_grt_slack.txt
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(STAGE_TIMING) RUN_LOG_NAME_STEM=5_timing REPORT_STAGE=5_route
	touch $@

# repair after routing, on extracted wires; the ECO starts from the route stage's own database, so
# that it can run again, and its result becomes the routed database that the last stage reads. The
# router's wires are kept as it wrote them: odb's orderWires, run over every net of r25t's result to
# join one net's loose path for the extraction, dropped every min-area patch (sign-off r25t: 15,636
# Metal2 Min_Area markers, and on the flow's gcd example 727 Min Area and 533 Short markers of the
# router's own check where there were none), so it is no longer run
$(STAMPS)/eco-$(ECO_KEY): $(STAMPS)/route-$(ROUTE_KEY)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc
	$(STAGE_TIMING) RUN_LOG_NAME_STEM=5_4_timing REPORT_STAGE=5_4_eco
	touch $@

# the ECO stage's last fanout misses, mended on its database (flow/eco_fanout.tcl); the result
# becomes the routed database that the last stage reads
$(STAMPS)/fanout-$(FANOUT_KEY): $(STAMPS)/eco-$(ECO_KEY)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fanout.tcl RUN_LOG_NAME_STEM=5_5_fanout
	cp $(FLOW_RESULTS)/5_5_fanout.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_5_fanout.sdc $(FLOW_RESULTS)/5_route.sdc
	$(STAGE_TIMING) RUN_LOG_NAME_STEM=5_5_timing REPORT_STAGE=5_5_fanout
	touch $@

# the final database and reports, the GDS with the kit's seal ring, then every fill layer in the
# GDS's top cell, since the flow's own metal fill left Metal1 and Metal2 under their minimum (r11);
# the fill keeps its distance from the signal wires of the final DEF
$(STAMPS)/final-$(FINAL_KEY): $(STAMPS)/fanout-$(FANOUT_KEY)
	$(ORFS) do-finish
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd output=$(FLOW_WORK)/sealring.gds
	$(ORFS) do-gds
	klayout -n sg13g2 -zz -r flow/fill.py -rd input=$(FLOW_RESULTS)/6_final.gds \
	  -rd output=$(FLOW_RESULTS)/6_final.gds -rd routes=$(FLOW_RESULTS)/6_final.def \
	  -rd tech_lef=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef -rd threads=2
	LAYOUT_ODB=$(FLOW_RESULTS)/6_final.odb LAYOUT_PNG=$(FLOW_RESULTS)/wfp_chip_final.png $(IMAGE)
	touch $@

place-timing:
	$(STAGE_TIMING) RUN_LOG_NAME_STEM=3_timing REPORT_STAGE=3_place
	$(STAGE_TIMING) RUN_LOG_NAME_STEM=3_6_timing REPORT_STAGE=3_6_place_repair_timing REPORT_SDC=3_place

place-image:
	LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb LAYOUT_PNG=$(FLOW_RESULTS)/wfp_chip_placed.png $(IMAGE)

place-early: place
	signoff run signoff/wfp_chip.toml --early $(FLOW_RESULTS)/3_6_place_repair_timing.odb --out $(FLOW_WORK)/early

check-floorplan: place
	openroad -python -exit scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_floorplan.odb \
	  --placed $(FLOW_RESULTS)/3_6_place_repair_timing.odb

# the check must refuse a floorplan with a turned bank, a cell in a keep-out and two pads swapped
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --facts tests/cases/floorplan_bad/floorplan.json

# hand-off views from the released database, into a folder for each variant: the GDS with seal ring
# and fill, a LEF abstract with the bond pads as pins, the netlist with and without the physical
# cells, the DEF, SPEF and interface Liberty for each corner, and the mode SDCs with what they source
VIEWS = build/views/$(FLOW_VARIANT)
VIEW_SDC = constraints/wfp_func.sdc constraints/wfp_mbist.sdc constraints/wfp_shift.sdc \
  constraints/wfp_common.sdc constraints/wfp_ports.sdc constraints/wfp_crossings.sdc
VIEWS_KEY := $(call stage_key,$(FINAL_KEY),flow/views.tcl flow/views_liberty.tcl flow/chip_lef.py $(VIEW_SDC))
VIEW_SESSION = $(ORFS) run VIEWS_DIR=$(CURDIR)/$(VIEWS)
.PHONY: write-views

views: $(STAMPS)/views-$(VIEWS_KEY)

$(STAMPS)/views-$(VIEWS_KEY): $(STAMPS)/final-$(FINAL_KEY)
	$(MAKE) --no-print-directory write-views
	touch $@

# the views of what the variant's results hold, with no stage run before; each Liberty view has a
# session of its own, since with several corners loaded the fast view takes the slow delays
write-views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/wfp_chip.gds
	cp $(FLOW_RESULTS)/6_final.def $(VIEWS)/wfp_chip.def
	cp $(VIEW_SDC) $(VIEWS)/
	openroad -python -exit flow/chip_lef.py --odb $(FLOW_RESULTS)/6_final.odb --lef $(VIEWS)/wfp_chip.lef
	$(VIEW_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views
	for corner in slow typ fast; do \
	  $(VIEW_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views_liberty.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    || exit 1; \
	done

# the stage keys, for a look at which stage a change reruns
print-keys:
	@echo synth-$(SYNTH_KEY) floorplan-$(FLOORPLAN_KEY) place-$(PLACE_KEY) cts-$(CTS_KEY) \
	  route-$(ROUTE_KEY) eco-$(ECO_KEY) fanout-$(FANOUT_KEY) final-$(FINAL_KEY)
