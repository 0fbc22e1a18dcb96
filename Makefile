SHELL = /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/wfp_chip.toml

.PHONY: ci model-test cases bench xcheck xcheck-bad formal signoff clean

include flow/flow.mk

# the checks that every landing runs
ci: model-test xcheck xcheck-bad formal bench place check-floorplan check-floorplan-bad place-early \
  check-scan-enable-placed check-scan-enable-bad check-clock-tree-bad check-em-bad check-utilization-bad check-scan-bad check-signal-layers-bad check-views-bad pad-table-bad rc-table-bad \
  power-report-bad check-supply-links-bad check-fill-bad check-split-nets-bad check-bist-stage-bad \
  rebuffer-chains-bad check-mbist-held-placed check-mbist-held-bad

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# four-state simulation of the control outputs after reset
xcheck:
	scripts/xcheck.sh

# the check must find dig_gate unknown when its register loses the reset, and the BIST run must
# end failing when bit 0 of each macro's BIST read word is held at 1 (the other modes pass there)
xcheck-bad:
	scripts/xcheck.sh --bad; test $$? -eq 1
	mkdir -p build/xcheck
	set -o pipefail; scripts/xcheck.sh --bad-bist | tee build/xcheck/bad_bist.txt; test $$? -eq 1
	grep -q "^mbist FAIL: no output unknown .* mbist_done=1 mbist_fail=1$$" build/xcheck/bad_bist.txt
	grep -q "^func PASS:" build/xcheck/bad_bist.txt

# the dig pipeline reset held in the mbist mode, which that mode's SDC rests on; the task bad ties
# mbist_en to 0 and must fail (sby's expect fail)
FORMAL = $(CURDIR)/build/formal
formal:
	mkdir -p $(FORMAL)
	cd formal && sby -f -d $(FORMAL)/mbist_hold_proof mbist_hold.sby proof
	grep -q "DONE (PASS" $(FORMAL)/mbist_hold_proof/logfile.txt
	cd formal && sby -f -d $(FORMAL)/mbist_hold_bad mbist_hold.sby bad
	grep -q "DONE (FAIL" $(FORMAL)/mbist_hold_bad/logfile.txt

cases:
	$(PYTHON) model/gen_cases.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# the whole sign-off on the routed chip, then the project's own checks on the same layout; it takes hours
SIGNOFF_OUT = build/signoff/wfp_chip
SIGNOFF_ARGS ?= -j 8
signoff: final views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks own-checks-bad || status=1; \
	exit $$status

# the project's own checks on the final layout, and each on its bad input
OWN = build/own
# the standard-cell view that the flow and sign-off read (the platform's copy, revision 0.1.3; the
# kit's own is 0.1.4)
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib)

.PHONY: own-checks own-checks-bad check-clock-tree check-clock-tree-extracted check-em check-utilization check-scan scan-shift \
  xcheck-netlist check-signal-layers check-clock-tree-bad check-em-bad check-utilization-bad check-scan-bad \
  scan-shift-bad check-signal-layers-bad check-views check-views-bad pad-table pad-table-bad \
  interface-timing interface-timing-bad peak-window peak-window-bad power-report power-report-bad \
  check-supply-links check-supply-links-bad check-fill check-fill-bad fill-coupling rebuffer-chains rebuffer-chains-bad \
  check-mbist-held check-mbist-held-placed check-mbist-held-bad

own-checks: check-clock-tree check-em check-utilization check-scan scan-shift xcheck-netlist check-signal-layers \
  check-scan-enable check-views peak-window power-report check-supply-links check-fill fill-coupling check-split-nets \
  rebuffer-chains check-mbist-held
own-checks-bad: check-clock-tree-bad check-em-bad check-utilization-bad check-scan-bad scan-shift-bad \
  xcheck-bad check-floorplan-bad check-signal-layers-bad check-scan-enable-bad check-views-bad pad-table-bad rc-table-bad \
  interface-timing-bad peak-window-bad power-report-bad check-supply-links-bad timing-kit-view-bad check-fill-bad check-split-nets-bad check-bist-stage-bad \
  rebuffer-chains-bad check-mbist-held-bad

# the floorplan check must find the BIST stage of the bad case's raw_bank1 540 um from its pins
.PHONY: check-bist-stage-bad
check-bist-stage-bad:
	mkdir -p $(OWN)
	! python3 scripts/check_floorplan.py --facts tests/cases/floorplan_bad/floorplan.json > $(OWN)/bist_stage_bad.log
	grep -q "^FAIL raw_bank1's BIST stage reaches 540.0 um" $(OWN)/bist_stage_bad.log

