# synthesis: gatesyn, by its own Tcl script
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# synthesize NETLIST,REPORT,SDC,SOURCES
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(THREADS) $(4)

# place and route: laypnr, which runs the OpenROAD scripts of flow/
PNR_TOOL := laypnr

# run_stage SCRIPT,LOG; STAGE_HOOKS names the tool's own commands that the flow's rules call
run_stage = STAGE_HOOKS=tools/layers.tcl $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -log $(2) -exit $(1)

# simulation and equivalence, for the bench and sign-off targets
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# scan shift, four-state run, equivalence and SLVT share, on one layout's netlist: DFT_STAGE is place
# (a netlist written from the placed database) until the routed netlist of the final stage is built
DFT_STAGE = place
DFT_DIR = $(BUILD)/dft
DFT_THREADS = 3
DFT_NETLIST = $(if $(filter final,$(DFT_STAGE)),$(BUILD)/final/lemur_rpd.v,$(DFT_DIR)/5_place.v)
DFT_DEF = $(if $(filter final,$(DFT_STAGE)),$(BUILD)/final/lemur_rpd.def,$(FLOW_DIR)/5_place.def)
SCAN_REPORT = $(FLOW_DIR)/scan.log

# the RTL that the four-state run and equivalence read, and the four-state run's plusargs, which an
# ECO's layout gives as its own
CHECKED_RTL = $(RTL)
FOUR_STATE_PLUSARGS =

