# release 1.2: a functional ECO on release 1.1's routed database. The RTL change is a patch applied to a
# copy of rtl/ in the build, so that rtl/ stays release 1.1's and make still rebuilds its layout

ECO_PATCHES = eco/control_enable_reset.patch
ECO_DIR = $(BUILD)/eco
ECO_RTL_DIR = $(ECO_DIR)/rtl
ECO_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL))
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_CONFIG = signoff/lemur_rpd_eco.toml

# the plusarg that gives every run the reset value of 1.2. The bench takes twelve runs at most, so the
# power-up run of 1.2 goes in place of the second random seed, whose traffic it runs once the map is written
ECO_PLUSARGS = +enable_reset=0
ECO_REPLACED_RUN = +test=random +seed=2
ECO_POWER_UP_RUN = +test=power_up +seed=2

.PHONY: eco-rtl eco-bench eco-function

eco-rtl: $(ECO_DESIGN)

$(ECO_DIR)/rtl.stamp: FORCE
	@scripts/content_stamp $@ -- $(RTL) $(ECO_PATCHES)

$(ECO_RTL_DIR)/rpd_registers.sv: $(ECO_DIR)/rtl.stamp
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR)
	cp $(RTL) $(ECO_RTL_DIR)/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -p2 -d $(ECO_RTL_DIR) < $$patch || exit 1; done

$(ECO_DESIGN): $(ECO_RTL_DIR)/rpd_registers.sv design.json scripts/eco_design eco.mk
	scripts/eco_design --design design.json --rtl $(ECO_RTL_DIR) $(addprefix --plusarg ,$(ECO_PLUSARGS)) \
	  --replace "$(ECO_REPLACED_RUN)" "$(ECO_POWER_UP_RUN)" --out $@

eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -D build=$(BUILD) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco_bench

eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -D build=$(BUILD) --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco_function