# every net's resistors join all of its pins in sign-off's slow-corner extraction of the final
# database; a via landing mid-way on another path's segment left net27363 of r25 and r26 in two
# halves (run record r26). The bad case is a written SPEF with one such net.
.PHONY: check-split-nets check-split-nets-bad
check-split-nets:
	mkdir -p $(OWN)
	set -o pipefail; python3 scripts/spef_split_nets.py $(CLOCK_TREE_SPEF) --list $(OWN)/split_nets.txt \
	  | tee $(OWN)/split_nets.log

# the timing repair's rebuffer cells in the final netlist, their chains and their stages on sign-off's
# reported setup paths at the slow corner (figures, no limit)
REBUFFER_REPORTS = $(foreach mode,func mbist shift,$(SIGNOFF_OUT)/timing/$(mode)/slow_1p08V_125C/setup.rpt)
rebuffer-chains:
	mkdir -p $(OWN)
	set -o pipefail; python3 scripts/rebuffer_chains.py --netlist $(FLOW_RESULTS)/6_final.v \
	  --reports $(REBUFFER_REPORTS) | tee $(OWN)/rebuffer_chains.log

# a chain of three counted, then the same netlist with a behavioural statement that the count does not
# parse, and a report cut short
rebuffer-chains-bad:
	mkdir -p $(OWN)
	python3 scripts/rebuffer_chains.py --netlist tests/cases/rebuffer_chains/chain.v \
	  --reports tests/cases/rebuffer_chains/path.rpt > $(OWN)/rebuffer_chains_case.log
	grep -q "^REBUFFER FIGURES cells 4 chains 2 longest 3 on_reported_paths_max 2$$" $(OWN)/rebuffer_chains_case.log
	{ grep -v '^endmodule' tests/cases/rebuffer_chains/chain.v; echo '  always @(posedge a) z <= n6;'; echo endmodule; } \
	  > $(OWN)/rebuffer_unparsed.v
	! python3 scripts/rebuffer_chains.py --netlist $(OWN)/rebuffer_unparsed.v > $(OWN)/rebuffer_chains_bad.log
	grep -q "^FAIL cannot run: unparsed statement" $(OWN)/rebuffer_chains_bad.log
	! python3 scripts/rebuffer_chains.py --netlist tests/cases/rebuffer_chains/chain.v \
	  --reports tests/cases/rebuffer_chains/cut.rpt > $(OWN)/rebuffer_chains_cut.log
	grep -q "^FAIL cannot run: path 1 of .* has no slack line" $(OWN)/rebuffer_chains_cut.log

check-split-nets-bad:
	mkdir -p $(OWN)
	! python3 scripts/spef_split_nets.py tests/cases/spef_split_bad/split.spef > $(OWN)/split_nets_bad.log
	grep -q "^split: b (2 groups)" $(OWN)/split_nets_bad.log
	! python3 scripts/spef_split_nets.py tests/cases/spef_split_bad/no_such.spef > $(OWN)/split_nets_missing.log
	grep -q "^spef_split_nets: FAIL" $(OWN)/split_nets_missing.log

# core clock arrivals with sign-off's own slow-corner parasitics. Sign-off extracts them from its copy
# of the final database and scales them by 1.12 in the SPEF's capacitance unit. The check fails when
# that file is missing or belongs to another database.
CLOCK_TREE_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CLOCK_TREE_SPEF_ODB ?= $(SIGNOFF_OUT)/layout/final.odb
check-clock-tree:
	mkdir -p $(OWN)
	rm -f $(OWN)/clock_tree.csv
	ODB=$(FLOW_RESULTS)/6_final.odb SPEF=$(CLOCK_TREE_SPEF) SPEF_ODB=$(CLOCK_TREE_SPEF_ODB) \
	  SDC=constraints/wfp_func.sdc LIBS="$(SLOW_LIBS)" CSV=$(OWN)/clock_tree.csv \
	  openroad -threads 2 -exit scripts/check_clock_tree.tcl
	$(PYTHON) scripts/check_clock_tree.py $(OWN)/clock_tree.csv

