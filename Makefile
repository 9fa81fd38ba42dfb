TOP := arnstadt_nat
BUILD := build/flow
THREADS ?= 4
RTL_LIST := rtl/files.f
CONFIG := signoff/$(TOP).toml
RELEASE_1_0 := ddbb7e3
RELEASE_1_0_DIR := build/release-1.0
# Release 1.0's floorplan, on which the outline check judges utilization at RTL freeze
FREEZE_FLOORPLAN := $(RELEASE_1_0_DIR)/build/flow/floorplan.def

include tools/tools.mk

RTL_FILES = $(shell grep -v -e '^\s*\#' -e '^\s*//' -e '^\s*$$' $(RTL_LIST) 2>/dev/null)
SDC_FILES := $(wildcard constraints/*.sdc)
FUNC_SDC := constraints/func.sdc

export DESIGN_TOP := $(TOP)
export FLOW_DIR := $(BUILD)
export FLOW_SDC := $(FUNC_SDC)
export SYNTH_NETLIST := $(BUILD)/synth.v
export QT_QPA_PLATFORM := offscreen

.PHONY: all synth floorplan pdn scan place cts route eco finish gds views picture picture-trunk bench early \
	check-floorplan check-floorplan-fails equivalence signoff ci ci-bench ci-layout ci-early ci-route equivalence-ci clean FORCE \
	scan-chains scan-check scan-check-fails netlist-bist netlist-bist-fails reset-check reset-check-fails \
	bench-bist-plan-fails lanes-check
.DELETE_ON_ERROR:

all: gds

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone when
# what it reads changes, not when a file is touched.
hash = @mkdir -p $(@D); md5sum $(1) | sed 's| .*/| |' | md5sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(BUILD)/synth.hash: FORCE
	$(call hash,$(RTL_LIST) $(RTL_FILES) $(SDC_FILES) flow/kit.tcl $(SYNTHESIS_FILES))

$(BUILD)/synth.v: $(BUILD)/synth.hash
	$(call synthesize,$@,$(FUNC_SDC))
	@grep -h "^cells\|^area\|^registers" $(BUILD)/synth_results.rpt

synth: $(BUILD)/synth.v

# LAYOUT STAGES
# $(call stage,NAME,PREVIOUS STAMP,PREVIOUS RESULT)
define stage
$(BUILD)/$(1).hash: FORCE $(BUILD)/$(2).hash
	$$(call hash,$(BUILD)/$(2).hash flow/$(1).tcl flow/kit.tcl $(SDC_FILES) $(LAYOUT_FILES))

$(BUILD)/$(1).odb: $(BUILD)/$(1).hash | $(3)
	$$(call layout,flow/$(1).tcl,$(BUILD)/$(1).log)

$(1): $(BUILD)/$(1).odb
endef

$(eval $(call stage,floorplan,synth,$(BUILD)/synth.v))
$(eval $(call stage,pdn,floorplan,$(BUILD)/floorplan.odb))
$(eval $(call stage,scan,pdn,$(BUILD)/pdn.odb))
$(eval $(call stage,place,scan,$(BUILD)/scan.odb))
$(eval $(call stage,cts,place,$(BUILD)/place.odb))
$(eval $(call stage,route,cts,$(BUILD)/cts.odb))
$(eval $(call stage,eco,route,$(BUILD)/route.odb))
$(eval $(call stage,finish,eco,$(BUILD)/eco.odb))

$(BUILD)/final.def: $(BUILD)/finish.odb

# GDS
# KLayout merges the cells' layouts into the final DEF. Its technology file gets the
# LEF paths of this build, and the memories, which have no layout, stay empty cells.
GDS := $(BUILD)/$(TOP).gds
$(BUILD)/klayout.lyt: $(BUILD)/finish.hash
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $@ \
		--lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		$(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
		$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
		--reference-dir $(BUILD)

$(GDS): $(BUILD)/klayout.lyt | $(BUILD)/final.def
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/final.def \
		-rd in_files="$(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)

gds: $(GDS)

# HAND-OFF VIEWS
# A timing model and the extracted wires for each corner, the abstract, the netlist and the
# constraints of each mode, beside the GDS. OpenROAD reads the final DEF here, since the
# layout tool keeps its sign-off aim, factors beyond the derates, in its own database.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func bist shift
VIEW_SESSION := openroad -exit -no_splash -threads 1
VIEW_TIMER := sta -no_init -no_splash -exit -threads 1

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
		$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/$(mode).sdc) $(GDS)
	ls -l $(VIEWS) $(VIEWS)/sdc $(GDS)

# Each corner's model comes from an SDC without the port drivers, which the user of the
# view supplies. Left in, the clock port's driver was counted into every arc.
$(VIEWS)/view_func.sdc: constraints/func.sdc constraints/functional.sdc
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' constraints/functional.sdc > $(VIEWS)/view_functional.sdc
	sed -e 's|^source constraints/functional.sdc|source $(VIEWS)/view_functional.sdc|' $< > $@

$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(BUILD)/final.def $(VIEWS)/view_func.sdc flow/views.tcl
	VIEW_CORNER=$* VIEW_DIR=$(VIEWS) $(VIEW_SESSION) flow/views.tcl > $(VIEWS)/$*.log 2>&1 \
		|| (tail -20 $(VIEWS)/$*.log; exit 1)

$(VIEWS)/$(TOP).lef: $(BUILD)/final.def flow/views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=abstract VIEW_DIR=$(VIEWS) $(VIEW_SESSION) flow/views.tcl > $(VIEWS)/abstract.log 2>&1 \
		|| (tail -20 $(VIEWS)/abstract.log; exit 1)

$(VIEWS)/$(TOP).v: $(BUILD)/final.v
	mkdir -p $(@D)
	cp $< $@

# The mode files take the shared constraints in line, so that they read from any folder.
$(VIEWS)/sdc/%.sdc: constraints/%.sdc constraints/functional.sdc
	mkdir -p $(@D)
	sed -e '/^source constraints\/functional.sdc/{r constraints/functional.sdc' -e 'd}' $< > $@

# VIEW READ-BACK
# Each view is read in a session of its own by the tool that chip integration uses. The
# abstract and the models time a wrapper that holds the block as a macro, with the port
# budgets, at each corner. The netlist is timed flat with each corner's wires, and the GDS
# is opened in KLayout. Each part prints its figures and a PASS or FAIL line.
VIEW_CHECK := $(VIEWS)/check
# Functional mode is read at every corner by the flat runs.
VIEW_TEST_MODES := bist shift
VIEW_DIE = $(shell awk '/^UNITS/ { unit = $$4 } /^DIEAREA/ { print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit }' $(BUILD)/final.def)
view_pass = > $(VIEW_CHECK)/$(1).log 2>&1; status=$$?; grep -E '^(VIEW|PASS|FAIL|  )' $(VIEW_CHECK)/$(1).log; \
	test $$status -eq 0 && grep -q '^PASS' $(VIEW_CHECK)/$(1).log
# $(call view_abstract,LEF)
view_abstract = VIEW_LEF=$(1) VIEW_LIB=$(VIEWS)/$(TOP)_SS.lib VIEW_NETLIST=$(VIEWS)/$(TOP).v VIEW_TOP=$(TOP) \
	VIEW_DIE="$(VIEW_DIE)" $(VIEW_SESSION) scripts/views_abstract.tcl

.PHONY: views-check views-check-fails views-abstract views-gds $(addprefix views-timing-,$(VIEW_CORNERS)) \
	$(addprefix views-flat-,$(VIEW_CORNERS)) $(addprefix views-mode-,$(VIEW_TEST_MODES))

views-check: views
	$(MAKE) -k views-abstract views-gds $(addprefix views-timing-,$(VIEW_CORNERS)) \
		$(addprefix views-flat-,$(VIEW_CORNERS)) $(addprefix views-mode-,$(VIEW_TEST_MODES))

views-abstract:
	@mkdir -p $(VIEW_CHECK)
	$(call view_abstract,$(VIEWS)/$(TOP).lef) $(call view_pass,abstract)

$(addprefix views-timing-,$(VIEW_CORNERS)): views-timing-%:
	@mkdir -p $(VIEW_CHECK)
	VIEW_CORNER=$* VIEW_DIR=$(VIEWS) VIEW_TOP=$(TOP) VIEW_WRAPPER=tests/cases/views_wrapper.v \
		VIEW_WRAPPER_SDC=tests/cases/views_wrapper.sdc $(VIEW_SESSION) scripts/views_timing.tcl $(call view_pass,timing_$*)

$(addprefix views-flat-,$(VIEW_CORNERS)): views-flat-%:
	@mkdir -p $(VIEW_CHECK)
	VIEW_CORNER=$* VIEW_MODE=func VIEW_SPEF=$(VIEWS)/$(TOP)_$*.spef VIEW_DIR=$(VIEWS) VIEW_TOP=$(TOP) \
		$(VIEW_TIMER) scripts/views_flat.tcl $(call view_pass,flat_$*)

# The other modes' constraints are read on the netlist with the wires of SS. The netlist is
# timed in OpenSTA alone, which needs no technology.
$(addprefix views-mode-,$(VIEW_TEST_MODES)): views-mode-%:
	@mkdir -p $(VIEW_CHECK)
	VIEW_CORNER=SS VIEW_MODE=$* VIEW_SPEF=$(VIEWS)/$(TOP)_SS.spef VIEW_DIR=$(VIEWS) VIEW_TOP=$(TOP) \
		$(VIEW_TIMER) scripts/views_flat.tcl $(call view_pass,mode_$*)

views-gds:
	@mkdir -p $(VIEW_CHECK)
	klayout -b -rd gds=$(GDS) -rd top=$(TOP) -rd die="$(VIEW_DIE)" -rd empty_pattern='fakeram.*' \
		-r scripts/views_gds.py $(call view_pass,gds)

# A copy of the abstract without its M8 obstruction, which the check must refuse.
views-check-fails: $(VIEWS)/$(TOP).lef
	@mkdir -p $(VIEW_CHECK)
	awk '/^    LAYER / { skip = ($$2 == "M8") } /^  END$$/ { skip = 0 } !skip { print }' $< > $(VIEW_CHECK)/no_m8.lef
	! grep -q 'LAYER M8' $(VIEW_CHECK)/no_m8.lef
	! ( $(call view_abstract,$(VIEW_CHECK)/no_m8.lef) $(call view_pass,abstract_fails) )
	grep -q '^FAIL.*M8' $(VIEW_CHECK)/abstract_fails.log

# PICTURE
picture: $(BUILD)/$(TOP).png

$(BUILD)/$(TOP).png: $(BUILD)/finish.hash | $(BUILD)/final.def
	PICTURE_DEF=$(BUILD)/final.def PICTURE_FILE=$@ openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1

# The routed clock trunk and the scan clock's route, by layer, over the die and the macros.
picture-trunk: $(BUILD)/clock_trunk.svg

$(BUILD)/clock_trunk.svg: $(BUILD)/finish.hash scripts/trunk_picture.py | $(BUILD)/final.def
	cat $(BUILD)/clock_trunk.txt $(BUILD)/scan_clock_route.txt > $(BUILD)/clock_routes.txt
	python3 scripts/trunk_picture.py $(BUILD)/final.def $(BUILD)/clock_routes.txt $@ \
		$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

# MODELS
-include model/model.mk

# SIGN-OFF
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

early: $(BUILD)/place.odb
	signoff run $(CONFIG) --early $(BUILD)/place.def --out build/signoff/early

# The whole sign-off: the command's checks in all three modes at every corner, then the
# project's own scripts for what it does not judge. Every part runs, and the target fails if
# any part failed. The command loads a flat copy of the layout in each of its timing runs,
# so it gets fewer cores than the flow to stay within memory.
SIGNOFF_JOBS ?= 3
# SIGNOFF_ARGS=--record writes the run's main figures to runs/signoff.csv, which the
# record check of later runs compares against; commit the file after such a run.
SIGNOFF_ARGS ?=
OWN_SIGNOFF_CHECKS := own-checks scan-check netlist-bist reset-check

signoff: $(GDS) $(BUILD)/final.v $(BUILD)/scan_chains.rpt $(FREEZE_FLOORPLAN)
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(OWN_SIGNOFF_CHECKS) || status=1; \
	exit $$status

# OWN CHECKS
check-floorplan: $(BUILD)/place.odb
	FLOORPLAN_DEF=$(BUILD)/place.def SCAN_CHAINS=$(BUILD)/scan_chains.txt \
		openroad -exit -no_splash scripts/check_floorplan.tcl

# The same check on a copy of the placement with one macro turned the wrong way, which must fail.
check-floorplan-fails: $(BUILD)/place.odb
	sed -f tests/cases/macro_turned.sed $(BUILD)/place.def > $(BUILD)/place_bad.def
	! FLOORPLAN_DEF=$(BUILD)/place_bad.def SCAN_CHAINS=$(BUILD)/scan_chains.txt \
		openroad -exit -no_splash scripts/check_floorplan.tcl

# TARGETS SIGN-OFF DOES NOT JUDGE
# Each check prints its figures and a PASS or FAIL line and exits non-zero on a miss or when
# it cannot read its input. Each *-fails rule runs the same check on a bad input and must fail.
OWN := $(BUILD)/own
CHECK := openroad -exit -no_splash -threads $(THREADS)
# $(call own_pass,LOG) ends a check's recipe, $(call own_fail,LOG) a bad-input one, which must
# end on the check's own FAIL line and not on a crash.
own_show = status=$$?; grep -v -E '^\[(INFO|WARNING) ' $(OWN)/$(1).log
own_pass = > $(OWN)/$(1).log 2>&1; $(call own_show,$(1)); exit $$status
own_fail = > $(OWN)/$(1).log 2>&1; $(call own_show,$(1)); test $$status -ne 0 && grep -q '^FAIL' $(OWN)/$(1).log

.PHONY: own-checks clock-tree clock-trunk vt-share outline collar-depth chains ir-bist \
	clock-tree-fails clock-trunk-fails vt-share-fails outline-fails collar-depth-fails chains-fails ir-bist-fails \
	spef-whole-fails

own-checks:
	$(MAKE) -k clock-tree clock-trunk vt-share outline collar-depth chains ir-bist

# A SPEF that a write left short has no *END as its last line; the extraction then fails.
spef_whole = tail -n 1 $(1) | grep -q '^\*END' || (echo "extract: $(1) does not end with *END, so it is incomplete"; exit 1)

$(OWN)/final.spef: $(BUILD)/final.def
	@mkdir -p $(OWN)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@.partial $(CHECK) scripts/extract_parasitics.tcl > $(OWN)/extract.log 2>&1 \
		|| (tail -20 $(OWN)/extract.log; exit 1)
	$(call spef_whole,$@.partial)
	mv $@.partial $@

# A copy of our SPEF cut after its first 1,000 lines, which the guard must refuse.
spef-whole-fails: $(OWN)/final.spef
	head -n 1000 $< > $(OWN)/short.spef
	! ( $(call spef_whole,$(OWN)/short.spef) )

# Insertion and skew of the core tree, at SS, TT and FF, in each mode.
clock-tree: $(BUILD)/final.def $(OWN)/final.spef
	status=0; for mode in func bist shift; do \
		CLOCK_MODE=$$mode CLOCK_DEF=$(BUILD)/final.def CLOCK_SPEF=$(OWN)/final.spef \
			$(CHECK) scripts/clock_tree.tcl > $(OWN)/clock_tree_$$mode.log 2>&1 || status=1; \
		grep -v -E '^\[(INFO|WARNING) ' $(OWN)/clock_tree_$$mode.log; \
	done; exit $$status

# The same check with the limits lowered to 100 ps and 5 ps, which no tree of this size meets.
clock-tree-fails: $(BUILD)/final.def $(OWN)/final.spef
	CLOCK_MODE=func CLOCK_DEF=$(BUILD)/final.def CLOCK_SPEF=$(OWN)/final.spef INSERTION_LIMIT_PS=100 SKEW_LIMIT_PS=5 \
		$(CHECK) scripts/clock_tree.tcl $(call own_fail,clock_tree_fails)

# Rule, width and layers of the routed clock trunk, and of the scan clock's route to the muxes.
clock-trunk: $(BUILD)/final.def
	@mkdir -p $(OWN)
	python3 scripts/clock_trunk.py $< $(BUILD)/clock_trunk.txt $(call own_pass,clock_trunk)
	python3 scripts/clock_trunk.py $< $(BUILD)/scan_clock_route.txt scan_clock_route $(call own_pass,scan_clock_route)

# Two copies of the final layout: one whose trunk rule has the minimum width on M6, and one
# whose second trunk net has its M6 wires on M4. Each must fail.
clock-trunk-fails: $(BUILD)/final.def
	@mkdir -p $(OWN)
	sed -f tests/cases/trunk_narrow.sed $< > $(OWN)/trunk_narrow.def
	bash tests/cases/trunk_low.sh $< $(BUILD)/clock_trunk.txt > $(OWN)/trunk_low.def
	python3 scripts/clock_trunk.py $(OWN)/trunk_narrow.def $(BUILD)/clock_trunk.txt $(call own_fail,clock_trunk_narrow)
	python3 scripts/clock_trunk.py $(OWN)/trunk_low.def $(BUILD)/clock_trunk.txt $(call own_fail,clock_trunk_low)

# SLVT share of the standard cells in the final layout.
vt-share: $(BUILD)/final.def
	@mkdir -p $(OWN)
	VT_DEF=$< $(CHECK) scripts/vt_share.tcl $(call own_pass,vt_share)

# A copy of the final layout with every RVT cell turned SLVT.
vt-share-fails: $(BUILD)/final.def
	@mkdir -p $(OWN)
	sed -f tests/cases/all_slvt.sed $< > $(OWN)/vt_bad.def
	VT_DEF=$(OWN)/vt_bad.def $(CHECK) scripts/vt_share.tcl $(call own_fail,vt_share_fails)

# Aspect and utilization at RTL freeze, and the final layout on the same die. The outline
# was sized from the frozen RTL, whose netlist release 1.0's floorplan holds, so the limit
# is judged there. The floorplan of the current RTL, which has the mends made after the
# freeze, is reported beside it.
$(FREEZE_FLOORPLAN):
	$(MAKE) release-1.0 RELEASE_TARGET=floorplan

outline: $(FREEZE_FLOORPLAN) $(BUILD)/floorplan.odb $(BUILD)/final.def
	@mkdir -p $(OWN)
	OUTLINE_DEF=$(BUILD)/floorplan.def OUTLINE_STAGE="current RTL's floorplan" \
		$(CHECK) scripts/outline.tcl > $(OWN)/outline_current.log 2>&1; status=$$?; \
		grep -v -E '^\[(INFO|WARNING) ' $(OWN)/outline_current.log; test $$status -eq 0
	OUTLINE_DEF=$(FREEZE_FLOORPLAN) OUTLINE_STAGE=floorplan OUTLINE_FINAL_DEF=$(BUILD)/final.def \
		$(CHECK) scripts/outline.tcl $(call own_pass,outline)

# The final die made 20 um wider than the floorplan's (only its header is needed).
outline-fails: $(FREEZE_FLOORPLAN) $(BUILD)/final.def
	@mkdir -p $(OWN)
	awk -f tests/cases/wide_die.awk $(BUILD)/final.def | sed '/^DIEAREA/q' > $(OWN)/outline_bad.def
	OUTLINE_DEF=$(FREEZE_FLOORPLAN) OUTLINE_STAGE=floorplan OUTLINE_FINAL_DEF=$(OWN)/outline_bad.def \
		$(CHECK) scripts/outline.tcl $(call own_fail,outline_fails)

# Logic levels between the launching registers and every memory input.
collar-depth: $(BUILD)/final.def
	@mkdir -p $(OWN)
	COLLAR_DEF=$< $(CHECK) scripts/collar_depth.tcl $(call own_pass,collar_depth)

# A copy of the final layout with every buffer and delay cell turned into an AND gate.
collar-depth-fails: $(BUILD)/final.def
	@mkdir -p $(OWN)
	sed -f tests/cases/buffers_to_and.sed $< > $(OWN)/collar_bad.def
	COLLAR_DEF=$(OWN)/collar_bad.def $(CHECK) scripts/collar_depth.tcl $(call own_fail,collar_depth_fails)

# The chain list against the connections of the final layout.
chains: $(BUILD)/final.def
	@mkdir -p $(OWN)
	CHAIN_DEF=$< SCAN_CHAINS=$(BUILD)/scan_chains.txt $(CHECK) scripts/chains.tcl $(call own_pass,chains)

# The chain list with the first two flops of chain 0 swapped.
chains-fails: $(BUILD)/final.def
	@mkdir -p $(OWN)
	sed -f tests/cases/chain_swap.sed $(BUILD)/scan_chains.txt > $(OWN)/scan_chains_bad.txt
	CHAIN_DEF=$< SCAN_CHAINS=$(OWN)/scan_chains_bad.txt $(CHECK) scripts/chains.tcl $(call own_fail,chains_fails)

# Static drop per rail for each BIST group, with every memory active and in scan shift.
ir-bist: $(BUILD)/final.def $(OWN)/final.spef
	IR_DEF=$(BUILD)/final.def IR_SPEF=$(OWN)/final.spef IR_SOURCES=$(CONFIG) IR_OUT=$(OWN)/ir \
		$(CHECK) scripts/ir_bist.tcl $(call own_pass,ir_bist)

# One feed point per rail, in the southwest corner, instead of the bump grid.
ir-bist-fails: $(BUILD)/final.def $(OWN)/final.spef
	IR_DEF=$(BUILD)/final.def IR_SPEF=$(OWN)/final.spef IR_SOURCES=tests/cases/one_bump.toml IR_OUT=$(OWN)/ir_bad \
		$(CHECK) scripts/ir_bist.tcl $(call own_fail,ir_bist_fails)

# SCAN AND NETLIST SIMULATION
# The platform's cell models cover the RVT flavour only. Renamed copies for the LVT and
# SLVT cells are made in the build folder, and the primitives that every model file
# repeats are kept once.
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SRAM_MODELS := model/sram_model_pkg.sv model/fakeram_256x128.v model/fakeram7_64x256.v

$(BUILD)/kit_cells.v: $(KIT_MODELS)
	mkdir -p $(@D)
	for flavour in R L SL; do \
		awk -v keep=$$([ $$flavour = R ] && echo 1 || echo 0) \
			'/^primitive/ { skip = !keep || seen[$$2]++ } !skip { print } /^endprimitive/ { skip = 0 }' $^ \
			| sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g"; \
	done > $@

$(BUILD)/final.v: $(BUILD)/finish.odb

# SCAN CHAIN LIST
# The hand-off file is the chain list traced from the routed netlist. make scan-chains writes
# it, and the sign-off's rebuilt check compares the committed file with the one just built.
HANDOFF_CHAINS := handoff/scan_chains.rpt

scan-chains: $(BUILD)/scan_chains.rpt
	mkdir -p $(dir $(HANDOFF_CHAINS))
	cp $< $(HANDOFF_CHAINS)

$(BUILD)/scan_chains.rpt: $(BUILD)/final.v $(BUILD)/scan_chains.txt scripts/scan_chains.py
	python3 scripts/scan_chains.py $(BUILD)/final.v $(BUILD)/scan_chains.txt $@

# SCAN SHIFT
# $(call scan_shift,NETLIST,CHAIN_LIST,LOG)
scan_shift = printf '%s\n' $(SRAM_MODELS) $(BUILD)/kit_cells.v $(1) tb/scan_shift_tb.sv > $(3:.log=.f); \
	$(call simulate_netlist,$(3:.log=.f),scan_shift_tb,+chains=$(2)) > $(3) 2>&1; \
	grep "^chain\|FAIL\|SCAN SHIFT" $(3); \
	grep -q "^SCAN SHIFT PASS" $(3)

scan-check: $(BUILD)/scan_chains.rpt $(BUILD)/kit_cells.v
	$(call scan_shift,$(BUILD)/final.v,$(BUILD)/scan_chains.rpt,$(BUILD)/scan_check.log)

# Chains 3 and 9 trade a link in one copy of the netlist, which the shift must find on
# exactly those two chains. In another, chain 0 ends on a synchronizer's first stage.
# The chain list must refuse both.
scan-check-fails: $(BUILD)/scan_chains.rpt $(BUILD)/kit_cells.v
	python3 scripts/bad_netlist.py links $(BUILD)/final.v $(BUILD)/scan_links.v $(BUILD)/scan_chains.rpt
	! ( $(call scan_shift,$(BUILD)/scan_links.v,$(BUILD)/scan_chains.rpt,$(BUILD)/scan_links.log) )
	grep -q "SCAN SHIFT FAIL: 2 of 16 chains" $(BUILD)/scan_links.log
	! python3 scripts/scan_chains.py $(BUILD)/scan_links.v $(BUILD)/scan_chains.txt $(BUILD)/scan_links.rpt
	python3 scripts/bad_netlist.py ends $(BUILD)/final.v $(BUILD)/scan_ends.v $(BUILD)/scan_chains.rpt
	! python3 scripts/scan_chains.py $(BUILD)/scan_ends.v $(BUILD)/scan_chains.txt $(BUILD)/scan_ends.rpt \
		> $(BUILD)/scan_ends.log
	grep "ends on a synchronizer's first stage" $(BUILD)/scan_ends.log

# NETLIST BIST
# The bench's BIST run on the final netlist, clean and with a fault planted in each
# macro in turn. The bench must pass, and the fail bits must name exactly the macro
# with the fault.
NETLIST_BIST := $(BUILD)/netlist_bist
NETLIST_BIST_FAULTS := $(shell seq 0 33)

$(NETLIST_BIST)/files.f: $(BUILD)/final.v $(BUILD)/kit_cells.v
	mkdir -p $(@D)
	printf '%s\n' $(SRAM_MODELS) $(BUILD)/kit_cells.v $(BUILD)/final.v tb/nat_model.sv tb/nat_tb.sv \
		tb/netlist_bist_tb.sv > $@

netlist-bist: $(addprefix netlist-bist-,clean $(NETLIST_BIST_FAULTS))
	@echo "netlist BIST: the clean run and $(words $(NETLIST_BIST_FAULTS)) planted faults pass"

netlist-bist-%: $(NETLIST_BIST)/files.f
	$(call simulate_netlist,$<,netlist_bist_tb,+test=bist +seed=10 $(if $(filter clean,$*),,+sram_fault=$*)) \
		> $(NETLIST_BIST)/$*.log 2>&1; \
	grep "fault planted\|FIGURE bist\|FAIL\|BENCH PASS\|NETLIST BIST" $(NETLIST_BIST)/$*.log; \
	grep -q "^BENCH PASS" $(NETLIST_BIST)/$*.log && grep -q "^NETLIST BIST PASS" $(NETLIST_BIST)/$*.log

# Two context macros trade names in a copy of the netlist, so the fail bit of a fault
# planted in the first names the wrong macro.
netlist-bist-fails: $(NETLIST_BIST)/files.f
	python3 scripts/bad_netlist.py macros $(BUILD)/final.v $(NETLIST_BIST)/macros.v
	sed 's|^$(BUILD)/final.v$$|$(NETLIST_BIST)/macros.v|' $< > $(NETLIST_BIST)/macros.f
	$(call simulate_netlist,$(NETLIST_BIST)/macros.f,netlist_bist_tb,+test=bist +seed=10 +sram_fault=0) \
		> $(NETLIST_BIST)/macros.log 2>&1; \
	grep "fault planted\|NETLIST BIST" $(NETLIST_BIST)/macros.log; \
	grep -q "^NETLIST BIST FAIL: fail bits" $(NETLIST_BIST)/macros.log

# BIST GROUP PLAN
# The bench's BIST run on a copy of the RTL in which way 1 of every strip also takes part in
# the other groups. The bench must fail on the plan, since the fail bits stay clean.
BIST_PLAN := $(BUILD)/bist_plan

bench-bist-plan-fails: $(BUILD)/kit_cells.v $(RTL_LIST)
	mkdir -p $(BIST_PLAN)
	patch -s -o $(BIST_PLAN)/nat_bist_strip.v rtl/nat_bist_strip.v tests/cases/bist_plan_overlap.patch
	grep -q '(w == 1)' $(BIST_PLAN)/nat_bist_strip.v
	printf '%s\n' $(SRAM_MODELS) $(BUILD)/kit_cells.v \
		$(patsubst rtl/nat_bist_strip.v,$(BIST_PLAN)/nat_bist_strip.v,$(RTL_FILES)) \
		tb/nat_model.sv tb/nat_tb.sv > $(BIST_PLAN)/files.f
	$(call simulate,$(BIST_PLAN)/files.f,nat_tb,+test=bist +seed=10) > $(BIST_PLAN)/fails.log 2>&1 || true
	grep "BIST plan\|BENCH" $(BIST_PLAN)/fails.log | head -4
	grep -q "BIST plan: bank [0-7] way 1 (group 1) has its chip enable asserted while group 0 runs" \
		$(BIST_PLAN)/fails.log
	grep -q "^BENCH FAIL" $(BIST_PLAN)/fails.log

# RESET CHECK
# A four-state run of the RTL from an unknown state through each reset at its
# minimum length, once for each order of release at power-up. The second target
# leaves the core reset out of the power-up, which must fail on unknown outputs
# rather than end for any other reason.
RESET_CHECK := $(BUILD)/reset_check
RESET_ORDERS := together core_first apb_first

$(RESET_CHECK)/files.f: $(BUILD)/kit_cells.v $(RTL_LIST)
	mkdir -p $(@D)
	printf '%s\n' $(SRAM_MODELS) $(BUILD)/kit_cells.v $(RTL_FILES) tb/reset_x_tb.sv > $@

reset-check: $(RESET_CHECK)/files.f
	for order in $(RESET_ORDERS); do \
		$(call simulate,$<,reset_x_tb,+release=$$order) > $(RESET_CHECK)/$$order.log 2>&1 \
			|| { tail -30 $(RESET_CHECK)/$$order.log; exit 1; }; \
		grep "in_ready rose\|RESET CHECK" $(RESET_CHECK)/$$order.log; \
		grep -q "^RESET CHECK PASS" $(RESET_CHECK)/$$order.log || exit 1; \
	done

reset-check-fails: $(RESET_CHECK)/files.f
	if $(call simulate,$<,reset_x_tb,+skip_reset=core) > $(RESET_CHECK)/fails.log 2>&1; then exit 1; fi
	grep "RESET CHECK FAIL: [0-9]* errors" $(RESET_CHECK)/fails.log

# RELEASE 1.0
# Release 1.0 is built from its own commit in a folder of its own, with the RTL, flow and
# constraints that it was signed off with. Any target of that tree can follow, for example
# make release-1.0 RELEASE_TARGET=signoff.
RELEASE_TARGET ?= gds

.PHONY: release-1.0
release-1.0:
	rm -rf $(RELEASE_1_0_DIR)
	mkdir -p $(RELEASE_1_0_DIR)
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)
	$(MAKE) -C $(RELEASE_1_0_DIR) $(RELEASE_TARGET) THREADS=$(THREADS)

