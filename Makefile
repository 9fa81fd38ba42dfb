TOP := arnstadt_nat
BUILD := build/flow
THREADS ?= 4
RTL_LIST := rtl/files.f
CONFIG := signoff/$(TOP).toml

include tools/tools.mk

RTL_FILES = $(shell grep -v -e '^\s*\#' -e '^\s*//' -e '^\s*$$' $(RTL_LIST) 2>/dev/null)
SDC_FILES := $(wildcard constraints/*.sdc)
FUNC_SDC := constraints/func.sdc

export DESIGN_TOP := $(TOP)
export FLOW_DIR := $(BUILD)
export FLOW_SDC := $(FUNC_SDC)
export SYNTH_NETLIST := $(BUILD)/synth.v
export QT_QPA_PLATFORM := offscreen

.PHONY: all synth floorplan pdn scan place cts route finish gds picture bench early \
	check-floorplan check-floorplan-fails equivalence signoff ci early-ci equivalence-ci clean FORCE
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
$(eval $(call stage,finish,route,$(BUILD)/route.odb))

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

# PICTURE
picture: $(BUILD)/$(TOP).png

$(BUILD)/$(TOP).png: $(BUILD)/finish.hash | $(BUILD)/final.def
	PICTURE_DEF=$(BUILD)/final.def PICTURE_FILE=$@ openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1

# MODELS
-include model/model.mk

# SIGN-OFF
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/bench

early: $(BUILD)/place.odb
	signoff run $(CONFIG) --early $(BUILD)/place.def --out build/signoff/early

signoff: $(GDS)
	signoff run $(CONFIG) -j $(THREADS)

# OWN CHECKS
check-floorplan: $(BUILD)/place.odb
	FLOORPLAN_DEF=$(BUILD)/place.def SCAN_CHAINS=$(BUILD)/scan_chains.txt \
		openroad -exit -no_splash scripts/check_floorplan.tcl

# The same check on a copy of the placement with one macro turned the wrong way, which must fail.
check-floorplan-fails: $(BUILD)/place.odb
	sed -e '0,/\(fakeram_256x128 + [A-Z]* ( [0-9]* [0-9]* )\) FS ;/s//\1 N ;/' \
		$(BUILD)/place.def > $(BUILD)/place_bad.def
	! FLOORPLAN_DEF=$(BUILD)/place_bad.def SCAN_CHAINS=$(BUILD)/scan_chains.txt \
		openroad -exit -no_splash scripts/check_floorplan.tcl

# The equivalence check takes the netlist of the last stage that the layout reached.
LAST_STAGE ?= $(if $(wildcard $(BUILD)/route.odb),route,$(if $(wildcard $(BUILD)/cts.odb),cts,place))
equivalence: $(BUILD)/$(LAST_STAGE).odb
	$(call equivalence,$(abspath $(BUILD))/$(LAST_STAGE).v,$(abspath $(BUILD))/equivalence)

# CONTINUOUS INTEGRATION
# The layout must reach fill and its checks. The early sign-off and the equivalence check then
# run one after the other, since both restamp the stages, and the gate holds every miss to
# the open items of signoff/pending.
ci:
	$(MAKE) bench
	$(MAKE) finish
	$(MAKE) check-floorplan
	rm -f $(BUILD)/ci_early.status $(BUILD)/ci_equivalence.status
	$(MAKE) -k early-ci equivalence-ci
	bash scripts/ci_gate.sh $(BUILD) signoff/pending

early-ci:
	if $(MAKE) early; then echo pass > $(BUILD)/ci_early.status; else echo fail > $(BUILD)/ci_early.status; fi

# A check that ended without its report did not run, which no open item covers.
equivalence-ci:
	rm -f $(BUILD)/equivalence/report.json
	if $(MAKE) equivalence; then echo pass > $(BUILD)/ci_equivalence.status; \
	elif [ -f $(BUILD)/equivalence/report.json ]; then echo fail > $(BUILD)/ci_equivalence.status; \
	else echo error > $(BUILD)/ci_equivalence.status; fi

clean:
	rm -rf $(BUILD)
