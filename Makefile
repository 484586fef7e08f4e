THREADS = 8

# the slot: the current chip's (release 2.0) unless SLOT names a derivative, whose outline, zone
# widths, pins, targets and sign-off configuration stand in flow/SLOT/slot.mk (narrow: release 3.0).
# A derivative builds in a folder of its own
SLOT =
BUILD = build$(if $(SLOT),/$(SLOT))
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
NETLIST = $(SYNTH_DIR)/lemur_rpd.v
LAYOUT_NETLIST = $(NETLIST)

BLOCK_RTL = rtl/rpd_pkg.sv $(filter-out rtl/rpd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL = $(BLOCK_RTL)
SDC_FUNC = constraints/lemur_rpd_func.sdc

# core in um, fixed at RTL freeze: the outline that the floorplan stage computed from the frozen
# netlist for 62% starting utilization at 1.6:1 (run r10); an empty CORE_SIZE computes it again
CORE_SIZE = 310.932 194.4

# west and east zone widths in um, halos included; empty, the floorplan stage sizes them from their logic
ZONE_WIDTHS =

# pins in um, kept from release 1.2 (flow/pin_places.txt, written by scripts/pin_places from its
# routed DEF); an empty PIN_PLACES lets the pin stage place them again
PIN_PLACES = flow/pin_places.txt

FLOORPLAN_TARGETS = flow/targets.toml
# the other slot's targets, which the floorplan and spare checks must refuse on this slot's layout
OTHER_SLOT_TARGETS = flow/narrow/targets.toml
SIGNOFF_CONFIG = signoff/lemur_rpd_1g6.toml
POWER_SOURCES = signoff/power_sources.toml
README_PICTURE = doc/layout.png
DOC_CONGESTION = doc/congestion.png

# scripted ECO rounds after routing, each from the database of the one before
ECO_ROUNDS = 3

ifneq ($(SLOT),)
include flow/$(SLOT)/slot.mk
endif

ECO_STAGES = $(foreach round,$(shell seq 1 $(ECO_ROUNDS)),$(FLOW_DIR)/8_eco$(round).odb)
LAST_ECO = $(lastword $(ECO_STAGES))

include tools/tools.mk

ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif

.PHONY: all synth floorplan pins derive-pins pdn scan place placed picture check-floorplan check-pins check-spares views handoff abstract-trial clean-flow FORCE
.PHONY: cts route routed final eco route-picture check-manufacturability clock-report handoff-sdc handoff-compare
.PHONY: timing-classes timing-classes-hold way-density congestion-picture doc-congestion
.DELETE_ON_ERROR:

all: place

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/synth.stamp: FORCE
	@scripts/content_stamp $@ -- $(RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk

$(NETLIST): $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$@,$(SYNTH_DIR)/lemur_rpd.cells.rpt,$(SDC_FUNC),$(RTL)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(SYNTH_DIR)/lemur_rpd.cells.rpt

# layout stages, each from the database of the one before
STAGE_COMMON = flow/setup.tcl $(SDC_FUNC) tools/tools.mk

floorplan: $(FLOW_DIR)/1_floorplan.odb
pins: $(FLOW_DIR)/2_pins.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan: $(FLOW_DIR)/4_scan.odb
place: $(FLOW_DIR)/5_place.odb
placed: $(FLOW_DIR)/5_place.def

# run_flow_stage NAME,INPUT[,CORNERS]
run_flow_stage = @mkdir -p $(FLOW_DIR) && \
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(basename $@) SDC_FILE=$(SDC_FUNC) CORE_SIZE="$(CORE_SIZE)" CORNERS="$(3)" \
	ZONE_WIDTHS="$(ZONE_WIDTHS)" PIN_PLACES="$(PIN_PLACES)" $(call run_stage,flow/$(1).tcl,$(FLOW_DIR)/$(1).log) > /dev/null 2>&1 \
	  || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }

$(FLOW_DIR)/floorplan.stamp: $(LAYOUT_NETLIST) FORCE
	@scripts/content_stamp $@ "$(strip $(CORE_SIZE) $(ZONE_WIDTHS))" -- $(LAYOUT_NETLIST) flow/floorplan.tcl flow/regions.tcl $(STAGE_COMMON)
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_flow_stage,floorplan,$(LAYOUT_NETLIST))

# the narrow slot's pin table from this slot's by the derivative's pin rule, and the hand-off
# comparison case's from its wide set's, both committed
derive-pins:
	scripts/derive_pin_places --source flow/pin_places.txt --die 315.252 198.72 --narrow-by 27.54 \
	  --out flow/narrow/pin_places.txt
	scripts/derive_pin_places --source $(COMPARE_CASE)/wide_pin_places.txt --die 20.16 12.96 --narrow-by 2.7 \
	  --out $(COMPARE_CASE)/narrow_pin_places.txt

$(FLOW_DIR)/pins.stamp: $(FLOW_DIR)/floorplan.stamp FORCE
	@scripts/content_stamp $@ "$(PIN_PLACES)" -- $< flow/pins.tcl $(PIN_PLACES) $(STAGE_COMMON)
$(FLOW_DIR)/2_pins.odb: $(FLOW_DIR)/pins.stamp $(FLOW_DIR)/1_floorplan.odb
	$(call run_flow_stage,pins,$(FLOW_DIR)/1_floorplan.odb)

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/pins.stamp FORCE
	@scripts/content_stamp $@ -- $< flow/pdn.tcl flow/rules.tcl $(STAGE_COMMON)
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.stamp $(FLOW_DIR)/2_pins.odb
	$(call run_flow_stage,pdn,$(FLOW_DIR)/2_pins.odb)

$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/pdn.stamp FORCE
	@scripts/content_stamp $@ -- $< flow/scan.tcl flow/spare_clusters.tcl flow/rules.tcl flow/regions.tcl $(STAGE_COMMON)
$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/scan.stamp $(FLOW_DIR)/3_pdn.odb
	$(call run_flow_stage,scan,$(FLOW_DIR)/3_pdn.odb)

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/scan.stamp FORCE
	@scripts/content_stamp $@ -- $< flow/place.tcl flow/spares.tcl flow/rules.tcl flow/regions.tcl $(STAGE_COMMON)
$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/place.stamp $(FLOW_DIR)/4_scan.odb
	$(call run_flow_stage,place,$(FLOW_DIR)/4_scan.odb)

$(FLOW_DIR)/5_place.def: $(FLOW_DIR)/5_place.odb
	@test -f $@ && touch $@

# clock tree, routing and the ECO round repair at the slow and the fast corner
REPAIR_CORNERS = slow fast
FINAL_DIR = $(BUILD)/final

cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/7_route.odb
final: $(FINAL_DIR)/lemur_rpd.def $(FINAL_DIR)/lemur_rpd.gds

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/place.stamp FORCE
	@scripts/content_stamp $@ "$(REPAIR_CORNERS)" -- $< flow/cts.tcl flow/rules.tcl $(STAGE_COMMON)