# the same check without a sign-off run, on the flow's own extraction with its corner scaling
check-clock-tree-extracted:
	mkdir -p $(OWN)
	rm -f $(OWN)/6_final_slow.spef $(OWN)/6_final_fast.spef
	ODB=$(FLOW_RESULTS)/6_final.odb LIBS="$(SLOW_LIBS)" PREFIX=$(OWN)/6_final \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  openroad -threads 2 -exit scripts/clock_tree_extract.tcl
	$(MAKE) --no-print-directory check-clock-tree CLOCK_TREE_SPEF=$(OWN)/6_final_slow.spef CLOCK_TREE_SPEF_ODB=

# from the current files of sign-off's IR check
check-em:
	openroad -python -exit scripts/check_em.py --currents $(SIGNOFF_OUT)/ir --odb $(FLOW_RESULTS)/6_final.odb

# power by unit and kind, static drop and electromigration at 1.25 times, drop maps and supply pad
# currents, from a sign-off run's power and ir output and the routed database
POWER_OUT = build/own/power
power-report:
	openroad -python -exit scripts/power_report.py --signoff $(SIGNOFF_OUT) --odb $(FLOW_RESULTS)/6_final.odb \
	  --out $(POWER_OUT)

check-utilization:
	openroad -python -exit scripts/check_utilization.py --odb $(FLOW_RESULTS)/6_final.odb

# no signal wire above Metal5, and no port pin above it but on a bond pad
check-signal-layers:
	openroad -python -exit scripts/check_signal_layers.py --odb $(FLOW_RESULTS)/6_final.odb

# every core supply pad joined to its core ring by a link of the ring's width; the links are drawn
# with the grid, so SUPPLY_LINKS_ODB may also name the floorplan's 2_floorplan.odb
SUPPLY_LINKS_ODB ?= $(FLOW_RESULTS)/6_final.odb
check-supply-links:
	openroad -python -exit scripts/check_supply_links.py --odb $(SUPPLY_LINKS_ODB)

xcheck-netlist:
	scripts/xcheck.sh --netlist $(FLOW_RESULTS)/6_final.v

# fill out of the pad ring, the seal ring and the SRAMs, and at its distance from signal wires
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECK_FILL = klayout -b -r scripts/check_fill.py -rd tech_lef=$(TECH_LEF)
check-fill:
	$(CHECK_FILL) -rd gds=$(FLOW_RESULTS)/6_final.gds -rd routes=$(FLOW_RESULTS)/6_final.def

# the fill script on a small chip must pass the check, and the same fill with a box in the pad cell,
# one beside a signal wire and one over a standard cell must fail it
FILL_CASE = $(OWN)/fill_bad
check-fill-bad:
	mkdir -p $(FILL_CASE)
	klayout -b -r tests/cases/fill_bad/layout.py -rd out=$(FILL_CASE) -rd tech_lef=$(TECH_LEF)
	klayout -n sg13g2 -zz -r flow/fill.py -rd input=$(FILL_CASE)/chip.gds -rd output=$(FILL_CASE)/filled.gds \
	  -rd routes=tests/cases/fill_bad/routes.def -rd tech_lef=$(TECH_LEF) -rd threads=2
	$(CHECK_FILL) -rd gds=$(FILL_CASE)/filled.gds -rd routes=tests/cases/fill_bad/routes.def > $(FILL_CASE)/filled.log
	grep -q "^PASS fill" $(FILL_CASE)/filled.log
	klayout -b -r tests/cases/fill_bad/layout.py -rd out=$(FILL_CASE) -rd bad=$(FILL_CASE)/filled.gds
	! $(CHECK_FILL) -rd gds=$(FILL_CASE)/bad.gds -rd routes=tests/cases/fill_bad/routes.def > $(FILL_CASE)/bad.log
	grep -q "^FAIL Metal2 fill inside a pad-ring cell" $(FILL_CASE)/bad.log
	grep -q "^FAIL Metal3 fill closer than 0.42 um to a signal wire" $(FILL_CASE)/bad.log
	grep -q "^FAIL Activ fill over a standard cell" $(FILL_CASE)/bad.log

