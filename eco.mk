# an ECO on this release's routed database, for the next change, functional or metal-only. Its RTL
# change is a patch in eco/, applied to a copy of rtl/ in the build, so that rtl/ stays the release's and
# make still rebuilds the released layout. The change brings its patch, its spare gates if it is
# metal-only, the registers whose next state it alters, its bench runs and the start checksum; until
# then the targets below stop at the first check

ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DIR = $(BUILD)/eco
ECO_RTL_DIR = $(ECO_DIR)/rtl
ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(BLOCK_RTL))
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_DFT_DIR = $(ECO_DIR)/dft
# named for the grade, since the lock check holds a configuration to the locked limits of its own name
ECO_CONFIG = signoff/lemur_rpd_1g6_eco.toml

# plusargs that the change gives every run, and options of scripts/eco_design for its other runs
# (--replace RUN BY, --append-test RUN TEST)
ECO_PLUSARGS =
ECO_DESIGN_OPTIONS =

.PHONY: eco-rtl eco-bench eco-function eco-bench-sim eco-bench-fail

eco-rtl: $(ECO_DESIGN)

$(ECO_DIR)/rtl.stamp: FORCE
	@test -n "$(ECO_PATCHES)" || { echo "eco: eco/ holds no patch, so there is no change to build"; exit 1; }
	@test -f $(ECO_CONFIG) || { echo "eco: no sign-off configuration $(ECO_CONFIG) for the change"; exit 1; }
	@scripts/content_stamp $@ -- $(BLOCK_RTL) $(ECO_PATCHES)

$(ECO_RTL_DIR)/rpd_registers.sv: $(ECO_DIR)/rtl.stamp
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR)
	cp $(BLOCK_RTL) $(ECO_RTL_DIR)/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -p2 -d $(ECO_RTL_DIR) < $$patch || exit 1; done

$(ECO_DESIGN): $(ECO_RTL_DIR)/rpd_registers.sv design.json scripts/eco_design eco.mk
	scripts/eco_design --design design.json --rtl $(ECO_RTL_DIR) $(addprefix --plusarg ,$(ECO_PLUSARGS)) \
	  $(ECO_DESIGN_OPTIONS) --out $@

eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -D build=$(BUILD) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco_bench

eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -D build=$(BUILD) --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco_function

# every run of the change in the simulator, as bench-sim does for the block
eco-bench-sim: $(ECO_DESIGN)
	$(MAKE) --no-print-directory bench-sim BENCH_SIM_DESIGN=$(ECO_DESIGN) BENCH_SIM_DIR=$(ECO_DIR)/bench_sim

# The change's own runs against the release's RTL in rtl/, where each must fail, with its first error
# in the change's test. The case holds a run that fails before that test, which must be refused.
ECO_RELEASE_DESIGN = $(ECO_DIR)/release_design.json
ECO_RELEASE_RUNS = $(ECO_DIR)/release_runs
ECO_FAIL_DIR = $(ECO_DIR)/bench_fail
ECO_FAIL_MARK = next test
ECO_FAIL_CASE = tests/cases/eco_fail_early.runs
eco_bench_fail = scripts/bench_sim --design $(ECO_RELEASE_DESIGN) --command '$(BENCH_SIM_COMMAND)' --pass-line '$(BENCH_SIM_PASS)' \
  --fail-line 'BENCH FAIL' --expect-failure-after '$(ECO_FAIL_MARK)' --timeout $(BENCH_SIM_TIMEOUT) --jobs $(BENCH_SIM_JOBS)

$(ECO_RELEASE_RUNS): $(ECO_DIR)/rtl.stamp design.json scripts/eco_design eco.mk
	@mkdir -p $(ECO_DIR)
	scripts/eco_design --design design.json --rtl rtl $(addprefix --plusarg ,$(ECO_PLUSARGS)) $(ECO_DESIGN_OPTIONS) \
	  --changed-runs $@ --out $(ECO_RELEASE_DESIGN)