$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/cts.stamp $(FLOW_DIR)/5_place.odb
	$(call run_flow_stage,cts,$(FLOW_DIR)/5_place.odb,$(REPAIR_CORNERS))

# the route stage also writes the final DEF and netlist
$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/cts.stamp FORCE
	@scripts/content_stamp $@ "$(REPAIR_CORNERS)" -- $< flow/route.tcl flow/rules.tcl $(STAGE_COMMON)
$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/route.stamp $(FLOW_DIR)/6_cts.odb
	@mkdir -p $(FINAL_DIR)
	$(call run_flow_stage,route,$(FLOW_DIR)/6_cts.odb,$(REPAIR_CORNERS))

# scripted ECO rounds on the routed database repair the last violations, each from the one before;
# the last round writes the final DEF, netlist and parasitics

eco: $(LAST_ECO)
routed: $(LAST_ECO)

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/route.stamp FORCE
	@scripts/content_stamp $@ "$(REPAIR_CORNERS) $(ECO_ROUNDS)" -- $< flow/eco.tcl flow/remove_hold_cells.tcl flow/rules.tcl \
	  constraints/lemur_rpd_shift.sdc $(STAGE_COMMON)

# eco_round N,INPUT: one round, logged as eco_N.log; the last one also removes the delay cells that the
# final layout does not need
define eco_round
$$(FLOW_DIR)/8_eco$(1).odb: $$(FLOW_DIR)/eco.stamp $(2)
	@mkdir -p $$(FINAL_DIR) $$(FLOW_DIR)
	STAGE_INPUT=$(2) STAGE_OUTPUT=$$(basename $$@) SDC_FILE=$$(SDC_FUNC) CORNERS="$$(REPAIR_CORNERS)" \
	ECO_LAST_ROUND=$$(if $$(filter $(1),$$(ECO_ROUNDS)),1,0) \
	$$(call run_stage,flow/eco.tcl,$$(FLOW_DIR)/eco_$(1).log) > /dev/null 2>&1 \
	  || { tail -30 $$(FLOW_DIR)/eco_$(1).log; exit 1; }
	$(if $(filter $(1),$(ECO_ROUNDS)),@grep '^delay cell removal:' $$(FLOW_DIR)/eco_$(1).log)
endef

$(eval $(call eco_round,1,$(FLOW_DIR)/7_route.odb))
$(foreach round,$(wordlist 2,$(ECO_ROUNDS),$(shell seq 1 $(ECO_ROUNDS))),$(eval $(call eco_round,$(round),$(FLOW_DIR)/8_eco$(shell expr $(round) - 1).odb)))

$(FINAL_DIR)/lemur_rpd.def: $(LAST_ECO)
	@test -f $@ && touch $@

# GDS: the routed DEF merged with the cells' and macros' layouts
$(FINAL_DIR)/lemur_rpd.gds: $(FINAL_DIR)/lemur_rpd.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --out $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }

# picture of the routed layout
route-picture: $(FINAL_DIR)/lemur_rpd.png

$(FINAL_DIR)/lemur_rpd.png: $(FINAL_DIR)/lemur_rpd.def scripts/routed_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) \
	  -exit scripts/routed_picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

# manufacturability rules on the routed DEF, and a hand-written layout that breaks each rule, which the
# check must refuse
check-manufacturability: $(FINAL_DIR)/lemur_rpd.def
	scripts/check_manufacturability --sdc $(SDC_FUNC) --def $(FINAL_DIR)/lemur_rpd.def
	@if scripts/check_manufacturability --clock-root core_clk --def tests/cases/rules_broken.def > $(FINAL_DIR)/check_rules_case.log 2>&1; then \
	  echo "check_manufacturability passed tests/cases/rules_broken.def, which breaks every rule"; \
	  exit 1; \
	fi
	@for rule in clock_trunks padding reserved_tracks; do \
	  grep -q "^miss $$rule:" $(FINAL_DIR)/check_rules_case.log || { echo "check_manufacturability missed the broken $$rule of tests/cases/rules_broken.def"; exit 1; }; \
	done
	@grep -q "^padding: 0 of 1 pin-dense spare cells padded" $(FINAL_DIR)/check_rules_case.log \
	  || { echo "check_manufacturability missed the spare cell without padding in tests/cases/rules_broken.def"; exit 1; }
	@echo "check_manufacturability refused tests/cases/rules_broken.def on every rule"

# insertion delay and skew on the routed layout at SS, TT and FF in both modes
CLOCK_MODES = $(SDC_FUNC) constraints/lemur_rpd_shift.sdc

clock-report: $(FINAL_DIR)/lemur_rpd.def
	@missed=0; for sdc in $(CLOCK_MODES); do for corner in slow typical fast; do \
	  CLOCK_SDC=$$sdc CLOCK_SDCS="$(CLOCK_MODES)" CLOCK_CORNER=$$corner CLOCK_NETLIST=$(FINAL_DIR)/lemur_rpd.v \
	  CLOCK_SPEF=$(FINAL_DIR)/lemur_rpd.spef sta -no_init -no_splash -threads $(THREADS) -exit scripts/clock_report.tcl \
	  > $(FINAL_DIR)/clock_report_$$(basename $$sdc .sdc)_$$corner.log 2>&1 || missed=1; \
	  grep -h -A2 "^clock_report" $(FINAL_DIR)/clock_report_$$(basename $$sdc .sdc)_$$corner.log; done; done; \
	  exit $$missed

# failing endpoints sorted into classes by the names of their worst path's start and end, with the
# make-up of each class's worst path: setup at SS in the functional mode, and hold at FF in both modes
# (timing-classes-hold). The netlist is the final one, and CLASS_SPEF and CLASS_HOLD_SPEF name the
# extractions
CLASS_SPEF = $(FINAL_DIR)/lemur_rpd.spef
CLASS_HOLD_SPEF = $(CLASS_SPEF)

# class_timing SDC,CORNER,CHECK,SPEF,LOG
class_timing = mkdir -p $(FINAL_DIR) && CLASS_NETLIST=$(FINAL_DIR)/lemur_rpd.v CLASS_SPEF=$(4) CLASS_SDC=$(1) \
	CLASS_CORNER=$(2) CLASS_CHECK=$(3) sta -no_init -no_splash -threads $(THREADS) -exit scripts/timing_classes.tcl \
	> $(5) 2>&1; status=$$?; sed -n '/^timing_classes/p; /^class  /,/^$$/p' $(5); test $$status -eq 0

timing-classes:
	@$(call class_timing,$(SDC_FUNC),slow,setup,$(CLASS_SPEF),$(FINAL_DIR)/timing_classes.log)

timing-classes-hold:
	@$(call class_timing,$(SDC_FUNC),fast,hold,$(CLASS_HOLD_SPEF),$(FINAL_DIR)/timing_classes_hold_func.log)
	@$(call class_timing,constraints/lemur_rpd_shift.sdc,fast,hold,$(CLASS_HOLD_SPEF),$(FINAL_DIR)/timing_classes_hold_shift.log)

# picture of the placed layout, by OpenROAD from the DEF
picture: $(FLOW_DIR)/5_place.png