# the capacitance that fill can add to the nets of the setup paths within 0.5 ns of failing (func, slow
# corner), which the extraction does not see; a measurement, not a check. The paths are chosen on the
# slow corner's wires as sign-off scales them (the views' SPEF): on the final stage's nominal
# extraction r30's worst func path lay over 0.5 ns from failing, where sign-off read +0.275 ns, and
# the measurement found no path to take
fill-coupling:
	mkdir -p $(OWN)
	ODB=$(FLOW_RESULTS)/6_final.odb SPEF=$(VIEWS)/wfp_chip_slow.spef SDC=constraints/wfp_func.sdc \
	  LIBS="$(SLOW_LIBS)" OUT=$(OWN)/critical_nets.tsv openroad -threads 2 -exit scripts/critical_nets.tcl
	klayout -b -r scripts/fill_coupling.py -rd gds=$(FLOW_RESULTS)/6_final.gds -rd routes=$(FLOW_RESULTS)/6_final.def \
	  -rd tech_lef=$(TECH_LEF) -rd nets=$(OWN)/critical_nets.tsv -rd spef=$(FLOW_RESULTS)/6_final.spef \
	  -rd rules=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules -rd out=$(OWN)/fill_coupling.tsv

# every scan enable at 0 under the func and mbist case analysis, which their SDCs rest on
SCAN_ENABLE = LIBS="$(SLOW_LIBS)" openroad -exit scripts/check_scan_enable.tcl
check-scan-enable:
	for mode in func mbist; do \
	  ODB=$(FLOW_RESULTS)/6_final.odb MODE_SDC=constraints/wfp_$$mode.sdc EXPECT=0 $(SCAN_ENABLE) || exit 1; \
	done
check-scan-enable-placed: place
	for mode in func mbist; do \
	  ODB=$(FLOW_RESULTS)/3_place.odb MODE_SDC=constraints/wfp_$$mode.sdc EXPECT=0 $(SCAN_ENABLE) || exit 1; \
	done

# the registers whose setup the mbist SDC leaves out (the bus's input registers and every register
# behind out_data, out_valid and dig_gate) are flip-flops held cleared by the dig pipeline reset under
# the mbist SDC, given that reset's proof (formal/mbist_hold.sby); on the final and the placed database
MBIST_HELD = LIBS="$(SLOW_LIBS)" openroad -threads 4 -exit scripts/check_mbist_held.tcl
check-mbist-held:
	mkdir -p $(OWN)
	set -o pipefail; ODB=$(FLOW_RESULTS)/6_final.odb MODE_SDC=constraints/wfp_mbist.sdc $(MBIST_HELD) \
	  | tee $(OWN)/mbist_held.log
	grep -q "^MBIST HELD PASS" $(OWN)/mbist_held.log
check-mbist-held-placed: place
	mkdir -p $(OWN)
	set -o pipefail; ODB=$(FLOW_RESULTS)/3_place.odb MODE_SDC=constraints/wfp_mbist.sdc $(MBIST_HELD) \
	  | tee $(OWN)/mbist_held_placed.log
	grep -q "^MBIST HELD PASS" $(OWN)/mbist_held_placed.log
# in shift test_mode selects rst_n for the dig pipeline reset and the chain ends onto the ports, so
# the same registers are not held there and the check must fail on both sides
check-mbist-held-bad: place
	mkdir -p $(OWN)
	! ODB=$(FLOW_RESULTS)/3_place.odb MODE_SDC=constraints/wfp_shift.sdc $(MBIST_HELD) > $(OWN)/mbist_held_bad.log
	grep -q "^MBIST HELD FAIL: 16 faults at the bus input registers and [1-9][0-9]* behind the ports" $(OWN)/mbist_held_bad.log

# the shift mode holds scan_en at 1, so the check must fail there
check-scan-enable-bad: place
	mkdir -p $(OWN)
	! ODB=$(FLOW_RESULTS)/3_place.odb MODE_SDC=constraints/wfp_shift.sdc EXPECT=0 $(SCAN_ENABLE) > $(OWN)/scan_enable_bad.log
	grep -q "^SCAN ENABLE FAIL: .* SCE pins are not 0 under wfp_shift.sdc" $(OWN)/scan_enable_bad.log

check-scan:
	$(PYTHON) scripts/check_scan.py $(FLOW_RESULTS)/6_final.v

# each unit's busy share in the workload's peak-load window, counted inside the RTL
peak-window:
	scripts/peak_window.sh

# the window moved over the acquisition must fail the bench's window check
peak-window-bad:
	mkdir -p $(OWN)
	! scripts/peak_window.sh --first 0 > $(OWN)/peak_window_bad.log
	grep -q "peak window: shot 0 is not tracked" $(OWN)/peak_window_bad.log

scan-shift:
	scripts/scan_shift.sh $(FLOW_RESULTS)/6_final.v

