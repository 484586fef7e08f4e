# synthesis: gatesyn, by its own Tcl script
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# synthesize NETLIST,REPORT,SDC,SOURCES
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(THREADS) $(4)

# place and route: laypnr, which runs the OpenROAD scripts of flow/
PNR_TOOL := laypnr

# run_stage SCRIPT,LOG
run_stage = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -log $(2) -exit $(1)

# simulation and equivalence, for the bench and sign-off targets
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