$(FLOW_DIR)/5_place.png: $(FLOW_DIR)/5_place.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) \
	  -exit scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# cell density of each placement region and free zone, on the placed database unless DENSITY_DB names
# another, and a floorplan of one way and a file that is no database, both of which must be refused
DENSITY_DB = $(FLOW_DIR)/5_place.odb
DENSITY_CASE = tests/cases/way_density_one_way.def

# way_density DATABASE,LOG
way_density = DENSITY_DB=$(1) ZONE_WIDTHS="$(ZONE_WIDTHS)" $(call run_stage,scripts/way_density.tcl,$(2)) > /dev/null 2>&1

way-density: $(DENSITY_DB) scripts/way_density.tcl flow/regions.tcl
	@mkdir -p $(FLOW_DIR)
	$(call way_density,$(DENSITY_DB),$(FLOW_DIR)/way_density.log) || { tail -20 $(FLOW_DIR)/way_density.log; exit 1; }
	@grep '^way_density:' $(FLOW_DIR)/way_density.log
	@if $(call way_density,$(DENSITY_CASE),$(FLOW_DIR)/way_density_case.log); then \
	  echo "way_density passed $(DENSITY_CASE), which holds one way"; exit 1; fi
	@grep -q '^way_density: missing regions way_1, ' $(FLOW_DIR)/way_density_case.log \
	  || { tail -20 $(FLOW_DIR)/way_density_case.log; echo "way_density refused $(DENSITY_CASE) for another reason"; exit 1; }
	@cp $(DENSITY_CASE) $(FLOW_DIR)/way_density_case.odb
	@if $(call way_density,$(FLOW_DIR)/way_density_case.odb,$(FLOW_DIR)/way_density_case_odb.log); then \
	  echo "way_density passed $(FLOW_DIR)/way_density_case.odb, which is no database"; exit 1; fi
	@grep -q '^way_density: .* is no readable database' $(FLOW_DIR)/way_density_case_odb.log \
	  || { tail -20 $(FLOW_DIR)/way_density_case_odb.log; echo "way_density refused $(FLOW_DIR)/way_density_case.odb for another reason"; exit 1; }
	@echo "way_density refused $(DENSITY_CASE), which holds one way, and the same file as a database"

# heat map of global routing use per gcell: a routed database's own global routes, or a global route
# made here on a placed one
CONGESTION_DB = $(FLOW_DIR)/7_route.odb

congestion-picture: $(FLOW_DIR)/congestion.png

$(FLOW_DIR)/congestion.png: $(CONGESTION_DB) scripts/congestion_map.tcl scripts/congestion_picture.py FORCE
	@mkdir -p $(FLOW_DIR)
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_TABLE=$(FLOW_DIR)/congestion.txt \
	  $(call run_stage,scripts/congestion_map.tcl,$(FLOW_DIR)/congestion.log) > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_DIR)/congestion.log; exit 1; }
	@grep '^congestion_map:' $(FLOW_DIR)/congestion.log
	$(PYTHON_EXE) scripts/congestion_picture.py --table $(FLOW_DIR)/congestion.txt --out $@

# the Floorplan chapter's copy of the congestion map of this slot's routed layout, committed
doc-congestion: $(FLOW_DIR)/congestion.png
	cp $< $(DOC_CONGESTION)

# floorplan and scan targets on the placed layout, and wrong targets files that the check must refuse:
# decision pins on the west edge, no supply strap allowed on M7, and the spare flops named among the
# flops that stay plain, which puts such a flop on every chain
CHECK_FLOORPLAN = scripts/check_floorplan --def $(FLOW_DIR)/5_place.def --start-def $(FLOW_DIR)/1_floorplan.def

check-floorplan: $(FLOW_DIR)/5_place.def
	$(CHECK_FLOORPLAN) --targets $(FLOORPLAN_TARGETS)
	@if $(CHECK_FLOORPLAN) --targets tests/cases/targets_decisions_west.toml > $(FLOW_DIR)/check_floorplan_case.log; then \
	  echo "check_floorplan passed tests/cases/targets_decisions_west.toml, which puts the decision pins on the wrong edge"; \
	  exit 1; \
	fi
	@if $(CHECK_FLOORPLAN) --targets tests/cases/targets_no_macro_straps.toml > $(FLOW_DIR)/check_floorplan_straps_case.log; then \
	  echo "check_floorplan passed tests/cases/targets_no_macro_straps.toml, which allows no supply strap on M7"; \
	  exit 1; \
	fi
	@if $(CHECK_FLOORPLAN) --targets tests/cases/targets_spares_unscanned.toml > $(FLOW_DIR)/check_floorplan_unscanned_case.log; then \
	  echo "check_floorplan passed tests/cases/targets_spares_unscanned.toml, which keeps the spare flops off the chains"; \
	  exit 1; \
	fi
	@grep -q "^MISS scan: chain [0-9] holds a synchronizer or divider flop" $(FLOW_DIR)/check_floorplan_unscanned_case.log \
	  || { cat $(FLOW_DIR)/check_floorplan_unscanned_case.log; echo "check_floorplan refused tests/cases/targets_spares_unscanned.toml for another reason"; exit 1; }
	@if $(CHECK_FLOORPLAN) --targets $(OTHER_SLOT_TARGETS) > $(FLOW_DIR)/check_floorplan_other_slot_case.log; then \
	  echo "check_floorplan passed $(OTHER_SLOT_TARGETS), the other slot's targets"; \
	  exit 1; \
	fi
	@grep -q "^MISS outline: core .* is [0-9.]*:1, not" $(FLOW_DIR)/check_floorplan_other_slot_case.log \
	  || { cat $(FLOW_DIR)/check_floorplan_other_slot_case.log; echo "check_floorplan refused $(OTHER_SLOT_TARGETS) for another reason"; exit 1; }
	@$(MAKE) --no-print-directory check-pins

# signal pins against the reference pin table by the pin rule of the targets file, and small layouts
# that the check must refuse on the named pin: one off its track, one on the wrong edge and two swapped
# in order, and one with a shape that it cannot read. It must pass the correct one
PINS_DEF = $(FLOW_DIR)/5_place.def
PINS_CASES = tests/cases/pins
PINS_CASE_FAULTS = off_track:'tracks: cpl_data\[0\] ' wrong_edge:'edges: dec_data\[1\] is on the north edge' \
	swapped:'order: 2 pins of the west edge .*hdr_data\[0\] at place 2 (reference 3), hdr_ready at place 3 (reference 2)'