# each must fail on its bad input with its own FAIL line, not merely stop
check-scan-bad:
	mkdir -p $(OWN)
	! $(PYTHON) scripts/check_scan.py tests/cases/scan_bad/chain_too_long.v > $(OWN)/scan_long.log
	grep -q "^FAIL chain lengths" $(OWN)/scan_long.log
	! $(PYTHON) scripts/check_scan.py tests/cases/scan_bad/chain_ends_on_sync.v > $(OWN)/scan_sync.log
	grep -q "^FAIL chain 5 ends on a synchronizer" $(OWN)/scan_sync.log

# the final netlist with one chain link moved to another chain
scan-shift-bad:
	scripts/scan_shift.sh --bad $(FLOW_RESULTS)/6_final.v; test $$? -eq 1

# one late flop, a sink list without sinks, an unparsed line and a missing SPEF
check-clock-tree-bad:
	mkdir -p $(OWN)
	! $(PYTHON) scripts/check_clock_tree.py tests/cases/clock_tree_bad/sinks.csv > $(OWN)/clock_tree_bad.log
	grep -q "^FAIL skew 1.110 ns over all sinks" $(OWN)/clock_tree_bad.log
	! $(PYTHON) scripts/check_clock_tree.py tests/cases/clock_tree_bad/empty.csv > $(OWN)/clock_tree_empty.log
	grep -q "^FAIL cannot run: .* holds no sink" $(OWN)/clock_tree_empty.log
	! $(PYTHON) scripts/check_clock_tree.py tests/cases/clock_tree_bad/unparsed.csv > $(OWN)/clock_tree_unparsed.log
	grep -q "^FAIL cannot run: unparsed line .*unparsed.csv:4:" $(OWN)/clock_tree_unparsed.log
	! SPEF=$(OWN)/no_such.spef ODB=x SDC=x LIBS=x CSV=$(OWN)/clock_tree_missing.csv \
	  openroad -exit scripts/check_clock_tree.tcl > $(OWN)/clock_tree_missing.log
	grep -q "^CLOCK TREE FAIL: cannot read $(OWN)/no_such.spef" $(OWN)/clock_tree_missing.log

check-em-bad:
	mkdir -p $(OWN)
	! $(PYTHON) scripts/check_em.py --currents tests/cases/em_bad --shapes tests/cases/em_bad/shapes.json \
	  > $(OWN)/em_bad.log
	grep -q "^FAIL VDD TopMetal1" $(OWN)/em_bad.log

# a power table with a line that is not a number
power-report-bad:
	mkdir -p $(OWN)
	! $(PYTHON) scripts/power_report.py --signoff tests/cases/power_report_bad \
	  --facts tests/cases/power_report_bad/facts.json --out $(OWN)/power_bad > $(OWN)/power_bad.log
	grep -q "^FAIL cannot run: .*instances.tsv:5: 'O.5e-4' is not a number" $(OWN)/power_bad.log

check-utilization-bad:
	mkdir -p $(OWN)
	! $(PYTHON) scripts/check_utilization.py --facts tests/cases/utilization_bad/utilization.json \
	  > $(OWN)/utilization_bad.log
	grep -q "^FAIL utilization" $(OWN)/utilization_bad.log

check-signal-layers-bad:
	mkdir -p $(OWN)
	! $(PYTHON) scripts/check_signal_layers.py --facts tests/cases/signal_layers_bad/signal_layers.json \
	  > $(OWN)/signal_layers_bad.log
	grep -q "^FAIL net u_framer.record_valid is routed on TopMetal1" $(OWN)/signal_layers_bad.log
	grep -q "^FAIL port rst_n has a TopMetal2 pin outside every bond pad" $(OWN)/signal_layers_bad.log

# r19's final database, whose north and south pad links stop short of the ring, must fail at all
# twelve supply pads. Without SUPPLY_LINKS_BAD_ODB the check reads the facts that it wrote from that
# database (--write, with the key written_by added), so that CI needs no routed chip.
SUPPLY_LINKS_BAD = $(if $(SUPPLY_LINKS_BAD_ODB),--odb $(SUPPLY_LINKS_BAD_ODB),--facts tests/cases/supply_links_bad/r19_final.json)
check-supply-links-bad:
	mkdir -p $(OWN)
	! openroad -python -exit scripts/check_supply_links.py $(SUPPLY_LINKS_BAD) > $(OWN)/supply_links_bad.log
	test "$$(grep -c '^FAIL u_pad_ring' $(OWN)/supply_links_bad.log)" -eq 12
	grep -q "^FAIL u_pad_ring.pad_vss_north_1 (VSS, north): the link stops 15.00 um short of the VSS ring" \
	  $(OWN)/supply_links_bad.log
	grep -q "^FAIL u_pad_ring.pad_vdd_south_1 (VDD, south): no VDD wire of the ring's width (10.00 um) leaves the pad" \
	  $(OWN)/supply_links_bad.log