KIT_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
MACRO_MODELS = $(sort $(wildcard sim/macros/*.sv))
SIM_OPTIONS = --threads $(DFT_THREADS) --build-threads $(DFT_THREADS) -nospecify

.PHONY: scan-sim four-state four-state-rtl four-state-netlist equiv vt-share bench-sim

$(DFT_DIR)/5_place.v: $(FLOW_DIR)/5_place.odb scripts/write_netlist.tcl
	@mkdir -p $(DFT_DIR)
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(PNR_TOOL) -no_init -no_splash -threads $(DFT_THREADS) \
	  -log $(DFT_DIR)/write_netlist.log -exit scripts/write_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(DFT_DIR)/write_netlist.log; rm -f $@; exit 1; }

# the route stage writes the final netlist beside the DEF
$(BUILD)/final/lemur_rpd.v: $(LAST_ECO)
	@test -f $@ && touch $@

# wrappers for the LVT and SLVT cells around the kit's RVT models, a list for each stage, since a list
# written for one stage's netlist can be newer than the other's and then stands unchanged
DFT_CELLS = $(DFT_DIR)/cells_$(DFT_STAGE).f

$(DFT_CELLS): $(DFT_NETLIST) scripts/cell_models $(MACRO_MODELS)
	@mkdir -p $(DFT_DIR)
	scripts/cell_models --netlist $(DFT_NETLIST) --models $(KIT_MODEL_DIR) \
	  --macros $(basename $(notdir $(MACRO_MODELS))) --output $(DFT_DIR)/cells_$(DFT_STAGE).v --files $@

# check_pass LOG,LINE: the simulation's last line must be its pass line
check_pass = tail -1 $(1) | grep -qx '$(2)' || { tail -30 $(1); echo "no '$(2)' at the end of $(1)"; exit 1; }

# The first case has a chain that ends on a spare flop, a spare flop on no chain and one other scan
# flop on no chain, each of which must be refused, and with its list naming the stray spare flop as used
# that one must be refused as a used flop too. The second is a base whose spare flops are on no chain,
# as in release 1.3, with a used spare flop stitched in metal as in release 1.4: it must pass with the
# change's list and be refused without it.
SCAN_CASE = tests/cases/scan_unstitched
SCAN_CASE_FAULTS = 'chain 0: ends on the spare flop spare_2_flop' '1 scan flops are on no chain, such as u_stray' \
  '1 spare flops are on no chain, such as spare_0_flop'
SCAN_METAL_CASE = tests/cases/scan_joined_in_metal
scan_case = scripts/scan_chains --netlist $(1)/netlist.v --report $(1)/scan.log --chains 1 --arguments $(DFT_DIR)/scan_case.args

scan-sim: $(DFT_CELLS)
	scripts/scan_chains --netlist $(DFT_NETLIST) --report $(SCAN_REPORT) --arguments $(DFT_DIR)/chains.args \
	  $(addprefix --used ,$(SPARES_USED))
	@! $(call scan_case,$(SCAN_CASE)) > $(DFT_DIR)/scan_case.log 2>&1 || { cat $(DFT_DIR)/scan_case.log; echo "scan_chains passed $(SCAN_CASE)"; exit 1; }
	@for fault in $(SCAN_CASE_FAULTS); do \
	  grep -qF "scan_chains: $$fault" $(DFT_DIR)/scan_case.log || { cat $(DFT_DIR)/scan_case.log; echo "scan_chains missed '$$fault' in $(SCAN_CASE)"; exit 1; }; \
	done
	@! $(call scan_case,$(SCAN_CASE)) --used $(SCAN_CASE)/used.txt > $(DFT_DIR)/scan_used_case.log 2>&1 \
	  || { cat $(DFT_DIR)/scan_used_case.log; echo "scan_chains passed $(SCAN_CASE) with its used list"; exit 1; }
	@grep -qF "scan_chains: the used spare flop spare_0_flop is on no chain" $(DFT_DIR)/scan_used_case.log \
	  || { cat $(DFT_DIR)/scan_used_case.log; echo "scan_chains did not refuse the used spare flop of $(SCAN_CASE), which is on no chain"; exit 1; }
	@$(call scan_case,$(SCAN_METAL_CASE)) --used $(SCAN_METAL_CASE)/used.txt > $(DFT_DIR)/scan_metal_case.log 2>&1 \
	  || { cat $(DFT_DIR)/scan_metal_case.log; echo "scan_chains refused $(SCAN_METAL_CASE) with its used list"; exit 1; }
	@! $(call scan_case,$(SCAN_METAL_CASE)) > $(DFT_DIR)/scan_metal_unlisted_case.log 2>&1 \
	  || { cat $(DFT_DIR)/scan_metal_unlisted_case.log; echo "scan_chains passed $(SCAN_METAL_CASE) without its used list"; exit 1; }
	@grep -qF "scan_chains: chain 0: spare flop spare_1_flop is on the chain" $(DFT_DIR)/scan_metal_unlisted_case.log \
	  || { cat $(DFT_DIR)/scan_metal_unlisted_case.log; echo "scan_chains refused $(SCAN_METAL_CASE) without its list for another reason"; exit 1; }
	@! scripts/scan_chains --netlist $(SCAN_CASE)/netlist.v --report $(SCAN_CASE)/scan_kept_off.log --chains 1 \
	  --arguments $(DFT_DIR)/scan_case.args > $(DFT_DIR)/scan_kept_off_case.log 2>&1 \
	  || { cat $(DFT_DIR)/scan_kept_off_case.log; echo "scan_chains passed $(SCAN_CASE) with a report that keeps a chained spare off"; exit 1; }
	@grep -qF "scan_chains: chain 0: spare flop spare_1_flop is on the chain, which the report keeps off" $(DFT_DIR)/scan_kept_off_case.log \
	  && ! grep -qF "spare flops are on no chain" $(DFT_DIR)/scan_kept_off_case.log \
	  || { cat $(DFT_DIR)/scan_kept_off_case.log; echo "scan_chains did not hold $(SCAN_CASE) to the spare flops that its report keeps off"; exit 1; }
	@echo "scan_chains refused $(SCAN_CASE) on every planted fault, and took the chain of $(SCAN_METAL_CASE) with its used list only"
	$(SIM_TOOL) sim $(SIM_OPTIONS) -f $(DFT_CELLS) $(MACRO_MODELS) $(DFT_NETLIST) sim/scan_shift_tb.sv \
	  --top scan_shift_tb -f $(DFT_DIR)/chains.args > $(DFT_DIR)/scan_sim.log 2>&1 \
	  || { tail -30 $(DFT_DIR)/scan_sim.log; exit 1; }
	@grep '^chain ' $(DFT_DIR)/scan_sim.log
	@$(call check_pass,$(DFT_DIR)/scan_sim.log,SCAN SHIFT PASS)

four-state: four-state-rtl four-state-netlist

four-state-rtl:
	@mkdir -p $(DFT_DIR)
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	$(SIM_TOOL) sim $(SIM_OPTIONS) $(KIT_MODELS) $(MACRO_MODELS) $(CHECKED_RTL) sim/four_state_tb.sv \
	  --top four_state_tb $(FOUR_STATE_PLUSARGS) > $(DFT_DIR)/four_state_rtl.log 2>&1 || { tail -30 $(DFT_DIR)/four_state_rtl.log; exit 1; }
	@$(call check_pass,$(DFT_DIR)/four_state_rtl.log,FOUR STATE PASS)

four-state-netlist: $(DFT_CELLS)
	$(SIM_TOOL) sim $(SIM_OPTIONS) --no-assert +define+GATES -f $(DFT_CELLS) $(MACRO_MODELS) $(DFT_NETLIST) \
	  sim/four_state_tb.sv --top four_state_tb $(FOUR_STATE_PLUSARGS) > $(DFT_DIR)/four_state_netlist.log 2>&1 \
	  || { tail -30 $(DFT_DIR)/four_state_netlist.log; exit 1; }
	@$(call check_pass,$(DFT_DIR)/four_state_netlist.log,FOUR STATE PASS)

# equivalence of the layout's netlist with the RTL; each job runs in the real folder with its inputs in
# in/, and the synthesis is repeated only for its inner stages, which guide the proof
EQUIV_DIR = $(DFT_DIR)/equiv
EQUIV_PLACED = $(DFT_DIR)/5_place.v
EQUIV_NETLIST = $(NETLIST)
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# equiv_job TEMPLATE,DIR writes DIR/job.yaml and runs it; only exit 0 with the verdict EQUIVALENT passes
define equiv_job
libraries=$$(printf "'%s', " $(EQUIV_LIBS)); \
  sed -e "s|@LIBRARIES@|$${libraries%, }|" -e "s|@THREADS@|$(DFT_THREADS)|" $(1) > $(2)/job.yaml
cd "$$(realpath $(2))" && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
  grep 'Verdict:' run.log || tail -20 run.log; \
  test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' run.log; }
endef

# the RTL is proved against the placed netlist, and the routed netlist against that one register by
# register, since a job against the RTL cannot pair the clock gates that the clock stage copies
equiv: $(EQUIV_PLACED) $(DFT_NETLIST) tools/equiv.yaml tools/equiv_routed.yaml tools/synth_stages.tcl
	@test $(words $(EQUIV_LIBS)) -eq 18 || { echo "equiv: $(words $(EQUIV_LIBS)) of 18 Liberty files found"; exit 1; }
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	SYNTH_STAGES=$(EQUIV_DIR)/in/stages $(SYNTH_TOOL) tools/synth_stages.tcl $(EQUIV_DIR)/synth.v \
	  $(EQUIV_DIR)/synth.rpt $(SDC_FUNC) $(DFT_THREADS) $(CHECKED_RTL) > $(EQUIV_DIR)/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/synth.log; exit 1; }
	@cmp -s $(EQUIV_DIR)/synth.v $(EQUIV_NETLIST) \
	  || echo "equiv: note: the RTL now synthesizes to another netlist than $(EQUIV_NETLIST), which the layout was built from"
	$(SYNTH_TOOL) ref --top lemur_rpd $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --threads $(DFT_THREADS) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(CHECKED_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	scripts/drop_outputs $(EQUIV_PLACED) $(EQUIV_DIR)/in/net.v --port scan_out
	$(call equiv_job,tools/equiv.yaml,$(EQUIV_DIR))
ifeq ($(DFT_STAGE),final)
	mkdir -p $(EQUIV_DIR)/routed/in
	cp $(EQUIV_PLACED) $(EQUIV_DIR)/routed/in/placed.v
	cp $(DFT_NETLIST) $(EQUIV_DIR)/routed/in/net.v
	$(call equiv_job,tools/equiv_routed.yaml,$(EQUIV_DIR)/routed)
endif

# slvt share of the layout's cells, and a netlist over the limit that the check must refuse
VT_SHARE_CASE = tests/cases/vt_share_slvt_heavy.v

vt-share: $(DFT_DEF)
	@mkdir -p $(DFT_DIR)
	scripts/check_vt_share --def $(DFT_DEF)
	@if scripts/check_vt_share --netlist $(VT_SHARE_CASE) > $(DFT_DIR)/vt_share_case.log 2>&1; then \
	  echo "check_vt_share passed $(VT_SHARE_CASE), which is over the limit"; \
	  exit 1; \
	fi

# the bench's runs in the simulator, in four states with assertions on, up to three at once on one
# thread each. A run passes on exit 0 with the pass line last, and the case's unknown test must fail
BENCH_SIM_DESIGN = design.json
BENCH_SIM_DIR = $(BUILD)/bench_sim
BENCH_SIM_JOBS = 3
BENCH_SIM_THREADS = 1
BENCH_SIM_TIMEOUT = 1200
BENCH_SIM_PASS = BENCH PASS
BENCH_SIM_CASE = tests/cases/bench_unknown_test.runs
BENCH_SIM_COMMAND = $(SIM_TOOL) sim --threads $(BENCH_SIM_THREADS) --build-threads $(BENCH_SIM_THREADS) -nospecify \
  --timescale {timescale} +incdir+{include} $(KIT_MODELS) $(MACRO_MODELS) {files} --top {top} {plusargs}
bench_sim = scripts/bench_sim --design $(BENCH_SIM_DESIGN) --command '$(BENCH_SIM_COMMAND)' --pass-line '$(BENCH_SIM_PASS)' \
  --timeout $(BENCH_SIM_TIMEOUT) --jobs $(BENCH_SIM_JOBS)

bench-sim:
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	$(bench_sim) --out $(BENCH_SIM_DIR)
	@if $(bench_sim) --runs $(BENCH_SIM_CASE) --out $(BENCH_SIM_DIR)/case > $(BENCH_SIM_DIR)/case.log 2>&1; then \
	  cat $(BENCH_SIM_DIR)/case.log; \
	  echo "bench_sim passed $(BENCH_SIM_CASE), whose test does not exist"; \
	  exit 1; \
	fi
	@grep -q "fail: last line 'BENCH FAIL'" $(BENCH_SIM_DIR)/case.log \
	  || { cat $(BENCH_SIM_DIR)/case.log; echo "bench_sim refused $(BENCH_SIM_CASE) for another reason than its failing run"; exit 1; }