check-pins: $(PINS_DEF)
	scripts/check_pins --def $(PINS_DEF) --targets $(FLOORPLAN_TARGETS)
	@mkdir -p $(FLOW_DIR)
	@scripts/check_pins --def $(PINS_CASES)/correct.def --targets $(PINS_CASES)/targets.toml > $(FLOW_DIR)/check_pins_correct.log 2>&1 \
	  || { cat $(FLOW_DIR)/check_pins_correct.log; echo "check_pins refused $(PINS_CASES)/correct.def"; exit 1; }
	@for fault in $(PINS_CASE_FAULTS); do \
	  name=$${fault%%:*}; miss=$${fault#*:}; log=$(FLOW_DIR)/check_pins_$$name.log; \
	  scripts/check_pins --def $(PINS_CASES)/$$name.def --targets $(PINS_CASES)/targets.toml > $$log 2>&1; status=$$?; \
	  test $$status -eq 1 || { cat $$log; echo "check_pins gave $$status on $(PINS_CASES)/$$name.def, not 1"; exit 1; }; \
	  grep -q "^miss $$miss" $$log || { cat $$log; echo "check_pins refused $(PINS_CASES)/$$name.def for another reason"; exit 1; }; \
	done
	@scripts/check_pins --def $(PINS_CASES)/unreadable.def --targets $(PINS_CASES)/targets.toml > $(FLOW_DIR)/check_pins_unreadable.log 2>&1; \
	  status=$$?; test $$status -eq 2 || { cat $(FLOW_DIR)/check_pins_unreadable.log; echo "check_pins gave $$status on $(PINS_CASES)/unreadable.def, not 2"; exit 1; }
	@echo "check_pins refused every pin case on its pin and passed the correct one"

# spare cells against the plan, on the placed layout unless SPARES_DEF names another, and a hand-written
# layout with a type missing from one cluster, a flop too far from the logic, an input off its tie net,
# a flop on no scan chain and a flop whose D is off its tie net with no used list, which the check must
# refuse on each of them, while it takes the flop that is on its chain as it should be. SPARES_USED
# names a change's list of used spares, and stays empty for a layout as released
SPARES_DEF = $(FLOW_DIR)/5_place.def
SPARES_USED =
SPARES_TARGETS = $(FLOORPLAN_TARGETS)
SPARES_CASE = tests/cases/spares_broken.def
SPARES_CASE_TARGETS = tests/cases/targets_spares_broken.toml
SPARES_CASE_FAULTS = 'count: nand: 2 of 3 ' 'mix: cluster 1 has 0 of 1 nand' 'inputs: spare_1_inv_0 A is on data_1,' \
	'distance: flop: [0-9.]* um from out_buffer ' 'scan: spare_2_flop SI is on the tie net spare_2_low, not on a scan chain' \
	'scan: spare_2_flop SE is on the tie net spare_2_low, not on a scan chain' 'scan: spare_2_flop QN drives no scan input' \
	'inputs: spare_0_flop D is on data_2, not spare_0_low' \
	'unnamed: spare_0_flop is connected as a used spare (D on data_2) and no used list is given'
SPARES_CASE_KEPT = spare_1_flop

# a changed layout of the same plan with its used list, whose NAND2 and first flop are used as listed;
# the second listed flop keeps D on its tie net and the unused flop ends the chain, which must be refused
SPARES_USED_CASE = tests/cases/spares_used_broken.def
SPARES_USED_CASE_LIST = tests/cases/spares_used_broken.txt
SPARES_USED_CASE_FAULTS = 'used: spare_2_inv_0 A is on the tie net spare_2_low' 'inputs: spare_1_inv_1 A is on no net,' \
	'unnamed: spare_2_nand is connected as a used spare' 'used: .* names spare_4_inv_0, which the layout does not hold' \
	'used: .* names inverter_3 (.*), which is no spare' 'used: spare_2_flop D is on the tie net spare_2_low' \
	'scan: spare_0_flop QN ends a chain'
SPARES_USED_CASE_KEPT = spare_0_nand spare_1_flop

check-spares: $(SPARES_DEF) $(SPARES_USED)
	scripts/check_spares --def $(SPARES_DEF) --targets $(SPARES_TARGETS) $(addprefix --used ,$(SPARES_USED)) \
	  --scan-report $(SCAN_REPORT)
	@mkdir -p $(FLOW_DIR)
	@scripts/check_spares --def $(SPARES_CASE) --targets $(SPARES_CASE_TARGETS) > $(FLOW_DIR)/check_spares_case.log 2>&1; status=$$?; \
	  test $$status -eq 1 || { cat $(FLOW_DIR)/check_spares_case.log; echo "check_spares gave $$status on $(SPARES_CASE), not 1"; exit 1; }
	@for fault in $(SPARES_CASE_FAULTS); do \
	  grep -q "^miss $$fault" $(FLOW_DIR)/check_spares_case.log || { echo "check_spares missed the fault '$$fault' of $(SPARES_CASE)"; exit 1; }; \
	done
	@for spare in $(SPARES_CASE_KEPT); do \
	  ! grep '^miss ' $(FLOW_DIR)/check_spares_case.log | grep -qw $$spare || { echo "check_spares refused $$spare of $(SPARES_CASE), which is on its chain"; exit 1; }; \
	done
	@echo "check_spares refused $(SPARES_CASE) on every planted fault and passed its chained flop"
	@scripts/check_spares --def $(SPARES_CASE) --targets $(SPARES_CASE_TARGETS) --scan-report tests/cases/spares_kept_off.log \
	  > $(FLOW_DIR)/check_spares_kept_off_case.log 2>&1; \
	  grep -q "^miss inputs: spare_1_flop SI is on data_3, not spare_1_low" $(FLOW_DIR)/check_spares_kept_off_case.log \
	  || { cat $(FLOW_DIR)/check_spares_kept_off_case.log; echo "check_spares took the chained spare_1_flop, which tests/cases/spares_kept_off.log names as off the chains"; exit 1; }
	@scripts/check_spares --def $(SPARES_USED_CASE) --targets $(SPARES_CASE_TARGETS) --used $(SPARES_USED_CASE_LIST) \
	  > $(FLOW_DIR)/check_spares_used_case.log 2>&1; status=$$?; \
	  test $$status -eq 1 || { cat $(FLOW_DIR)/check_spares_used_case.log; echo "check_spares gave $$status on $(SPARES_USED_CASE), not 1"; exit 1; }
	@for fault in $(SPARES_USED_CASE_FAULTS); do \
	  grep -q "^miss $$fault" $(FLOW_DIR)/check_spares_used_case.log || { echo "check_spares missed the fault '$$fault' of $(SPARES_USED_CASE)"; exit 1; }; \
	done
	@for spare in $(SPARES_USED_CASE_KEPT); do \
	  ! grep '^miss ' $(FLOW_DIR)/check_spares_used_case.log | grep -qw $$spare || { echo "check_spares refused $$spare of $(SPARES_USED_CASE), which is used as listed"; exit 1; }; \
	done
	@echo "check_spares refused $(SPARES_USED_CASE) on every planted fault and passed its used spares"
	@scripts/check_spares --def $(SPARES_DEF) --targets $(OTHER_SLOT_TARGETS) $(addprefix --used ,$(SPARES_USED)) \
	  --scan-report $(SCAN_REPORT) > $(FLOW_DIR)/check_spares_other_slot_case.log 2>&1; status=$$?; \
	  test $$status -eq 1 || { cat $(FLOW_DIR)/check_spares_other_slot_case.log; echo "check_spares gave $$status with $(OTHER_SLOT_TARGETS), the other slot's targets, not 1"; exit 1; }
	@grep -q "^miss count: [0-9]* clusters, the plan has" $(FLOW_DIR)/check_spares_other_slot_case.log \
	  || { cat $(FLOW_DIR)/check_spares_other_slot_case.log; echo "check_spares refused $(OTHER_SLOT_TARGETS) for another reason"; exit 1; }
	@echo "check_spares refused this layout against $(OTHER_SLOT_TARGETS), the other slot's targets"

# hand-off views from the routed database: abstract, a timing model for each corner, constraints.
# The models are written without the input driving cells, which would else count into every arc
VIEWS_DIR = $(FINAL_DIR)/views
VIEW_CORNERS = slow typical fast

views: $(VIEWS_DIR)/lemur_rpd.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lemur_rpd_$(corner).lib)
	cp $(SDC_FUNC) constraints/lemur_rpd_shift.sdc $(VIEWS_DIR)/
	@ls $(VIEWS_DIR)