# LANE COUNT
# The block elaborates at LANES = 2, and stops with its message at LANES = 1, which is not
# built.
LANES_CHECK := $(BUILD)/lanes_check

$(LANES_CHECK)/files.f: $(BUILD)/kit_cells.v $(RTL_LIST)
	mkdir -p $(@D)
	printf '%s\n' $(SRAM_MODELS) $(BUILD)/kit_cells.v $(RTL_FILES) tb/lanes_tb.sv > $@

lanes-check: $(LANES_CHECK)/files.f
	$(call simulate,$<,lanes_two_tb,) > $(LANES_CHECK)/two.log 2>&1 || { tail -20 $(LANES_CHECK)/two.log; exit 1; }
	grep "LANES CHECK" $(LANES_CHECK)/two.log
	if $(call simulate,$<,lanes_one_tb,) > $(LANES_CHECK)/one.log 2>&1; then tail -5 $(LANES_CHECK)/one.log; exit 1; fi
	grep "built and verified for LANES = 2 only" $(LANES_CHECK)/one.log

# The equivalence check takes the netlist of the last stage that the layout reached.
LAST_STAGE ?= $(if $(wildcard $(BUILD)/eco.odb),eco,$(if $(wildcard $(BUILD)/route.odb),route,$(if $(wildcard $(BUILD)/cts.odb),cts,place)))
equivalence: $(BUILD)/$(LAST_STAGE).odb
	$(call equivalence,$(abspath $(BUILD))/$(LAST_STAGE).v,$(abspath $(BUILD))/equivalence)