# flight lines and routed wires of the worst setup paths over the floorplan, and the routed nets that
# cross or pass round each SRAM strip; FLIGHT_RESULTS may name another build folder's results
FLIGHT_RESULTS ?= $(FLOW_RESULTS)
FLIGHT = build/flight/$(FLOW_VARIANT)
FLIGHT_PATHS = 300
# sign-off's slow corner takes the extracted capacitance times 1.12 (flow/extract.tcl)
FLIGHT_CAP_SCALE = 1.12
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
FLIGHT_LINES = openroad -threads 2 -python -exit scripts/flight_lines.py
FLIGHT_IMAGE = $(KLAYOUT_PYTHON) scripts/flight_image.py

.PHONY: flight-lines flight-lines-bad
flight-lines:
	mkdir -p $(FLIGHT)
	set -o pipefail; $(FLIGHT_LINES) --odb $(FLIGHT_RESULTS)/6_final.odb --spef $(FLIGHT_RESULTS)/6_final.spef \
	  --sdc constraints/wfp_func.sdc --libs "$(SLOW_LIBS)" --cap-scale $(FLIGHT_CAP_SCALE) \
	  --paths $(FLIGHT_PATHS) --out $(FLIGHT) | tee $(FLIGHT)/flight_lines.log
	test -n "$(KLAYOUT_PYTHON)"
	$(FLIGHT_IMAGE) --drawing $(FLIGHT)/flight_drawing.json --title "$(FLOW_VARIANT) 6_FINAL, WORST $(FLIGHT_PATHS) SETUP PATHS" \
	  --lines $(FLIGHT)/flight_lines.png --routes $(FLIGHT)/flight_routes.png

# each must fail with its own FAIL line: a missing database, a report with no path, a cut report, an
# SDC that the timer refuses (on the routed database) and a drawing with no path
FLIGHT_BAD = tests/cases/flight_bad
flight-lines-bad:
	mkdir -p build/own
	! $(FLIGHT_LINES) --odb $(FLIGHT_BAD)/missing.odb --spef $(FLIGHT_BAD)/missing.spef --sdc constraints/wfp_func.sdc \
	  --libs "$(SLOW_LIBS)" --cap-scale 1.0 --out build/own/flight_bad > build/own/flight_missing.log
	grep -q "^FAIL cannot run: cannot read $(FLIGHT_BAD)/missing.odb" build/own/flight_missing.log
	! $(FLIGHT_LINES) --odb $(FLIGHT_BAD)/missing.odb --report $(FLIGHT_BAD)/no_paths.json --out build/own/flight_bad \
	  > build/own/flight_no_paths.log
	grep -q "^FAIL cannot run: the report holds no setup path" build/own/flight_no_paths.log
	! $(FLIGHT_LINES) --odb $(FLIGHT_BAD)/missing.odb --report $(FLIGHT_BAD)/cut_report.json --out build/own/flight_bad \
	  > build/own/flight_cut.log
	grep -q "^FAIL cannot run: cannot read the path report" build/own/flight_cut.log
	! $(FLIGHT_LINES) --odb $(FLIGHT_RESULTS)/6_final.odb --spef $(FLIGHT_RESULTS)/6_final.spef \
	  --sdc $(FLIGHT_BAD)/broken.sdc --libs "$(SLOW_LIBS)" --cap-scale 1.0 --out build/own/flight_bad \
	  > build/own/flight_sdc.log
	grep -q "^FAIL cannot run: read_sdc failed" build/own/flight_sdc.log
	test -n "$(KLAYOUT_PYTHON)"
	! $(FLIGHT_IMAGE) --drawing $(FLIGHT_BAD)/no_paths_drawing.json --title BAD --lines build/own/flight_bad.png \
	  --routes build/own/flight_bad_routes.png > build/own/flight_image_bad.log
	grep -q "^FAIL cannot run: .* holds no path" build/own/flight_image_bad.log