# The model writer drops exceptions with -to, so the cfg reset's two-cycle paths would set the late
# AXI ready and valid arcs, 24 to 28 ps early at SS (run r15). The model cuts their setup instead,
# which is safe because they are shorter than the cfg_clk registers' paths to the same outputs, and
# keeps their hold, since they give those outputs' earliest arcs
$(VIEWS_DIR)/model.sdc: $(SDC_FUNC)
	@mkdir -p $(VIEWS_DIR)
	grep -v -e '^set_driving_cell' -e '^set_multicycle_path .*-from $$cfg_reset_register' $< > $@
	echo 'set_false_path -setup -from $$cfg_reset_register' >> $@
	@test $$(grep -c '^set_multicycle_path .*-from $$cfg_reset_register' $<) -eq 2 || { echo "$<: the cfg reset multicycle paths were not found"; exit 1; }

$(VIEWS_DIR)/lemur_rpd_%.lib: $(FINAL_DIR)/lemur_rpd.def $(VIEWS_DIR)/model.sdc flow/views.tcl
	STAGE_INPUT=$(LAST_ECO) STAGE_OUTPUT=$(VIEWS_DIR)/scratch SDC_FILE=$(VIEWS_DIR)/model.sdc CORNERS=$* \
	  VIEW_CORNER=$* VIEW_SPEF=$(FINAL_DIR)/lemur_rpd.spef VIEW_LIB=$@ \
	  VIEW_LEF=$(if $(filter slow,$*),$(VIEWS_DIR)/abstract.lef) \
	  $(call run_stage,flow/views.tcl,$(VIEWS_DIR)/views_$*.log) > /dev/null 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }

# the writer's abstract covers every signal pin with its own layer's obstruction and all of M7; the
# finished one obstructs the signal layers whole, but for the reserved tracks and each pin's way in
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(VIEWS_DIR)/lemur_rpd.lef: $(VIEWS_DIR)/lemur_rpd_slow.lib scripts/finish_abstract
	scripts/finish_abstract --lef $(VIEWS_DIR)/abstract.lef --def $(FINAL_DIR)/lemur_rpd.def --tech-lef $(TECH_LEF) --out $@

# trial of the abstract at the chip, outside CI: the block as a fixed macro in a wrapper a little
# larger, each signal pin tied to a wrapper pin on its side, and four nets across the block each way,
# routed on the block's signal layers. It reports what the router did and fails only where it stops
TRIAL_DIR = $(BUILD)/trial
TRIAL_LEF = $(VIEWS_DIR)/lemur_rpd.lef
TRIAL_BLOCK_DEF = $(FINAL_DIR)/lemur_rpd.def
TRIAL_THREADS = 3

abstract-trial: private THREADS = $(TRIAL_THREADS)
abstract-trial: $(TRIAL_LEF) scripts/wrapper_netlist flow/abstract_trial.tcl
	@mkdir -p $(TRIAL_DIR)
	scripts/wrapper_netlist --lef $(TRIAL_LEF) --out $(TRIAL_DIR)/wrapper.v
	@TRIAL_LEF=$(TRIAL_LEF) TRIAL_NETLIST=$(TRIAL_DIR)/wrapper.v TRIAL_BLOCK_DEF=$(TRIAL_BLOCK_DEF) TRIAL_DIR=$(TRIAL_DIR) \
	  $(call run_stage,flow/abstract_trial.tcl,$(TRIAL_DIR)/trial.log) > /dev/null 2>&1; status=$$?; \
	  grep '^trial' $(TRIAL_DIR)/trial.log; \
	  test $$status -eq 0 || { tail -20 $(TRIAL_DIR)/trial.log; exit 1; }

# hand-off set for chip integration from the final routed database, with a manifest of sizes and the
# commit that it was built from
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_COPIES = lemur_rpd.def lemur_rpd.gds lemur_rpd.spef
HANDOFF_VIEWS = lemur_rpd.lef $(foreach corner,$(VIEW_CORNERS),lemur_rpd_$(corner).lib)
HANDOFF_CONSTRAINTS = lemur_rpd_func.sdc lemur_rpd_shift.sdc
HANDOFF_FILES = lemur_rpd.odb $(HANDOFF_COPIES) $(HANDOFF_VIEWS) lemur_rpd.v lemur_rpd_lvs.v $(HANDOFF_CONSTRAINTS) \
  lemur_rpd_spares.txt

handoff: $(HANDOFF_DIR)/manifest.txt

$(FINAL_DIR)/lemur_rpd.spef: $(LAST_ECO)
	@test -f $@ && touch $@

$(HANDOFF_DIR)/lemur_rpd.odb: $(LAST_ECO)
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES)): $(HANDOFF_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# each mode's constraints with the port budgets' reference pins chosen on the routed layout, so that
# they read without the sign-off command's sdc.tcl. The clock arrivals are measured one corner a session,
# because with several corners loaded the divided clock's latency mixes them
SDC_CORNERS = slow typical fast
ARRIVALS_DIR = $(FINAL_DIR)/arrivals

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_CONSTRAINTS)): $(HANDOFF_DIR)/lemur_rpd_%.sdc: constraints/lemur_rpd_%.sdc \
    $(FINAL_DIR)/lemur_rpd.v $(FINAL_DIR)/lemur_rpd.spef scripts/clock_arrivals.tcl scripts/handoff_sdc.tcl
	@mkdir -p $(@D) $(ARRIVALS_DIR)
	@for corner in $(SDC_CORNERS); do \
	  ARRIVAL_SDC=$< ARRIVAL_CORNER=$$corner ARRIVAL_NETLIST=$(FINAL_DIR)/lemur_rpd.v ARRIVAL_SPEF=$(FINAL_DIR)/lemur_rpd.spef \
	  ARRIVAL_TABLE=$(ARRIVALS_DIR)/$*_$$corner.txt sta -no_init -no_splash -threads $(THREADS) -exit scripts/clock_arrivals.tcl \
	  > $(ARRIVALS_DIR)/$*_$$corner.log 2>&1 || { tail -20 $(ARRIVALS_DIR)/$*_$$corner.log; exit 1; }; \
	  grep -h '^clock_arrivals:' $(ARRIVALS_DIR)/$*_$$corner.log; \
	done
	HANDOFF_SDC_SOURCE=$< HANDOFF_SDC=$@ \
	  HANDOFF_SDC_ARRIVALS="$(foreach corner,$(SDC_CORNERS),$(corner) $(ARRIVALS_DIR)/$*_$(corner).txt)" \
	  sta -no_init -no_splash -exit scripts/handoff_sdc.tcl