eco-bench-fail: $(ECO_RELEASE_RUNS)
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	$(eco_bench_fail) --runs $(ECO_RELEASE_RUNS) --out $(ECO_FAIL_DIR)
	@if $(eco_bench_fail) --runs $(ECO_FAIL_CASE) --out $(ECO_FAIL_DIR)/case > $(ECO_FAIL_DIR)/case.log 2>&1; then \
	  cat $(ECO_FAIL_DIR)/case.log; \
	  echo "bench_sim took $(ECO_FAIL_CASE) as failing in the change's test, though it fails before it"; \
	  exit 1; \
	fi
	@grep -q "fail: first error before '$(ECO_FAIL_MARK)'" $(ECO_FAIL_DIR)/case.log \
	  || { cat $(ECO_FAIL_DIR)/case.log; echo "bench_sim refused $(ECO_FAIL_CASE) for another reason than its early error"; exit 1; }

# the start is release 2.1's final routed database, whose DEF has this SHA-256 (run r50)
ECO_START_DEF_SHA256 = 3b98fcc22e56f39028f707a6f857ce73e0c94a37f7304a622227ff2a0fe2fbd7
ECO_START_DB = $(FLOW_DIR)/8_eco$(ECO_ROUNDS).odb
ECO_START_DEF = $(BUILD)/final/lemur_rpd.def
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/lemur_rpd.v
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_STAGE = $(ECO_FLOW_DIR)/9_change

# registers whose next state the RTL change alters, as synthesis names them; the equivalence of the
# ECO's layout with the new netlist shows that no other register changed
ECO_REGISTERS =
ECO_LIBERTY = $(EQUIV_LIBS)

.PHONY: eco-synth eco-routed eco-layout

eco-synth: $(ECO_NETLIST)
eco-routed: $(ECO_STAGE).odb
eco-layout: $(ECO_FINAL_DIR)/lemur_rpd.def $(ECO_FINAL_DIR)/lemur_rpd.gds