# setup at the slow corner and hold at both, in every mode, with the kit's standard-cell view beside the
# platform's copy that sign-off reads, on sign-off's own parasitics; a figure, with no limit
KIT_VIEW = $(PYTHON) scripts/timing_kit_view.py --odb $(FLOW_RESULTS)/6_final.odb --run $(DOC_RUN)
KIT_VIEW_BAD = tests/cases/kit_view_bad
.PHONY: timing-kit-view timing-kit-view-bad
timing-kit-view:
	$(KIT_VIEW) --signoff $(SIGNOFF_OUT) --out build/own/kit_view/$(FLOW_VARIANT)

# each must fail with its own FAIL line: a sign-off folder without its parasitics, the session alone
# on a missing SPEF, a path report cut short, and a mode SDC without the common file beside it
timing-kit-view-bad:
	mkdir -p $(OWN)
	! $(KIT_VIEW) --signoff $(KIT_VIEW_BAD) --out $(OWN)/kit_view_bad > $(OWN)/kit_view_no_spef.log
	grep -q "^FAIL cannot run: $(KIT_VIEW_BAD)/parasitics/slow_1p08V_125C.spef is missing" $(OWN)/kit_view_no_spef.log
	! SPEF=$(OWN)/no_such.spef ODB=$(FLOW_RESULTS)/6_final.odb SDC=constraints/wfp_func.sdc LIBS="$(SLOW_LIBS)" \
	  VIEW=platform MODE=func CORNER=slow SIDES=setup openroad -no_splash -no_init -exit scripts/timing_kit_view.tcl \
	  > $(OWN)/kit_view_session.log
	grep -q "^KIT VIEW FAIL: cannot read $(OWN)/no_such.spef" $(OWN)/kit_view_session.log
	! $(PYTHON) scripts/timing_kit_view.py --parse $(KIT_VIEW_BAD)/session_cut.txt > $(OWN)/kit_view_cut.log
	grep -q "^FAIL cannot run: unparsed line $(KIT_VIEW_BAD)/session_cut.txt:21:" $(OWN)/kit_view_cut.log
	! $(KIT_VIEW) --signoff $(SIGNOFF_OUT) --constraints $(KIT_VIEW_BAD) --modes func --out $(OWN)/kit_view_bad \
	  > $(OWN)/kit_view_sdc.log
	grep -q "^FAIL cannot run: .*KIT VIEW FAIL: read_sdc $(KIT_VIEW_BAD)/wfp_func.sdc" $(OWN)/kit_view_sdc.log

# each hand-off view read back by a tool that uses it
check-views:
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --liberty $(SLOW_LIBS)

# a missing GDS, an empty DEF, a LEF, netlist, SPEF and Liberty cut short, and a fast Liberty at the
# slow corner's voltage; then three readable Liberty views, whose order passes, and the same with the
# fast view carrying the slow corner's clock-to-output delays, whose order fails (the other views are
# missing there, so the whole check fails in both)
check-views-bad:
	mkdir -p $(OWN)
	! $(PYTHON) scripts/check_views.py --views tests/cases/views_bad --liberty $(SLOW_LIBS) > $(OWN)/views_bad.log
	for line in "wfp_chip.gds: missing" "wfp_chip.def: empty" "wfp_chip.lef: openroad could not read it" \
	  "wfp_chip.v: yosys could not read it" "wfp_chip_slow.spef: .* cut short" "wfp_chip_typ.lib: the file ends inside" \
	  "wfp_chip_fast.lib: nom_voltage 1.08"; do \
	  grep -q "^FAIL $$line" $(OWN)/views_bad.log || { echo "check-views-bad: no FAIL $$line"; exit 1; }; \
	done
	grep -q "^VIEWS FAIL" $(OWN)/views_bad.log
	rm -rf $(OWN)/views_corners_good $(OWN)/views_corners_bad
	$(PYTHON) tests/cases/views_corners/make_liberty.py --out $(OWN)/views_corners_good
	$(PYTHON) tests/cases/views_corners/make_liberty.py --out $(OWN)/views_corners_bad --fast-as-slow
	! $(PYTHON) scripts/check_views.py --views $(OWN)/views_corners_good --liberty $(SLOW_LIBS) \
	  > $(OWN)/views_corners_good.log
	grep -q "^PASS corners' order: 20 clock-to-output arcs fall" $(OWN)/views_corners_good.log
	! $(PYTHON) scripts/check_views.py --views $(OWN)/views_corners_bad --liberty $(SLOW_LIBS) \
	  > $(OWN)/views_corners_bad.log
	grep -q "^FAIL clock-to-output delays do not fall from slow to typical to fast on 20 of 20 arcs" \
	  $(OWN)/views_corners_bad.log
	for corner in slow typ fast; do grep -q "^PASS wfp_chip_$$corner.lib" $(OWN)/views_corners_bad.log || \
	  { echo "check-views-bad: wfp_chip_$$corner.lib of the corners' case not read"; exit 1; }; done