# the flow's final netlist keeps fill and taps, since its -remove_cells names no master, so both
# netlists are written again from the database: the one for timing without fill, decap and taps, the
# one for LVS at the top with them and with their supply connections
$(HANDOFF_DIR)/lemur_rpd.v: $(LAST_ECO) scripts/write_netlist.tcl
	@mkdir -p $(@D) $(VIEWS_DIR)
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ NETLIST_LOGIC_ONLY=1 \
	  $(call run_stage,scripts/write_netlist.tcl,$(VIEWS_DIR)/netlist.log) > /dev/null 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/netlist.log; exit 1; }

$(HANDOFF_DIR)/lemur_rpd_lvs.v: $(LAST_ECO) scripts/write_netlist.tcl
	@mkdir -p $(@D) $(VIEWS_DIR)
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ NETLIST_SUPPLIES=1 \
	  $(call run_stage,scripts/write_netlist.tcl,$(VIEWS_DIR)/netlist_lvs.log) > /dev/null 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/netlist_lvs.log; exit 1; }

# the spare cells, one a row, for metal-only changes; a miss of the check keeps the list only where
# signoff/pending lists it
$(HANDOFF_DIR)/lemur_rpd_spares.txt: $(FINAL_DIR)/lemur_rpd.def $(SPARES_TARGETS) scripts/check_spares $(SPARES_USED)
	@mkdir -p $(@D)
	scripts/check_spares --def $< --targets $(SPARES_TARGETS) $(addprefix --used ,$(SPARES_USED)) \
	  --scan-report $(SCAN_REPORT) --list $@ \
	  || { test $$? -eq 1 && scripts/pending_listed spares; }

