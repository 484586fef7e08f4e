# bench, sign-off and CI targets

SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_JOBS = 8
# --record writes the run's figures to runs/signoff.csv, for a run that sets the record
SIGNOFF_FLAGS =
CI_FUNCTION_CHECKS = lock,design,bench,mutants,coverage

.PHONY: bench function early check-flow ci signoff own-checks power-sources ir-estimate readme-picture

# lock, design and bench, without layout
bench:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

# the same with mutants, as CI runs it
function:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

# constraints and taps on the placed layout
early: $(FLOW_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $< -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# the routed result against signoff/pending, and a hand-written bad result that must be refused
FLOW_CASE = tests/cases/flow_case

check-flow: $(LAST_ECO)
	scripts/check_flow --setup $(FLOW_DIR)/eco_setup_ends.rpt --hold $(FLOW_DIR)/eco_hold_ends.rpt \
	  --log $(FLOW_DIR)/eco_$(ECO_ROUNDS).log --def $(FINAL_DIR)/lemur_rpd.def --pending signoff/pending
	@if scripts/check_flow --setup $(FLOW_CASE)/setup_ends.rpt --hold $(FLOW_CASE)/hold_ends.rpt \
	  --log $(FLOW_CASE)/route.log --def $(FLOW_CASE)/unrouted.def --pending /dev/null > $(FLOW_DIR)/check_flow_case.log 2>&1; then \
	  echo "check_flow passed $(FLOW_CASE), which has negative slack, router violations and an open net"; \
	  exit 1; \
	fi

# every CI step runs, for release 2.0's slot and then the narrow slot's, and the tally closes the log
ci:
	scripts/run_steps \
	  function "$(MAKE) --no-print-directory function" \
	  bench-sim "$(MAKE) --no-print-directory bench-sim" \
	  vectors "python3 model/check_vectors.py && python3 model/check_vectors.py --self-test" \
	  route "$(MAKE) --no-print-directory routed THREADS=$(THREADS)" \
	  check-flow "$(MAKE) --no-print-directory check-flow" \
	  early "$(MAKE) --no-print-directory early" \
	  floorplan "$(MAKE) --no-print-directory check-floorplan && $(MAKE) --no-print-directory check-spares" \
	  equivalence "$(MAKE) --no-print-directory equiv DFT_STAGE=final || scripts/pending_listed equivalence" \
	  narrow-route "$(MAKE) --no-print-directory routed SLOT=narrow THREADS=$(THREADS)" \
	  narrow-check-flow "$(MAKE) --no-print-directory check-flow SLOT=narrow" \
	  narrow-early "$(MAKE) --no-print-directory early SLOT=narrow" \
	  narrow-floorplan "$(MAKE) --no-print-directory check-floorplan SLOT=narrow && $(MAKE) --no-print-directory check-spares SLOT=narrow" \
	  narrow-equivalence "$(MAKE) --no-print-directory equiv DFT_STAGE=final SLOT=narrow || scripts/pending_listed equivalence"

# the whole sign-off: layout to GDS, the sign-off command, then the project's own checks
signoff: final
	@mkdir -p $(SIGNOFF_OUT)
	-signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/whole > $(SIGNOFF_OUT)/signoff.log 2>&1; tail -40 $(SIGNOFF_OUT)/signoff.log
	$(MAKE) --no-print-directory own-checks
	@tail -1 $(SIGNOFF_OUT)/signoff.log | grep -q "^SIGNOFF \(PASS\|OPEN\)" || { echo "sign-off did not pass or stay open"; exit 1; }

own-checks:
	scripts/run_steps \
	  clock-report "$(MAKE) --no-print-directory clock-report" \
	  manufacturability "$(MAKE) --no-print-directory check-manufacturability" \
	  floorplan "$(MAKE) --no-print-directory check-floorplan" \
	  spares "$(MAKE) --no-print-directory check-spares SPARES_DEF=$(FINAL_DIR)/lemur_rpd.def" \
	  vt-share "$(MAKE) --no-print-directory vt-share DFT_STAGE=final" \
	  scan-sim "$(MAKE) --no-print-directory scan-sim DFT_STAGE=final" \
	  four-state "$(MAKE) --no-print-directory four-state DFT_STAGE=final" \
	  equivalence "$(MAKE) --no-print-directory equiv DFT_STAGE=final"

# assumed bump points for the sign-off's IR drop, from the routed DEF; the file is committed
power-sources: $(FINAL_DIR)/lemur_rpd.def
	scripts/bump_points --def $< --out $(POWER_SOURCES)

# the grid tool's own drop analysis with the cell powers of the last whole sign-off, to judge a grid
# in minutes; the sign-off's ir check stays the verdict
IR_DIR = $(BUILD)/ir
ir-estimate: $(FINAL_DIR)/lemur_rpd.def
	@test -f $(SIGNOFF_OUT)/whole/power/instances.tsv || { echo "ir-estimate: no power run in $(SIGNOFF_OUT)/whole"; exit 1; }
	@mkdir -p $(IR_DIR)
	scripts/bump_points --def $< --out $(IR_DIR)/sources.toml
	IR_DB=$(LAST_ECO) IR_POWER=$(SIGNOFF_OUT)/whole/power/instances.tsv IR_SOURCES=$(IR_DIR)/sources.toml \
	  IR_OUT=$(IR_DIR) IR_BUMP_UM=0.5 $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -log $(IR_DIR)/ir.log \
	  -exit scripts/ir_estimate.tcl > /dev/null 2>&1; status=$$?; grep '^ir_estimate' $(IR_DIR)/ir.log; exit $$status

# the README's small picture of the routed floorplan, committed
readme-picture: $(FINAL_DIR)/lemur_rpd.def scripts/floorplan_picture
	$(PYTHON_EXE) scripts/floorplan_picture --def $< --sdc $(SDC_FUNC) --regions $(FLOW_DIR)/scan.log --out $(README_PICTURE) \
	  $(addprefix --used ,$(SPARES_USED)) \
	  > $(FINAL_DIR)/readme_picture.log 2>&1 || { tail -20 $(FINAL_DIR)/readme_picture.log; exit 1; }