$(ECO_SYNTH_DIR)/synth.stamp: $(ECO_RTL_DIR)/rpd_registers.sv FORCE
	@scripts/content_stamp $@ -- $(ECO_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.stamp
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$@,$(ECO_SYNTH_DIR)/lemur_rpd.cells.rpt,$(SDC_FUNC),$(ECO_RTL)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(ECO_SYNTH_DIR)/lemur_rpd.cells.rpt

$(ECO_DIR)/start.sha256: $(ECO_START_DEF)
	@mkdir -p $(@D)
	@test -n "$(ECO_START_DEF_SHA256)" || { echo "eco: no checksum of the released routed DEF is set"; exit 1; }
	sha256sum < $< | cut -d' ' -f1 > $@
	@test "$$(cat $@)" = "$(ECO_START_DEF_SHA256)" \
	  || { echo "eco: $< is not the released routed DEF (sha256 $$(cat $@))"; rm -f $@; exit 1; }
	@echo "eco: the start database's DEF is the release's, sha256 $(ECO_START_DEF_SHA256)"

# the start database's logic cells, which the patch is worked out against
$(ECO_DIR)/start.v: $(ECO_DIR)/start.sha256 scripts/write_netlist.tcl
	LAYOUT_DB=$(ECO_START_DB) LAYOUT_NETLIST=$@ NETLIST_LOGIC_ONLY=1 \
	  $(call run_stage,scripts/write_netlist.tcl,$(ECO_DIR)/start_netlist.log) > /dev/null 2>&1 \
	  || { tail -20 $(ECO_DIR)/start_netlist.log; exit 1; }

# A metal-only change brings its gates as spare cells, in eco/*_spares.tcl, and the stage wires them
# in; a change without one gets new cells, worked out by scripts/eco_patch
ECO_SPARE_PATCH = $(wildcard eco/*_spares.tcl)

ifneq ($(ECO_SPARE_PATCH),)
$(ECO_FLOW_DIR)/change.stamp: $(ECO_SPARE_PATCH) $(ECO_DIR)/start.sha256 $(ECO_START_DB) FORCE
	@scripts/content_stamp $@ "$(REPAIR_CORNERS)" -- $(ECO_SPARE_PATCH) $(ECO_DIR)/start.sha256 flow/eco_spares.tcl \
	  flow/eco_spares_timing.tcl flow/rules.tcl $(STAGE_COMMON)

# the stage routes with the slow corner alone, and the paths through the used spares are then timed
# one corner a session
$(ECO_STAGE).odb: $(ECO_FLOW_DIR)/change.stamp
	@mkdir -p $(ECO_FLOW_DIR) $(ECO_FINAL_DIR)
	STAGE_INPUT=$(ECO_START_DB) STAGE_OUTPUT=$(ECO_STAGE) SDC_FILE=$(SDC_FUNC) CORNERS=slow \
	  ECO_SPARE_PATCH=$(ECO_SPARE_PATCH) ECO_FINAL_DIR=$(ECO_FINAL_DIR) \
	  $(call run_stage,flow/eco_spares.tcl,$(ECO_FLOW_DIR)/change.log) > /dev/null 2>&1 \
	  || { rm -f $@; tail -30 $(ECO_FLOW_DIR)/change.log; exit 1; }
	@grep '^eco:' $(ECO_FLOW_DIR)/change.log
	for corner in $(REPAIR_CORNERS); do \
	  STAGE_INPUT=$(ECO_STAGE).odb STAGE_OUTPUT=$(ECO_FLOW_DIR)/timing_$$corner SDC_FILE=$(SDC_FUNC) CORNERS=$$corner \
	    ECO_SPEF=$(ECO_FINAL_DIR)/lemur_rpd.spef ECO_SPARES_USED=$(ECO_FLOW_DIR)/eco_spares.txt \
	    $(call run_stage,flow/eco_spares_timing.tcl,$(ECO_FLOW_DIR)/timing_$$corner.log) > /dev/null 2>&1 \
	    || { rm -f $@; tail -30 $(ECO_FLOW_DIR)/timing_$$corner.log; exit 1; }; \
	  grep '^eco:' $(ECO_FLOW_DIR)/timing_$$corner.log; \
	done

# The change's new registers stand on spare flops, named as the spares in the layout, and the nets
# that it taps are partly the flow's repair buffers. So the changed RTL is proved against its own
# synthesis with those registers renamed to their spares (the block's equivalence target, as at
# placement), and the ECO's routed netlist against that, register by register with the scan enable
# held at 0, since the synthesis has no scan chains
ECO_PLACED = $(ECO_DFT_DIR)/synth_spares.v
# each new register as synthesis names it, and the spare gate of the patch that holds it (REGISTER=GATE)
ECO_SPARE_REGISTERS =
ECO_EQUIV_DIR = $(ECO_DFT_DIR)/equiv_spares
ECO_EQUIVALENCE = $(MAKE) --no-print-directory eco-equivalence

.PHONY: eco-equivalence

$(ECO_PLACED): $(ECO_NETLIST) $(ECO_STAGE).odb scripts/rename_registers eco.mk
	@mkdir -p $(@D)
	scripts/rename_registers --netlist $(ECO_NETLIST) --record $(ECO_FLOW_DIR)/eco_spares_record.txt \
	  $(foreach register,$(ECO_SPARE_REGISTERS),--register '$(register)') --out $@

eco-equivalence: $(ECO_PLACED) $(ECO_FINAL_DIR)/lemur_rpd.v tools/equiv_spares.yaml
	$(MAKE) --no-print-directory equiv DFT_STAGE=place DFT_DIR=$(ECO_DFT_DIR) DFT_NETLIST=$(ECO_FINAL_DIR)/lemur_rpd.v \
	  CHECKED_RTL='$(ECO_RTL)' EQUIV_NETLIST=$(ECO_NETLIST) EQUIV_PLACED=$(ECO_PLACED)
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	scripts/drop_outputs $(ECO_PLACED) $(ECO_EQUIV_DIR)/in/placed.v --port scan_out
	scripts/drop_outputs $(ECO_FINAL_DIR)/lemur_rpd.v $(ECO_EQUIV_DIR)/in/net.v --port scan_out
	$(call equiv_job,tools/equiv_spares.yaml,$(ECO_EQUIV_DIR))
else
$(ECO_DIR)/patch.tcl: $(ECO_NETLIST) $(ECO_DIR)/start.v scripts/eco_patch scripts/verilog_netlist.py eco.mk
	scripts/eco_patch --routed $(ECO_DIR)/start.v --new $(ECO_NETLIST) $(foreach register,$(ECO_REGISTERS),--register '$(register)') \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --out $@ > $(ECO_DIR)/patch.txt || { cat $(ECO_DIR)/patch.txt; rm -f $@; exit 1; }
	@cat $(ECO_DIR)/patch.txt

$(ECO_FLOW_DIR)/change.stamp: $(ECO_DIR)/patch.tcl $(ECO_START_DB) FORCE
	@scripts/content_stamp $@ "$(REPAIR_CORNERS)" -- $(ECO_DIR)/patch.tcl $(ECO_DIR)/start.sha256 flow/eco_change.tcl \
	  flow/rules.tcl $(STAGE_COMMON)

$(ECO_STAGE).odb: $(ECO_FLOW_DIR)/change.stamp
	@mkdir -p $(ECO_FLOW_DIR) $(ECO_FINAL_DIR)
	STAGE_INPUT=$(ECO_START_DB) STAGE_OUTPUT=$(ECO_STAGE) SDC_FILE=$(SDC_FUNC) CORNERS="$(REPAIR_CORNERS)" \
	  ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_FINAL_DIR=$(ECO_FINAL_DIR) \
	  $(call run_stage,flow/eco_change.tcl,$(ECO_FLOW_DIR)/change.log) > /dev/null 2>&1 \
	  || { tail -30 $(ECO_FLOW_DIR)/change.log; exit 1; }
	@grep '^eco:' $(ECO_FLOW_DIR)/change.log
endif

# the block's own rules build the rest of the ECO's layout when make is called again on its folders
ifneq ($(FINAL_DIR),$(ECO_FINAL_DIR))
$(ECO_FINAL_DIR)/lemur_rpd.def $(ECO_FINAL_DIR)/lemur_rpd.v $(ECO_FINAL_DIR)/lemur_rpd.spef: $(ECO_STAGE).odb
	@test -f $@ && touch $@

$(ECO_FINAL_DIR)/lemur_rpd.gds: $(ECO_FINAL_DIR)/lemur_rpd.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --out $@ > $(ECO_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/gds.log; exit 1; }
endif

# make on the ECO's layout, with the block's rules
ECO_SPARES_USED = $(if $(ECO_SPARE_PATCH),$(ECO_FLOW_DIR)/eco_spares.txt)
ECO_LAYOUT = FINAL_DIR=$(ECO_FINAL_DIR) LAST_ECO=$(ECO_STAGE).odb HANDOFF_DIR=$(ECO_DIR)/handoff TRIAL_DIR=$(ECO_DIR)/trial \
  SPARES_USED=$(ECO_SPARES_USED) \
  HANDOFF_TRIAL_DIR=$(ECO_DIR)/handoff_trial DFT_DIR=$(ECO_DFT_DIR) DFT_NETLIST=$(ECO_FINAL_DIR)/lemur_rpd.v \
  DFT_DEF=$(ECO_FINAL_DIR)/lemur_rpd.def
eco_make = $(MAKE) --no-print-directory $(1) $(ECO_LAYOUT)

# the release's placed netlist with the same patch: the changed RTL is proved against it, and the ECO's
# routed netlist against that, as for the block
ifeq ($(ECO_SPARE_PATCH),)
ECO_PLACED = $(ECO_DFT_DIR)/5_place_patched.v
ECO_EQUIVALENCE = $(call eco_make,equiv DFT_STAGE=final) CHECKED_RTL='$(ECO_RTL)' EQUIV_NETLIST=$(ECO_NETLIST) EQUIV_PLACED=$(ECO_PLACED)

$(ECO_PLACED): $(BUILD)/dft/5_place.v $(ECO_NETLIST) scripts/eco_patch scripts/verilog_netlist.py eco.mk
	@mkdir -p $(@D)
	scripts/eco_patch --routed $(BUILD)/dft/5_place.v --new $(ECO_NETLIST) $(foreach register,$(ECO_REGISTERS),--register '$(register)') \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --out $(ECO_DFT_DIR)/place_patch.tcl --netlist-out $@ > $(ECO_DFT_DIR)/place_patch.txt \
	  || { cat $(ECO_DFT_DIR)/place_patch.txt; rm -f $@; exit 1; }
endif

# the floorplan targets are read on the final DEF, since the ECO has no placed stage of its own
.PHONY: eco-own-checks eco-handoff eco-abstract-trial eco-handoff-sdc eco-signoff

eco-own-checks: $(ECO_FINAL_DIR)/lemur_rpd.def $(ECO_PLACED) $(ECO_NETLIST)
	scripts/run_steps \
	  clock-report "$(call eco_make,clock-report)" \
	  manufacturability "$(call eco_make,check-manufacturability)" \
	  floorplan "$(call eco_make,check-floorplan) PINS_DEF=$(ECO_FINAL_DIR)/lemur_rpd.def CHECK_FLOORPLAN='scripts/check_floorplan --def $(ECO_FINAL_DIR)/lemur_rpd.def --start-def $(FLOW_DIR)/1_floorplan.def $(addprefix --used ,$(ECO_SPARES_USED))'" \
	  spares "$(call eco_make,check-spares) SPARES_DEF=$(ECO_FINAL_DIR)/lemur_rpd.def" \
	  vt-share "$(call eco_make,vt-share DFT_STAGE=final)" \
	  scan-sim "$(call eco_make,scan-sim DFT_STAGE=final)" \
	  four-state "$(call eco_make,four-state DFT_STAGE=final) CHECKED_RTL='$(ECO_RTL)' FOUR_STATE_PLUSARGS='$(ECO_PLUSARGS)'" \
	  equivalence "$(ECO_EQUIVALENCE)"

eco-handoff: $(ECO_FINAL_DIR)/lemur_rpd.def $(ECO_FINAL_DIR)/lemur_rpd.gds
	$(call eco_make,handoff)

eco-abstract-trial: eco-handoff
	$(call eco_make,abstract-trial)

eco-handoff-sdc: eco-handoff
	$(call eco_make,handoff-sdc)

# the ECO's sign-off on its layout, then the project's own checks on it
eco-signoff: $(ECO_DESIGN) $(ECO_NETLIST) $(ECO_FINAL_DIR)/lemur_rpd.def $(ECO_FINAL_DIR)/lemur_rpd.gds
	@mkdir -p $(SIGNOFF_OUT)
	-signoff run $(ECO_CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco_whole > $(SIGNOFF_OUT)/eco_signoff.log 2>&1; \
	  tail -40 $(SIGNOFF_OUT)/eco_signoff.log
	$(MAKE) --no-print-directory eco-own-checks
	@tail -1 $(SIGNOFF_OUT)/eco_signoff.log | grep -q "^SIGNOFF \(PASS\|OPEN\)" || { echo "the ECO's sign-off did not pass or stay open"; exit 1; }

# masks: the chip takes new metal masks only, so the ECO's GDS may differ from the release's on the
# kit's metal and via layers alone, and every layer below the lowest changed one must be identical
MASK_RELEASE_GDS = $(BUILD)/final/lemur_rpd.gds
MASK_LAYERS = $(ECO_DIR)/mask_layers.txt
MASK_THREADS = 4
MASK_CASE_DIR = $(BUILD)/mask_case
MASK_SHIFT_CASE = tests/cases/masks_shifted_cell.txt
MASK_LAYER_CASE = tests/cases/masks_unknown_layer.txt

# compare_masks OLD,NEW,LAYERS,LOG
compare_masks = $(PYTHON_EXE) scripts/compare_gds_layers --old $(1) --new $(2) --layers-out $(3) \
	--tech-lef $(TECH_LEF) --threads $(MASK_THREADS) > $(4) 2>&1

# move_cell CASE,GDS
move_cell = $(PYTHON_EXE) scripts/move_instance --gds $(MASK_RELEASE_GDS) --def $(BUILD)/final/lemur_rpd.def \
	--move $(1) --out $(2)

.PHONY: eco-masks check-masks-same check-masks-case

eco-masks: $(ECO_FINAL_DIR)/lemur_rpd.gds
	@mkdir -p $(ECO_DIR)
	@$(call compare_masks,$(MASK_RELEASE_GDS),$<,$(MASK_LAYERS),$(ECO_DIR)/mask_compare.txt); status=$$?; \
	  cat $(ECO_DIR)/mask_compare.txt; exit $$status

check-masks-same:
	@mkdir -p $(MASK_CASE_DIR)
	@$(call compare_masks,$(MASK_RELEASE_GDS),$(MASK_RELEASE_GDS),$(MASK_CASE_DIR)/same_layers.txt,$(MASK_CASE_DIR)/same.log) \
	  || { cat $(MASK_CASE_DIR)/same.log; echo "the mask comparison refused $(MASK_RELEASE_GDS) against itself"; exit 1; }
	@test -f $(MASK_CASE_DIR)/same_layers.txt && ! test -s $(MASK_CASE_DIR)/same_layers.txt \
	  && grep -q '^mask comparison passed: no layer changed' $(MASK_CASE_DIR)/same.log \
	  || { echo "the mask comparison found a changed layer between $(MASK_RELEASE_GDS) and itself"; exit 1; }
	@tail -1 $(MASK_CASE_DIR)/same.log

# a release GDS with one spare moved must be refused on its base layers, and a layer without a name
# in the kit, a file that is not a GDS and a missing file must stop the comparison
check-masks-case:
	@mkdir -p $(MASK_CASE_DIR)
	@$(call move_cell,$(MASK_SHIFT_CASE),$(MASK_CASE_DIR)/shifted.gds)
	@$(call compare_masks,$(MASK_RELEASE_GDS),$(MASK_CASE_DIR)/shifted.gds,$(MASK_CASE_DIR)/shifted_layers.txt,$(MASK_CASE_DIR)/shifted.log); \
	  status=$$?; test $$status -eq 1 || { cat $(MASK_CASE_DIR)/shifted.log; echo "the mask comparison gave $$status on $(MASK_SHIFT_CASE), not 1"; exit 1; }
	@grep '^base layers changed: ' $(MASK_CASE_DIR)/shifted.log | grep -q ' 7/0 Gate drawing, .* 11/0 Active drawing' \
	  || { echo "the mask comparison refused $(MASK_SHIFT_CASE) without naming its gate and active layers"; exit 1; }
	@grep '^base layers changed: ' $(MASK_CASE_DIR)/shifted.log
	@$(call move_cell,$(MASK_LAYER_CASE),$(MASK_CASE_DIR)/unknown_layer.gds)
	@for case in unknown_layer:$(MASK_CASE_DIR)/unknown_layer.gds:'for 255/0$$' unreadable:$(MASK_SHIFT_CASE):'cannot read ' \
	    missing:$(MASK_CASE_DIR)/missing.gds:'no file '; do \
	  name=$${case%%:*}; rest=$${case#*:}; gds=$${rest%%:*}; message=$${rest#*:}; \
	  $(call compare_masks,$(MASK_RELEASE_GDS),$$gds,$(MASK_CASE_DIR)/$${name}_layers.txt,$(MASK_CASE_DIR)/$$name.log); status=$$?; \
	  test $$status -eq 2 || { cat $(MASK_CASE_DIR)/$$name.log; echo "the mask comparison gave $$status on $$gds, not 2"; exit 1; }; \
	  grep -q "$$message" $(MASK_CASE_DIR)/$$name.log \
	    || { cat $(MASK_CASE_DIR)/$$name.log; echo "the mask comparison stopped on $$gds without the reason"; exit 1; }; \
	done
	@echo "the mask comparison refused the moved spare of $(MASK_SHIFT_CASE) and stopped on an unknown layer, an unreadable and a missing GDS"

# the worst setup path at SS and hold path at FF through each used spare, in both modes, read from the
# ECO sign-off's own layout, Liberty and parasitics, one corner and mode a session
ECO_SIGNOFF_RUN = $(SIGNOFF_OUT)/eco_whole

.PHONY: eco-spare-paths

eco-spare-paths:
	@test -f $(ECO_SIGNOFF_RUN)/layout/final.odb || { echo "eco-spare-paths: no sign-off layout in $(ECO_SIGNOFF_RUN)"; exit 1; }
	@for mode in func shift; do for corner in SS FF; do \
	  log=$(ECO_DIR)/spare_paths_$${mode}_$$corner.log; \
	  CORNER=$$corner SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) MODE_SDC=constraints/lemur_rpd_$$mode.sdc SPARES_USED=$(ECO_FLOW_DIR)/eco_spares.txt \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/spare_paths.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  test "$$(grep -c '^spare_paths: .* ps to ' $$log)" -eq "$$(grep -c '^used ' $(ECO_FLOW_DIR)/eco_spares.txt)" \
	    || { grep '^spare_paths:' $$log; echo "eco-spare-paths: not every used spare has a path in $$log"; exit 1; }; \
	  grep '^spare_paths:' $$log | sed "s/^spare_paths:/$$mode $$corner/"; \
	done; done