# the manifest is written on every call, because the commit can change while the files stay
$(HANDOFF_DIR)/manifest.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) FORCE
	@commit=$$(git rev-parse HEAD) || exit 1; \
	  changes=$$(git status --porcelain) || exit 1; \
	  { echo "lemur_rpd hand-off, built from commit $$commit$${changes:+ with local changes}"; \
	    echo; \
	    for file in $(HANDOFF_FILES); do printf '%-24s %12s bytes\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file); done; \
	    echo; \
	    echo "lemur_rpd.v is the netlist for timing, without fill, decap and taps. lemur_rpd_lvs.v keeps them"; \
	    echo "with their supply connections, for LVS at the top. lemur_rpd.spef is one extraction for every corner."; \
	    echo "lemur_rpd_spares.txt lists the spare cells and their tie nets."; \
	    $(if $(SPARES_USED),echo "Its column drives gives the net that each used spare drives.";) \
	  } > $@
	@cat $@

# trial reading of the hand-off set as the chip reads it: the netlist, the SPEF and each mode's SDC with
# only the kit's and the macros' Liberty, at SS and at FF, one corner a session. A warning or an error
# fails it. The same ports are timed with the block's own constraints on the same files, and an SDC that
# names a port the block does not have, and one that sources sdc.tcl, must be refused
HANDOFF_TRIAL_DIR = $(BUILD)/handoff_trial
HANDOFF_TRIAL_CORNERS = slow fast
HANDOFF_SDC_CASE = tests/cases/handoff_unknown_port.sdc

# reading MODE,CORNER,SIDE,SDC,LOG
reading = READ_MODE=$(1) READ_CORNER=$(2) READ_SIDE=$(3) READ_SDC=$(4) READ_NETLIST=$(HANDOFF_DIR)/lemur_rpd.v \
	READ_SPEF=$(HANDOFF_DIR)/lemur_rpd.spef sta -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_reading.tcl \
	> $(5) 2>&1
# reading_alone MODE,CORNER,SDC,LOG
reading_alone = $(call reading,$(1),$(2),handoff,$(3),$(4)) && ! $(call reading_faults,$(4))
# reading_faults LOG: warnings and errors after the kit's Liberty
reading_faults = sed -n '/^reading the hand-off set$$/,$$p' $(1) | grep -E '^(Warning|Error)'

handoff-sdc: $(addprefix $(HANDOFF_DIR)/,lemur_rpd.v lemur_rpd.spef $(HANDOFF_CONSTRAINTS))
	@mkdir -p $(HANDOFF_TRIAL_DIR)
	@failed=0; \
	for mode in func shift; do for corner in $(HANDOFF_TRIAL_CORNERS); do \
	  log=$(HANDOFF_TRIAL_DIR)/handoff_$${mode}_$$corner.log; \
	  $(call reading_alone,$$mode,$$corner,$(HANDOFF_DIR)/lemur_rpd_$$mode.sdc,$$log) || { grep handoff_reading: $$log; failed=1; }; \
	  log=$(HANDOFF_TRIAL_DIR)/block_$${mode}_$$corner.log; \
	  $(call reading,$$mode,$$corner,block,constraints/lemur_rpd_$$mode.sdc,$$log) || { tail -5 $$log; failed=1; }; \
	done; done; \
	echo "warnings and errors in reading the hand-off set: $$(for log in $(HANDOFF_TRIAL_DIR)/handoff_*.log; do $(call reading_faults,$$log); done | wc -l)"; \
	cat $(HANDOFF_TRIAL_DIR)/handoff_*.log $(HANDOFF_TRIAL_DIR)/block_*.log | awk '$$1 == "port_slack" { \
	    key = sprintf("%-6s %-6s %-14s", $$2, $$4, $$5); \
	    if (!(key in seen)) { seen[key] = 1; order[count++] = key }; slack[key, $$6] = $$7 } \
	  END { printf "%-6s %-6s %-14s %9s %9s %9s\n", "mode", "check", "port", "hand-off", "block", "diff"; \
	    for (i = 0; i < count; i++) { key = order[i]; \
	      printf "%s %9.1f %9.1f %9.1f\n", key, slack[key, "handoff"], slack[key, "block"], slack[key, "handoff"] - slack[key, "block"] } }'; \
	exit $$failed
	@if $(call reading_alone,func,slow,$(HANDOFF_SDC_CASE),$(HANDOFF_TRIAL_DIR)/case_unknown_port.log) > /dev/null; then \
	  echo "the trial reading passed $(HANDOFF_SDC_CASE), which names a port that the block does not have"; \
	  exit 1; \
	fi
	@grep -q "port 'hdr_vaild' not found" $(HANDOFF_TRIAL_DIR)/case_unknown_port.log \
	  || { echo "the trial reading refused $(HANDOFF_SDC_CASE) without finding its unknown port"; exit 1; }
	@if $(call reading_alone,func,slow,$(SDC_FUNC),$(HANDOFF_TRIAL_DIR)/case_source.log) > /dev/null; then \
	  echo "the trial reading passed $(SDC_FUNC), which sources the sign-off command's sdc.tcl"; \
	  exit 1; \
	fi
	@grep -q "the hand-off constraints source /opt/signoff/sdc.tcl" $(HANDOFF_TRIAL_DIR)/case_source.log \
	  || { echo "the trial reading refused $(SDC_FUNC) without finding its source line"; exit 1; }
	@echo "the trial reading refused $(HANDOFF_SDC_CASE) and $(SDC_FUNC)"

# comparison of two hand-off sets: the abstract, the timing model of each corner and the netlist for
# timing. ECO_CHANGES lists the netlist difference that an ECO intends, one change a line with every
# changed pin connection, and the comparison then fails on any other. Hand-written pairs under
# tests/cases/handoff_compare must then give exactly their differences, and a list of changes that
# misses one, one that has one too many, a metal-only change listed with a wrong net or without its
# connections and an abstract that cannot be read must be refused.
# COMPARE_MODE=new-implementation compares a set built again from rtl/ with the release that it
# replaces in the chip: pins and arcs must stay, the obstructions and the arcs' changes are reported
# and the netlist is not compared. The case's new implementation must then pass with exactly its
# differences, and the same set with a moved pin, with a missing arc and with an added arc must be
# refused. Only the summary and the tables are printed in that mode, the full report stays in
# COMPARE_DIR.
# COMPARE_MODE=derivative compares a slot's set (SLOT=narrow, in NEW_HANDOFF by default) with
# release 2.0's, which OLD_HANDOFF must name: pins, edges and order and every arc must stay, each
# signal pin must sit at its place in the slot's PIN_PLACES and the abstract must have the slot's
# die, the core with the floorplan's margin of 2.16 um on each side. The obstructions and the arcs'
# changes are reported and the netlist is not compared. The case's narrow set must then pass with
# exactly its differences, and the same set with a pin off its place, with two pins swapped in the
# abstract and its pin table and with a missing arc must be refused. For example
#   make handoff-compare COMPARE_MODE=derivative SLOT=narrow OLD_HANDOFF=<release 2.0's set>
OLD_HANDOFF = $(if $(filter derivative,$(COMPARE_MODE)),,$(HANDOFF_DIR))
NEW_HANDOFF = $(if $(filter derivative,$(COMPARE_MODE)),$(HANDOFF_DIR),$(BUILD)/eco/handoff)
COMPARE_SIZE = $(shell echo $(CORE_SIZE) | awk '{ printf "%.3f %.3f", $$1 + 4.32, $$2 + 4.32 }')
ECO_CHANGES =
COMPARE_MODE = eco
COMPARE_DIR = $(BUILD)/handoff_compare
COMPARE_CASE = tests/cases/handoff_compare

# compare_case NEW,EXPECT,LOG: the case's old set against NEW, with an optional list of changes
compare_case = scripts/compare_handoff --old $(COMPARE_CASE)/old --new $(COMPARE_CASE)/$(1) \
	$(if $(2),--expect $(COMPARE_CASE)/$(2)) > $(COMPARE_DIR)/$(3).log 2>&1
# implementation_case OLD,NEW,LOG: two of the case's sets, the second a new implementation of the first
implementation_case = scripts/compare_handoff --new-implementation --old $(COMPARE_CASE)/$(1) --new $(COMPARE_CASE)/$(2) \
	> $(COMPARE_DIR)/$(3).log 2>&1
# derivative_case OLD,NEW,TABLE,SIZE,LOG: two of the case's sets, the second a derivative of the first
derivative_case = scripts/compare_handoff --derivative --old $(COMPARE_CASE)/$(1) --new $(COMPARE_CASE)/$(2) \
	--pin-places $(COMPARE_CASE)/$(3) --size $(4) > $(COMPARE_DIR)/$(5).log 2>&1

handoff-compare:
	@mkdir -p $(COMPARE_DIR)
	@case "$(COMPARE_MODE)" in eco|new-implementation) ;; \
	  derivative) test -n "$(SLOT)" -a -n "$(OLD_HANDOFF)" \
	    || { echo "COMPARE_MODE=derivative takes the derivative's SLOT and release 2.0's set in OLD_HANDOFF"; exit 2; } ;; \
	  *) echo "COMPARE_MODE is eco, new-implementation or derivative, not $(COMPARE_MODE)"; exit 2 ;; esac
	@scripts/compare_handoff --old $(OLD_HANDOFF) --new $(NEW_HANDOFF) $(if $(ECO_CHANGES),--expect $(ECO_CHANGES)) \
	  $(if $(filter new-implementation,$(COMPARE_MODE)),--new-implementation) \
	  $(if $(filter derivative,$(COMPARE_MODE)),--derivative --pin-places $(PIN_PLACES) --size $(COMPARE_SIZE)) \
	  > $(COMPARE_DIR)/report.txt; status=$$?; \
	  if test $(COMPARE_MODE) != eco; then \
	    grep -v '^  ' $(COMPARE_DIR)/report.txt; echo "full report in $(COMPARE_DIR)/report.txt"; \
	  else cat $(COMPARE_DIR)/report.txt; fi; \
	  exit $$status
	@$(call compare_case,old,,case_same) && grep -q '^differences: none$$' $(COMPARE_DIR)/case_same.log \
	  || { echo "compare_handoff found a difference between $(COMPARE_CASE)/old and itself"; exit 1; }
	@$(call compare_case,new,,case_differences) \
	  || { echo "compare_handoff could not compare $(COMPARE_CASE)/old and new"; exit 1; }
	@grep '^  ' $(COMPARE_DIR)/case_differences.log | sed 's/^  //' | diff $(COMPARE_CASE)/differences.txt - \
	  || { echo "compare_handoff did not report exactly $(COMPARE_CASE)/differences.txt"; exit 1; }
	@$(call compare_case,new,eco_changes.txt,case_changes) \
	  || { echo "compare_handoff refused $(COMPARE_CASE)/eco_changes.txt, which lists every change"; exit 1; }
	@for case in incomplete:'^unexpected cell_removed _103_:' extra:'^missing net_changed _001_:'; do \
	  changes=eco_changes_$${case%%:*}.txt; \
	  $(call compare_case,new,$$changes,case_$${case%%:*}); status=$$?; \
	  test $$status -eq 1 || { echo "compare_handoff gave $$status on $(COMPARE_CASE)/$$changes, not 1"; exit 1; }; \
	  grep -q "$${case#*:}" $(COMPARE_DIR)/case_$${case%%:*}.log \
	    || { echo "compare_handoff refused $(COMPARE_CASE)/$$changes without naming its wrong change"; exit 1; }; \
	done
	@$(call compare_case,metal_only,metal_changes.txt,case_metal) \
	  || { echo "compare_handoff refused $(COMPARE_CASE)/metal_changes.txt, which lists every change of metal_only"; exit 1; }
	@for case in wrong_net:'^missing connection _102_/B _002_:' wrong_net:'^unexpected connection _102_/B _003_:' \
	    nets_only:'^unexpected connection _103_/A hdr_valid:'; do \
	  changes=metal_changes_$${case%%:*}.txt; \
	  $(call compare_case,metal_only,$$changes,case_metal_$${case%%:*}); status=$$?; \
	  test $$status -eq 1 || { echo "compare_handoff gave $$status on $(COMPARE_CASE)/$$changes, not 1"; exit 1; }; \
	  grep -q "$${case#*:}" $(COMPARE_DIR)/case_metal_$${case%%:*}.log \
	    || { echo "compare_handoff refused $(COMPARE_CASE)/$$changes without naming its wrong connection"; exit 1; }; \
	done
	@$(call compare_case,unreadable,,case_unreadable); status=$$?; \
	  test $$status -eq 2 || { echo "compare_handoff gave $$status on $(COMPARE_CASE)/unreadable, not 2"; exit 1; }; \
	  grep -q 'unreadable/lemur_rpd.lef:17: cannot read VIA' $(COMPARE_DIR)/case_unreadable.log \
	    || { echo "compare_handoff refused $(COMPARE_CASE)/unreadable without naming its VIA line"; exit 1; }
	@$(call implementation_case,old,old,case_implementation_same) && grep -q '^differences: none$$' $(COMPARE_DIR)/case_implementation_same.log \
	  || { echo "compare_handoff found a difference between $(COMPARE_CASE)/old and itself as a new implementation"; exit 1; }
	@$(call implementation_case,old,implementation,case_implementation) \
	  || { echo "compare_handoff refused $(COMPARE_CASE)/implementation, which keeps every pin and arc"; exit 1; }
	@grep '^  ' $(COMPARE_DIR)/case_implementation.log | sed 's/^  //' | diff $(COMPARE_CASE)/implementation_differences.txt - \
	  || { echo "compare_handoff did not report exactly $(COMPARE_CASE)/implementation_differences.txt"; exit 1; }
	@grep -Eq '^hdr +setup_rising +3 +-4\.00 +\+2\.00 +hdr_data\[1\] from core_clk setup_rising$$' $(COMPARE_DIR)/case_implementation.log \
	  && grep -q '^netlist: not compared' $(COMPARE_DIR)/case_implementation.log \
	  || { echo "compare_handoff gave no table of changes or no netlist line for $(COMPARE_CASE)/implementation"; exit 1; }
	@for case in old:implementation_moved_pin:'^refused in abstract: pin hdr_valid: shape removed M4 RECT 0 6.48 0.084 6.504$$' \
	    old:implementation_missing_arc:'^refused in timing slow: arc removed hdr_valid from core_clk hold_rising$$' \
	    implementation_missing_arc:implementation:'^refused in timing slow: arc added hdr_valid from core_clk hold_rising$$'; do \
	  old=$${case%%:*}; rest=$${case#*:}; new=$${rest%%:*}; log=case_$${old}_$$new; \
	  $(call implementation_case,$$old,$$new,$$log); status=$$?; \
	  test $$status -eq 1 || { echo "compare_handoff gave $$status on $(COMPARE_CASE)/$$new against $$old, not 1"; exit 1; }; \
	  grep -q "$${rest#*:}" $(COMPARE_DIR)/$$log.log \
	    || { echo "compare_handoff refused $(COMPARE_CASE)/$$new against $$old without naming its difference"; exit 1; }; \
	done
	@$(call derivative_case,wide,wide,wide_pin_places.txt,20.16 12.96,case_derivative_same) \
	  && grep -q '^differences: none$$' $(COMPARE_DIR)/case_derivative_same.log \
	  || { echo "compare_handoff found a difference between $(COMPARE_CASE)/wide and itself as a derivative"; exit 1; }
	@$(call derivative_case,wide,narrow,narrow_pin_places.txt,17.46 12.96,case_derivative) \
	  || { echo "compare_handoff refused $(COMPARE_CASE)/narrow, which keeps every pin's edge and order at the rule's places and every arc"; exit 1; }
	@grep '^  ' $(COMPARE_DIR)/case_derivative.log | sed 's/^  //' | diff $(COMPARE_CASE)/narrow_differences.txt - \
	  || { echo "compare_handoff did not report exactly $(COMPARE_CASE)/narrow_differences.txt"; exit 1; }
	@grep -q '^abstract size of lemur_rpd: 20.16 x 12.96 um old, 17.46 x 12.96 um new, the slot.s 17.46 x 12.96 um$$' $(COMPARE_DIR)/case_derivative.log \
	  && grep -Eq '^south +-2\.688 +\+0 +2 +cfg_rst_n and 1 more$$' $(COMPARE_DIR)/case_derivative.log \
	  && grep -Eq '^hdr +setup_rising +3 +-1\.80 +\+0\.00 +hdr_data\[1\] from core_clk setup_rising$$' $(COMPARE_DIR)/case_derivative.log \
	  && grep -q '^netlist: not compared' $(COMPARE_DIR)/case_derivative.log \
	  || { echo "compare_handoff gave no size, no table of moves or changes or no netlist line for $(COMPARE_CASE)/narrow"; exit 1; }
	@for case in narrow_moved_pin:narrow_pin_places.txt:'^refused in abstract: pin cpl_valid: M5 RECT 12.66 12.876 12.684 12.96 where the pin table places M5 RECT 12.672 12.876 12.696 12.96$$' \
	    narrow_swapped_pins:narrow_swapped_pin_places.txt:'^refused in abstract: south edge order: scan_in\[1\] at place 1 of 5, where the old abstract has scan_in\[0\]$$' \
	    narrow_missing_arc:narrow_pin_places.txt:'^refused in timing slow: arc removed hdr_valid from core_clk hold_rising$$'; do \
	  new=$${case%%:*}; rest=$${case#*:}; table=$${rest%%:*}; \
	  $(call derivative_case,wide,$$new,$$table,17.46 12.96,case_$$new); status=$$?; \
	  test $$status -eq 1 || { echo "compare_handoff gave $$status on $(COMPARE_CASE)/$$new as a derivative, not 1"; exit 1; }; \
	  grep -q "$${rest#*:}" $(COMPARE_DIR)/case_$$new.log \
	    || { echo "compare_handoff refused $(COMPARE_CASE)/$$new as a derivative without naming its difference"; exit 1; }; \
	done
	@grep -q '^derivative: 2 differences refused' $(COMPARE_DIR)/case_narrow_swapped_pins.log \
	  || { echo "compare_handoff refused $(COMPARE_CASE)/narrow_swapped_pins for more than the order of its two pins"; exit 1; }
	@echo "compare_handoff reported every difference of $(COMPARE_CASE) and refused its wrong lists of changes, its wrong connections and its unreadable abstract"
	@echo "compare_handoff passed $(COMPARE_CASE)/implementation with exactly its differences and refused its moved pin, its missing arc and its added arc"
	@echo "compare_handoff passed $(COMPARE_CASE)/narrow as a derivative with exactly its differences and refused its pin off its place, its swapped pins and its missing arc"

clean-flow:
	rm -rf $(FLOW_DIR)

include checks.mk
include eco.mk
