export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export THREADS ?= 8

YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3

.DELETE_ON_ERROR:
.NOTPARALLEL:
.PHONY: FORCE group-checked group-synth group-floorplan group-place group-cts group-route group-final group-views group-gds group-picture

FORCE:

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LEF := $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_GDS := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

LIB_TCL := $(wildcard flow/lib/*.tcl)

# A stage reruns when the content of its inputs changes. Each stage has a hash file that is
# rewritten only when the hash of its inputs differs, and the stage's output depends on it.
define content_hash
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "inputs of $(@F) changed"; fi
endef

# dfa_group

GROUP := build/dfa_group
GROUP_FLOW := flow/dfa_group
GROUP_RTL ?= rtl/common/clock_gate.sv rtl/common/sram_256x64.sv $(sort $(wildcard rtl/group/*.sv))
GROUP_SDC := $(wildcard constraints/dfa_group_*.sdc)
GROUP_RUN = cd $(GROUP) && BLOCK=dfa_group

$(GROUP)/hash/synth: FORCE
	$(call content_hash,$(GROUP_RTL) flow/scripts/synth.tcl flow/lib/asap7.tcl $(GROUP_FLOW)/setup.tcl,$(GROUP_RTL))
$(GROUP)/hash/floorplan: $(GROUP)/1_synth.v FORCE
	$(call content_hash,$(GROUP)/1_synth.v flow/scripts/floorplan.tcl $(LIB_TCL) $(GROUP_FLOW)/setup.tcl $(GROUP_FLOW)/floorplan.tcl $(GROUP_FLOW)/pdn.tcl $(GROUP_SDC),$(THREADS))
$(GROUP)/hash/place: $(GROUP)/2_floorplan.odb FORCE
	$(call content_hash,$(GROUP)/2_floorplan.odb flow/scripts/place.tcl $(LIB_TCL) $(GROUP_FLOW)/setup.tcl $(GROUP_SDC),$(THREADS))
$(GROUP)/hash/cts: $(GROUP)/3_place.odb FORCE
	$(call content_hash,$(GROUP)/3_place.odb flow/scripts/cts.tcl $(LIB_TCL) $(GROUP_FLOW)/setup.tcl $(GROUP_FLOW)/clock.tcl $(GROUP_SDC),$(THREADS))
$(GROUP)/hash/route: $(GROUP)/4_cts.odb FORCE
	$(call content_hash,$(GROUP)/4_cts.odb flow/scripts/route.tcl flow/scripts/detail_route.tcl $(LIB_TCL) $(GROUP_FLOW)/setup.tcl $(GROUP_SDC),$(THREADS))
$(GROUP)/hash/final: $(GROUP)/5_route.odb FORCE
	$(call content_hash,$(GROUP)/5_route.odb flow/scripts/finish.tcl $(LIB_TCL) $(GROUP_FLOW)/setup.tcl $(GROUP_FLOW)/eco.tcl $(GROUP_SDC),$(THREADS))
$(GROUP)/hash/views: $(GROUP)/6_final.odb FORCE
	$(call content_hash,$(GROUP)/6_final.odb flow/scripts/views.tcl $(LIB_TCL) $(GROUP_FLOW)/setup.tcl $(GROUP_SDC),)
$(GROUP)/hash/gds: $(GROUP)/6_final.def FORCE
	$(call content_hash,$(GROUP)/6_final.def,$(ASAP7_GDS))

$(GROUP)/1_synth.v: $(GROUP)/hash/synth
	@mkdir -p $(GROUP)/logs
	$(GROUP_RUN) RTL_FILES="$(abspath $(GROUP_RTL))" $(YOSYS) -c $(CURDIR)/flow/scripts/synth.tcl > logs/1_synth.log
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells' $(GROUP)/reports/synth_stat.txt

$(GROUP)/2_floorplan.odb: $(GROUP)/hash/floorplan
	$(GROUP_RUN) $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/floorplan.tcl > logs/2_floorplan.log 2>&1

$(GROUP)/3_place.odb: $(GROUP)/hash/place
	$(GROUP_RUN) $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/place.tcl > logs/3_place.log 2>&1

# the placed partition as far as the landing checks go, without timing repair
$(GROUP)/3_1_checked.odb: $(GROUP)/2_floorplan.odb flow/scripts/place.tcl
	$(GROUP_RUN) STOP_AFTER_CHECKS=1 $(OPENROAD) -exit -no_init -no_splash -log logs/3_1_checked.log $(CURDIR)/flow/scripts/place.tcl > /dev/null

$(GROUP)/4_cts.odb: $(GROUP)/hash/cts
	$(GROUP_RUN) $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/cts.tcl > logs/4_cts.log 2>&1

$(GROUP)/5_route.odb: $(GROUP)/hash/route
	$(GROUP_RUN) $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/route.tcl > logs/5_route.log 2>&1

$(GROUP)/6_final.odb: $(GROUP)/hash/final
	$(GROUP_RUN) $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/finish.tcl > logs/6_final.log 2>&1

$(GROUP)/6_final.def $(GROUP)/6_final.v: $(GROUP)/6_final.odb

# one corner a session, so that no view takes another corner's clock-to-output
$(GROUP)/dfa_group_slow.lib: $(GROUP)/hash/views
	$(GROUP_RUN) CORNER=slow $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/views.tcl > logs/6_views_slow.log 2>&1
$(GROUP)/dfa_group_typical.lib: $(GROUP)/hash/views
	$(GROUP_RUN) CORNER=typical $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/views.tcl > logs/6_views_typical.log 2>&1
$(GROUP)/dfa_group_fast.lib: $(GROUP)/hash/views
	$(GROUP_RUN) CORNER=fast $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/views.tcl > logs/6_views_fast.log 2>&1
$(GROUP)/dfa_group.lef: $(GROUP)/dfa_group_typical.lib

# the technology file names its LEFs relative to the DEF's folder, so it is written there
$(GROUP)/6_final.gds: $(GROUP)/hash/gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(GROUP)/klayout.lyt --reference-dir $(GROUP) \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7_LEF) $(ASAP7)/lef/fakeram_256x64.lef
	$(GROUP_RUN) GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=dfa_group \
	  -rd in_def=6_final.def -rd in_files="$(ASAP7_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=klayout.lyt -rd out_file=6_final.gds -r $(FLOW_HOME)/util/def2stream.py > logs/6_gds.log 2>&1

$(GROUP)/reports/layout.png: $(GROUP)/6_final.gds flow/scripts/picture.py
	$(GROUP_RUN) $(KLAYOUT) -zz -rd gds=6_final.gds -rd out=reports/layout.png \
	  -r $(CURDIR)/flow/scripts/picture.py > logs/6_picture.log 2>&1

group-synth: $(GROUP)/1_synth.v
group-floorplan: $(GROUP)/2_floorplan.odb
group-place: $(GROUP)/3_place.odb
group-checked: $(GROUP)/3_1_checked.odb
group-cts: $(GROUP)/4_cts.odb
group-route: $(GROUP)/5_route.odb
group-views: $(GROUP)/dfa_group_slow.lib $(GROUP)/dfa_group_typical.lib $(GROUP)/dfa_group_fast.lib
group-gds: $(GROUP)/6_final.gds
group-picture: $(GROUP)/reports/layout.png
group-final: $(GROUP)/6_final.odb group-views group-gds group-picture

# dfa_top

TOP := build/dfa_top
TOP_FLOW := flow/dfa_top
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := $(wildcard constraints/dfa_top_*.sdc)
TOP_VIEWS := $(GROUP)/dfa_group.lef $(GROUP)/dfa_group_slow.lib $(GROUP)/dfa_group_typical.lib $(GROUP)/dfa_group_fast.lib
TOP_RUN = cd $(TOP) && BLOCK=dfa_top
# The top's routing is the longest stage; it runs on ten threads, which leaves room for a sign-off
# run or the checks beside it. The thread count is part of its hash, so a rerun repeats it exactly.
TOP_ROUTE_THREADS ?= 14


.PHONY: top-views top-handoff-sdc
.PHONY: top-synth top-floorplan top-place top-cts top-place-picture top-cts-picture top-place-congestion top-cts-congestion top-route top-final

$(TOP)/hash/synth: FORCE
	$(call content_hash,$(TOP_RTL) $(wildcard $(TOP_VIEWS)) flow/scripts/synth.tcl flow/lib/asap7.tcl $(TOP_FLOW)/setup.tcl,$(TOP_RTL))
$(TOP)/hash/floorplan: $(TOP)/1_synth.v FORCE
	$(call content_hash,$(TOP)/1_synth.v $(TOP_VIEWS) flow/scripts/floorplan.tcl $(LIB_TCL) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_SDC),$(THREADS))
$(TOP)/hash/place: $(TOP)/2_floorplan.odb FORCE
	$(call content_hash,$(TOP)/2_floorplan.odb flow/scripts/place.tcl $(LIB_TCL) $(TOP_FLOW)/setup.tcl $(TOP_SDC),$(THREADS))
$(TOP)/hash/cts: $(TOP)/3_place.odb FORCE
	$(call content_hash,$(TOP)/3_place.odb flow/scripts/cts.tcl $(LIB_TCL) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/clock.tcl $(TOP_SDC),$(THREADS))
$(TOP)/hash/global_route: $(TOP)/4_cts.odb FORCE
	$(call content_hash,$(TOP)/4_cts.odb flow/scripts/route.tcl $(LIB_TCL) $(TOP_FLOW)/setup.tcl $(TOP_SDC),$(TOP_ROUTE_THREADS))
$(TOP)/hash/route: $(TOP)/5_1_global_route.odb FORCE
	$(call content_hash,$(TOP)/5_1_global_route.odb flow/scripts/detail_route.tcl $(LIB_TCL) $(TOP_FLOW)/setup.tcl $(TOP_SDC),$(TOP_ROUTE_THREADS))
$(TOP)/hash/extract: $(TOP)/5_route.odb FORCE
	$(call content_hash,$(TOP)/5_route.odb flow/scripts/extract.tcl $(LIB_TCL) $(TOP_FLOW)/setup.tcl $(TOP_SDC),$(THREADS))
$(TOP)/hash/final: $(TOP)/5_route.spef FORCE
	$(call content_hash,$(TOP)/5_route.odb $(TOP)/5_route.spef flow/scripts/finish.tcl $(LIB_TCL) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/routed_round.tcl $(TOP_FLOW)/cuts.tcl flow/scripts/vt_swap.tcl $(TOP_SDC),$(THREADS))

$(TOP)/1_synth.v: $(TOP)/hash/synth
	@mkdir -p $(TOP)/logs
	$(TOP_RUN) RTL_FILES="$(abspath $(TOP_RTL))" $(YOSYS) -c $(CURDIR)/flow/scripts/synth.tcl > logs/1_synth.log
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells' $(TOP)/reports/synth_stat.txt

$(TOP)/2_floorplan.odb: $(TOP)/hash/floorplan
	$(TOP_RUN) $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/floorplan.tcl > logs/2_floorplan.log 2>&1

$(TOP)/3_place.odb: $(TOP)/hash/place
	$(TOP_RUN) $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/place.tcl > logs/3_place.log 2>&1

$(TOP)/4_cts.odb: $(TOP)/hash/cts
	$(TOP_RUN) $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/cts.tcl > logs/4_cts.log 2>&1

# the top's global route, 35 minutes of it, is a stage of its own, so that detailed routing can
# start again from it
$(TOP)/5_1_global_route.odb: $(TOP)/hash/global_route
	$(TOP_RUN) THREADS=$(TOP_ROUTE_THREADS) GLOBAL_ONLY=1 $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/route.tcl > logs/5_1_global_route.log 2>&1

$(TOP)/5_route.odb: $(TOP)/hash/route
	$(TOP_RUN) THREADS=$(TOP_ROUTE_THREADS) $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/detail_route.tcl > logs/5_route.log 2>&1

# the routed top's parasitics for the repair round of the final stage
$(TOP)/5_route.spef: $(TOP)/hash/extract
	$(TOP_RUN) STAGE=5_route $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/extract.tcl > logs/5_route_extract.log 2>&1

$(TOP)/6_final.odb: $(TOP)/hash/final
	$(TOP_RUN) $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/finish.tcl > logs/6_final.log 2>&1

# the partition's GDS goes in whole, so each copy carries the routed partition
$(TOP)/hash/gds: $(TOP)/6_final.def $(GROUP)/6_final.gds FORCE
	$(call content_hash,$(TOP)/6_final.def $(GROUP)/6_final.gds,$(ASAP7_GDS))

$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb

# the top's own abstract and timing views, one corner a session as for the partition
$(TOP)/hash/views: $(TOP)/6_final.odb FORCE
	$(call content_hash,$(TOP)/6_final.odb flow/scripts/views.tcl $(LIB_TCL) $(TOP_FLOW)/setup.tcl $(TOP_SDC) $(TOP_VIEWS),)
$(TOP)/dfa_top_slow.lib: $(TOP)/hash/views
	$(TOP_RUN) CORNER=slow $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/views.tcl > logs/6_views_slow.log 2>&1
$(TOP)/dfa_top_typical.lib: $(TOP)/hash/views
	$(TOP_RUN) CORNER=typical $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/views.tcl > logs/6_views_typical.log 2>&1
$(TOP)/dfa_top_fast.lib: $(TOP)/hash/views
	$(TOP_RUN) CORNER=fast $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/views.tcl > logs/6_views_fast.log 2>&1
$(TOP)/dfa_top.lef: $(TOP)/dfa_top_typical.lib

# hand-off constraints of each mode and corner, with the port references as numbers
TOP_HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(TOP)/dfa_top_$(mode)_$(corner).sdc))
$(TOP)/hash/handoff_sdc: $(TOP)/6_final.odb FORCE
	$(call content_hash,$(TOP)/6_final.odb flow/scripts/handoff_sdc.tcl $(LIB_TCL) $(TOP_FLOW)/setup.tcl $(TOP_SDC) $(TOP_VIEWS),)
$(TOP)/dfa_top_%.sdc: $(TOP)/hash/handoff_sdc
	$(TOP_RUN) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) -exit -no_init -no_splash \
	  $(CURDIR)/flow/scripts/handoff_sdc.tcl > logs/6_handoff_sdc_$*.log 2>&1

$(TOP)/6_final.gds: $(TOP)/hash/gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --reference-dir $(TOP) \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7_LEF) $(ASAP7)/lef/fakeram_256x64.lef \
	  $(ASAP7)/lef/fakeram7_64x256.lef $(abspath $(GROUP)/dfa_group.lef)
	$(TOP_RUN) GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=dfa_top \
	  -rd in_def=6_final.def -rd in_files="$(ASAP7_GDS) $(abspath $(GROUP)/6_final.gds)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=klayout.lyt -rd out_file=6_final.gds -r $(FLOW_HOME)/util/def2stream.py > logs/6_gds.log 2>&1

$(TOP)/reports/layout.png: $(TOP)/6_final.gds flow/scripts/picture.py
	$(TOP_RUN) $(KLAYOUT) -zz -rd gds=6_final.gds -rd out=reports/layout.png -rd width=900 -rd height=2000 \
	  -r $(CURDIR)/flow/scripts/picture.py > logs/6_picture.log 2>&1

# the top at its placement and clock-tree stages, drawn from the stage's DEF while it has no GDS
TOP_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7_LEF) $(ASAP7)/lef/fakeram_256x64.lef \
  $(ASAP7)/lef/fakeram7_64x256.lef $(abspath $(GROUP)/dfa_group.lef)
$(TOP)/4_cts.def: $(TOP)/4_cts.odb flow/scripts/write_def.tcl
	$(TOP_RUN) STAGE=4_cts $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/write_def.tcl > logs/4_cts_def.log 2>&1
$(TOP)/reports/cts.png: $(TOP)/4_cts.def flow/scripts/picture.py
	$(TOP_RUN) $(KLAYOUT) -zz -rd def_file=4_cts.def -rd lefs="$(TOP_LEFS)" -rd out=reports/cts.png \
	  -rd width=900 -rd height=2000 -r $(CURDIR)/flow/scripts/picture.py > logs/4_cts_picture.log 2>&1
top-cts-picture: $(TOP)/reports/cts.png
$(TOP)/3_place.def: $(TOP)/3_place.odb flow/scripts/write_def.tcl
	$(TOP_RUN) STAGE=3_place $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/write_def.tcl > logs/3_place_def.log 2>&1
$(TOP)/reports/placed.png: $(TOP)/3_place.def flow/scripts/picture.py
	$(TOP_RUN) $(KLAYOUT) -zz -rd def_file=3_place.def -rd lefs="$(TOP_LEFS)" -rd out=reports/placed.png \
	  -rd width=450 -rd height=1000 -r $(CURDIR)/flow/scripts/picture.py > logs/3_place_picture.log 2>&1
top-place-picture: $(TOP)/reports/placed.png

# a quick global route of the placed or clock-tree top with congestion allowed, and its map,
# to judge a placement before the routing stage
$(TOP)/reports/%_congestion.rpt: $(TOP)/%.odb flow/scripts/congestion.tcl
	$(TOP_RUN) STAGE=$* $(OPENROAD) -exit -no_init -no_splash $(CURDIR)/flow/scripts/congestion.tcl > logs/$*_congestion.log 2>&1
	@test -f $@ || touch $@
top-place-congestion: $(TOP)/reports/3_place_congestion.rpt
	$(PYTHON) flow/scripts/congestion_map.py $<
top-cts-congestion: $(TOP)/reports/4_cts_congestion.rpt
	$(PYTHON) flow/scripts/congestion_map.py $<

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-global-route: $(TOP)/5_1_global_route.odb
top-route: $(TOP)/5_route.odb
top-gds: $(TOP)/6_final.gds
top-picture: $(TOP)/reports/layout.png
top-views: $(TOP)/dfa_top_slow.lib $(TOP)/dfa_top_typical.lib $(TOP)/dfa_top_fast.lib
top-handoff-sdc: $(TOP_HANDOFF_SDC)
top-final: $(TOP)/6_final.odb top-views top-handoff-sdc top-gds top-picture

# hand-off views of both levels: GDS, abstract, timing views, netlist, parasitics and constraints
HANDOFF := build/handoff
.PHONY: handoff signoff signoff-group signoff-top top-gds top-picture

handoff: group-final top-final
	@mkdir -p $(HANDOFF)/dfa_group $(HANDOFF)/dfa_top
	cp $(GROUP)/6_final.gds $(GROUP)/dfa_group.lef $(GROUP)/dfa_group_slow.lib $(GROUP)/dfa_group_typical.lib \
	  $(GROUP)/dfa_group_fast.lib $(GROUP)/6_final.v $(GROUP)/6_final.spef $(GROUP_SDC) $(HANDOFF)/dfa_group/
	cp $(TOP)/6_final.gds $(TOP)/dfa_top.lef $(TOP)/dfa_top_slow.lib $(TOP)/dfa_top_typical.lib $(TOP)/dfa_top_fast.lib \
	  $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP_HANDOFF_SDC) $(HANDOFF)/dfa_top/

# every level from the sources to GDS, then sign-off and the project's own checks, partition first
signoff-group: group-final
	$(SIGNOFF) run signoff/dfa_group.toml -j $(CI_CORES) --out build/signoff/dfa_group

signoff-top: top-final signoff-group
	$(SIGNOFF) run signoff/dfa_top.toml -j $(CI_CORES) --out build/signoff/dfa_top

signoff: signoff-group signoff-top handoff checks

include flow/ci.mk
include checks/checks.mk

.PHONY: checks check-faults
checks: check-scan-shift check-slvt check-clock-tree check-ir-maps check-flat-timing check-sram-pin-drc
check-faults: check-scan-shift-fault check-slvt-fault check-clock-tree-fault check-ir-maps-fault check-flat-timing-fault check-sram-pin-drc-fault