# CONTINUOUS INTEGRATION
# The testbench checks and the layout run beside each other. Once the layout is placed, the
# early sign-off reads the placed DEF while routing goes on, and the equivalence check takes
# the routed netlist. Only the layout branch runs the stages, so no two jobs restamp them.
# Each check leaves a status file, and the gate holds every miss to signoff/pending.
CI_CHECKS := bench early floorplan equivalence

ci:
	rm -f $(foreach check,$(CI_CHECKS),$(BUILD)/ci_$(check).status)
	mkdir -p $(BUILD)
	$(MAKE) -k -j2 ci-bench ci-layout || true
	bash scripts/ci_gate.sh $(BUILD) signoff/pending

ci-bench:
	mkdir -p $(BUILD)
	if signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench; \
	then echo pass > $(BUILD)/ci_bench.status; else echo fail > $(BUILD)/ci_bench.status; fi

ci-layout:
	$(MAKE) place
	$(MAKE) -k -j2 ci-early ci-route

ci-early:
	if signoff run $(CONFIG) --early $(BUILD)/place.def --out build/signoff/early; \
	then echo pass > $(BUILD)/ci_early.status; else echo fail > $(BUILD)/ci_early.status; fi

ci-route:
	$(MAKE) finish
	if $(MAKE) check-floorplan; then echo pass > $(BUILD)/ci_floorplan.status; \
	else echo fail > $(BUILD)/ci_floorplan.status; fi
	$(MAKE) equivalence-ci

# A check that ended without its report did not run, which no open item covers.
equivalence-ci:
	rm -f $(BUILD)/equivalence/report.json
	if $(MAKE) equivalence; then echo pass > $(BUILD)/ci_equivalence.status; \
	elif [ -f $(BUILD)/equivalence/report.json ]; then echo fail > $(BUILD)/ci_equivalence.status; \
	else echo error > $(BUILD)/ci_equivalence.status; fi

clean:
	rm -rf $(BUILD)
