# a functional ECO on this release's routed database, for the next change. Its RTL change is a patch in
# eco/, applied to a copy of rtl/ in the build, so that rtl/ stays the release's and make still rebuilds
# the released layout. The change brings its patch, the registers whose next state it alters, its bench
# runs and its sign-off configuration; until then the targets below stop at the first check

ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DIR = $(BUILD)/eco
ECO_RTL_DIR = $(ECO_DIR)/rtl
ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(BLOCK_RTL))
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_CONFIG = signoff/lemur_rpd_eco.toml

# plusargs that the change gives every run, and options of scripts/eco_design for its other runs
# (--replace RUN BY)
ECO_PLUSARGS =
ECO_DESIGN_OPTIONS =

.PHONY: eco-rtl eco-bench eco-function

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

# the ECO's layout starts from the release's final routed database, which must be the one that was
# signed off: its DEF has this checksum
ECO_START_DEF_SHA256 = 7253711b91585e09aa41c4ec5e0e46b54f3a91cf8068c0ca644a9b593c5376c5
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

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/start.v $(ECO_NETLIST) scripts/eco_patch scripts/verilog_netlist.py eco.mk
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

# the block's own rules build the rest of the ECO's layout when make is called again on its folders
ifneq ($(FINAL_DIR),$(ECO_FINAL_DIR))
$(ECO_FINAL_DIR)/lemur_rpd.def $(ECO_FINAL_DIR)/lemur_rpd.v $(ECO_FINAL_DIR)/lemur_rpd.spef: $(ECO_STAGE).odb
	@test -f $@ && touch $@

$(ECO_FINAL_DIR)/lemur_rpd.gds: $(ECO_FINAL_DIR)/lemur_rpd.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --out $@ > $(ECO_FINAL_DIR)/gds.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/gds.log; exit 1; }
endif

# make on the ECO's layout, with the block's rules
ECO_DFT_DIR = $(ECO_DIR)/dft
ECO_LAYOUT = FINAL_DIR=$(ECO_FINAL_DIR) LAST_ECO=$(ECO_STAGE).odb HANDOFF_DIR=$(ECO_DIR)/handoff TRIAL_DIR=$(ECO_DIR)/trial \
  HANDOFF_TRIAL_DIR=$(ECO_DIR)/handoff_trial DFT_DIR=$(ECO_DFT_DIR) DFT_NETLIST=$(ECO_FINAL_DIR)/lemur_rpd.v \
  DFT_DEF=$(ECO_FINAL_DIR)/lemur_rpd.def
eco_make = $(MAKE) --no-print-directory $(1) $(ECO_LAYOUT)

# the release's placed netlist with the same patch: the changed RTL is proved against it, and the ECO's
# routed netlist against that, as for the block
ECO_PLACED = $(ECO_DFT_DIR)/5_place_patched.v

$(ECO_PLACED): $(BUILD)/dft/5_place.v $(ECO_NETLIST) scripts/eco_patch scripts/verilog_netlist.py eco.mk
	@mkdir -p $(@D)
	scripts/eco_patch --routed $(BUILD)/dft/5_place.v --new $(ECO_NETLIST) $(foreach register,$(ECO_REGISTERS),--register '$(register)') \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --out $(ECO_DFT_DIR)/place_patch.tcl --netlist-out $@ > $(ECO_DFT_DIR)/place_patch.txt \
	  || { cat $(ECO_DFT_DIR)/place_patch.txt; rm -f $@; exit 1; }

# the floorplan targets are read on the final DEF, since the ECO has no placed stage of its own
.PHONY: eco-own-checks eco-handoff eco-abstract-trial eco-handoff-sdc eco-signoff

eco-own-checks: $(ECO_FINAL_DIR)/lemur_rpd.def $(ECO_PLACED)
	scripts/run_steps \
	  clock-report "$(call eco_make,clock-report)" \
	  manufacturability "$(call eco_make,check-manufacturability)" \
	  floorplan "$(call eco_make,check-floorplan) CHECK_FLOORPLAN='scripts/check_floorplan --def $(ECO_FINAL_DIR)/lemur_rpd.def --start-def $(FLOW_DIR)/1_floorplan.def'" \
	  vt-share "$(call eco_make,vt-share DFT_STAGE=final)" \
	  scan-sim "$(call eco_make,scan-sim DFT_STAGE=final)" \
	  four-state "$(call eco_make,four-state DFT_STAGE=final) CHECKED_RTL='$(ECO_RTL)' FOUR_STATE_PLUSARGS='$(ECO_PLUSARGS)'" \
	  equivalence "$(call eco_make,equiv DFT_STAGE=final) CHECKED_RTL='$(ECO_RTL)' EQUIV_NETLIST=$(ECO_NETLIST) EQUIV_PLACED=$(ECO_PLACED)"

eco-handoff: $(ECO_FINAL_DIR)/lemur_rpd.def $(ECO_FINAL_DIR)/lemur_rpd.gds
	$(call eco_make,handoff)

eco-abstract-trial: eco-handoff
	$(call eco_make,abstract-trial)

eco-handoff-sdc: eco-handoff
	$(call eco_make,handoff-sdc)

# the ECO's sign-off on its layout, then the project's own checks on it
eco-signoff: $(ECO_DESIGN) $(ECO_FINAL_DIR)/lemur_rpd.def $(ECO_FINAL_DIR)/lemur_rpd.gds
	@mkdir -p $(SIGNOFF_OUT)
	-signoff run $(ECO_CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco_whole > $(SIGNOFF_OUT)/eco_signoff.log 2>&1; \
	  tail -40 $(SIGNOFF_OUT)/eco_signoff.log
	$(MAKE) --no-print-directory eco-own-checks
	@tail -1 $(SIGNOFF_OUT)/eco_signoff.log | grep -q "^SIGNOFF \(PASS\|OPEN\)" || { echo "the ECO's sign-off did not pass or stay open"; exit 1; }