# tables generated from the final database into doc/; DOC_RUN is the run named in them
DOC_RUN ?= $(FLOW_VARIANT)
pad-table:
	openroad -python -exit scripts/pad_table.py --odb $(FLOW_RESULTS)/6_final.odb --gds $(FLOW_RESULTS)/6_final.gds \
	  --run $(DOC_RUN) --out doc/pads.rst

# a ring of 66 pads, and a database that is not there
pad-table-bad:
	mkdir -p $(OWN)
	! $(PYTHON) scripts/pad_table.py --facts tests/cases/pad_table_bad/pads.json --run bad --out $(OWN)/pads_bad.rst \
	  > $(OWN)/pad_table_bad.log
	grep -q "^FAIL 66 pads, not 67" $(OWN)/pad_table_bad.log
	! openroad -python -exit scripts/pad_table.py --odb $(OWN)/missing.odb --gds $(OWN)/missing.gds --run bad \
	  --out $(OWN)/pads_bad.rst > $(OWN)/pad_table_missing.log
	grep -q "^FAIL cannot run: no database at" $(OWN)/pad_table_missing.log

# timing at the pins at each corner, on the views' SPEF, in func and shift
INTERFACE_TIMING = $(PYTHON) scripts/interface_timing.py --odb $(FLOW_RESULTS)/6_final.odb --views $(VIEWS)
interface-timing:
	$(INTERFACE_TIMING) --mode func --sdc constraints/wfp_func.sdc --run $(DOC_RUN) --doc doc/integration.rst
	$(INTERFACE_TIMING) --mode shift --sdc constraints/wfp_shift.sdc --run $(DOC_RUN) --doc doc/integration.rst

# an SDC with clocks alone, which leaves the digitizer bus without a check
interface-timing-bad:
	mkdir -p $(OWN)
	! $(INTERFACE_TIMING) --mode func --sdc tests/cases/interface_bad/clocks_only.sdc --run bad > $(OWN)/interface_bad.log
	grep -q "^FAIL slow: INTERFACE FAIL: dig_data\[[0-9]*\] has no setup or hold check against dig_clk" $(OWN)/interface_bad.log

clean:
	rm -rf build/flow build/signoff build/formal build/own build/flight

# correlation of the global-route estimates (flow/layer_rc.tcl) with the slow corner's extraction as
# sign-off scales it, on one netlist: RC_GRT_ODB (global-routed), RC_ROUTED_ODB with RC_SLOW_SPEF
# (routed and extracted), their SDCs, and layer RC files RC_FILES; the table goes to build/rc
RC_FILES ?= $(CURDIR)/flow/layer_rc.tcl
RC_RUN = $(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/rc_correlate.tcl
.PHONY: rc-correlate rc-table-bad
rc-correlate:
	mkdir -p build/rc
	RC_MODE=ref RC_ODB=$(RC_ROUTED_ODB) RC_SDC=$(RC_ROUTED_SDC) RC_SPEF=$(RC_SLOW_SPEF) RC_PATHS=200 \
	  RC_OUT=$(CURDIR)/build/rc/ref $(RC_RUN) RUN_LOG_NAME_STEM=rc_ref
	RC_MODE=grt RC_ODB=$(RC_GRT_ODB) RC_SDC=$(RC_GRT_SDC) RC_REF=$(CURDIR)/build/rc/ref RC_FILES="$(RC_FILES)" \
	  RC_OUT=$(CURDIR)/build/rc/grt $(RC_RUN) RUN_LOG_NAME_STEM=rc_grt
	$(PYTHON) scripts/rc_table.py --ref build/rc/ref --grt build/rc/grt --sets $(notdir $(basename $(RC_FILES)))

# the table must refuse an estimate file with a word for a number
rc-table-bad:
	mkdir -p build/own
	! $(PYTHON) scripts/rc_table.py --ref tests/cases/rc_table_bad/ref --grt tests/cases/rc_table_bad/grt --sets bad \
	  > build/own/rc_table_bad.log 2>&1
	grep -q "unparsed line" build/own/rc_table_bad.log
