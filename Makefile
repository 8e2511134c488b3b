THREADS ?= 6
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME THREADS

RTL ?= $(sort $(wildcard rtl/*.v))
SLICE_RTL ?= $(RTL)
TOP_RTL ?= $(RTL)

SLICE := $(BUILD)/dsr_slice
TOP := $(BUILD)/dsr_top

FLOW := flow/platform.tcl flow/common.tcl
SLICE_SDC := constraints/dsr_slice_func.sdc constraints/dsr_slice_shift.sdc \
             constraints/dsr_slice_ports.sdc constraints/dsr_electrical.sdc
TOP_SDC := constraints/dsr_top_func.sdc constraints/dsr_top_shift.sdc \
           constraints/dsr_top_ports.sdc constraints/dsr_electrical.sdc

OPENROAD := openroad -no_init -no_splash -exit
TIME := /usr/bin/time -f '%e s, %M KB'

.PHONY: all slice slice-synth slice-scan slice-floorplan slice-gpl slice-place slice-views \
        top top-synth top-scan top-floorplan top-gpl top-place floorplan-check clean-slice clean-top FORCE

all: top-final

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a stage reruns on
# a real edit and not on a touch.
define stamp
	@mkdir -p $(@D)
	@sha1sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call openroad,level directory,design,script,stage[,variables])
define openroad
	@mkdir -p $(1)/logs
	@echo "$(2) $(4)"
	@DESIGN=$(2) OUT_DIR=$(1) $(5) $(TIME) -o $(1)/logs/$(4).time $(OPENROAD) $(3) > $(1)/logs/$(4).log 2>&1 \
	  || { tail -30 $(1)/logs/$(4).log; exit 1; }
	@echo "$(2) $(4): $$(tail -1 $(1)/logs/$(4).time)"
endef

# $(call yosys,level directory,design[,variables])
define yosys
	@mkdir -p $(1)/logs
	@echo "$(2) synth"
	@DESIGN=$(2) OUT_DIR=$(1) $(3) $(TIME) -o $(1)/logs/synth.time \
	  yosys -c flow/synth.tcl > $(1)/logs/synth.log 2>&1 || { tail -30 $(1)/logs/synth.log; exit 1; }
	@echo "$(2) synth: $$(tail -1 $(1)/logs/synth.time)"
	@cat $(1)/reports/synth_cells.txt
endef

# SLICE
slice: slice-final slice-views
slice-synth: $(SLICE)/1_synth.v
slice-scan: $(SLICE)/2_scan.odb
slice-floorplan: $(SLICE)/6_pdn.odb
slice-gpl: $(SLICE)/7_gpl.odb
slice-place: $(SLICE)/8_place.odb
slice-cts: $(SLICE)/9_cts.odb
slice-repair: $(SLICE)/11_repair.odb
slice-grt: $(SLICE)/12_grt.odb
slice-route: $(SLICE)/13_route.odb
slice-eco: $(SLICE)/16_eco.odb
slice-final: $(SLICE)/final.gds
slice-views: $(SLICE)/dsr_slice.lef $(SLICE)/dsr_slice_ss.lib $(SLICE)/dsr_slice_tt.lib $(SLICE)/dsr_slice_ff.lib

$(SLICE)/stamps/synth.sha1: FORCE
	$(call stamp,$(SLICE_RTL) flow/synth.tcl flow/platform.tcl flow/dsr_slice.tcl)
$(SLICE)/stamps/scan.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/scan.tcl)
$(SLICE)/stamps/floorplan.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/slice_floorplan.tcl)
$(SLICE)/stamps/macros.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/slice_macros.tcl)
$(SLICE)/stamps/pins.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/slice_pins.tcl)
$(SLICE)/stamps/pdn.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/slice_pdn.tcl)
$(SLICE)/stamps/gpl.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/global_place.tcl $(SLICE_SDC))
$(SLICE)/stamps/place.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/place.tcl $(SLICE_SDC))
$(SLICE)/stamps/cts.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/cts.tcl $(SLICE_SDC))
$(SLICE)/stamps/stitch.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/scan_stitch.tcl $(SLICE_SDC))
$(SLICE)/stamps/repair.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/repair.tcl $(SLICE_SDC))
$(SLICE)/stamps/grt.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/global_route.tcl $(SLICE_SDC))
$(SLICE)/stamps/route.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/detail_route.tcl)
$(SLICE)/stamps/extract.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/extract.tcl flow/extract_route.tcl)
$(SLICE)/stamps/eco.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/eco.tcl $(SLICE_SDC))
$(SLICE)/stamps/eco_route.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/eco_route.tcl flow/eco_route.sh flow/blocked_pins.tcl)
$(SLICE)/stamps/final.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/extract.tcl flow/final.tcl $(SLICE_SDC))
$(SLICE)/stamps/gds.sha1: FORCE
	$(call stamp,flow/gds.sh)
$(SLICE)/stamps/views.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_slice.tcl flow/abstract.tcl flow/timing_model.tcl $(SLICE_SDC))

$(SLICE)/1_synth.v: $(SLICE)/stamps/synth.sha1
	$(call yosys,$(SLICE),dsr_slice,RTL_FILES="$(SLICE_RTL)")
$(SLICE)/2_scan.odb: $(SLICE)/1_synth.v $(SLICE)/stamps/scan.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/scan.tcl,2_scan)
$(SLICE)/3_floorplan.odb: $(SLICE)/2_scan.odb $(SLICE)/stamps/floorplan.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/slice_floorplan.tcl,3_floorplan)
$(SLICE)/4_macros.odb: $(SLICE)/3_floorplan.odb $(SLICE)/stamps/macros.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/slice_macros.tcl,4_macros)
$(SLICE)/5_pins.odb: $(SLICE)/4_macros.odb $(SLICE)/stamps/pins.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/slice_pins.tcl,5_pins)
$(SLICE)/6_pdn.odb: $(SLICE)/5_pins.odb $(SLICE)/stamps/pdn.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/slice_pdn.tcl,6_pdn)
$(SLICE)/7_gpl.odb: $(SLICE)/6_pdn.odb $(SLICE)/stamps/gpl.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/global_place.tcl,7_gpl)
$(SLICE)/8_place.odb: $(SLICE)/7_gpl.odb $(SLICE)/stamps/place.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/place.tcl,8_place)

$(SLICE)/9_cts.odb: $(SLICE)/8_place.odb $(SLICE)/stamps/cts.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/cts.tcl,9_cts)
$(SLICE)/10_stitch.odb: $(SLICE)/9_cts.odb $(SLICE)/stamps/stitch.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/scan_stitch.tcl,10_stitch)
$(SLICE)/11_repair.odb: $(SLICE)/10_stitch.odb $(SLICE)/stamps/repair.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/repair.tcl,11_repair)
$(SLICE)/12_grt.odb: $(SLICE)/11_repair.odb $(SLICE)/stamps/grt.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/global_route.tcl,12_grt)
$(SLICE)/13_route.odb: $(SLICE)/12_grt.odb $(SLICE)/stamps/route.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/detail_route.tcl,13_route)
$(SLICE)/13_route.spef: $(SLICE)/13_route.odb $(SLICE)/stamps/extract.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/extract_route.tcl,13_extract)
$(SLICE)/14_eco_grt.odb: $(SLICE)/13_route.odb $(SLICE)/13_route.spef $(SLICE)/stamps/eco.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/eco.tcl,14_eco_grt)
$(SLICE)/14_eco.odb: $(SLICE)/14_eco_grt.odb $(SLICE)/stamps/eco_route.sha1
	DESIGN=dsr_slice OUT_DIR=$(SLICE) flow/eco_route.sh

# A second ECO round on the first one's routes, for what its own routing left (run s15).
$(SLICE)/14_eco.spef: $(SLICE)/14_eco.odb $(SLICE)/stamps/extract.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/extract_route.tcl,14_extract,EXTRACT_FROM=14_eco)
$(SLICE)/15_eco_grt.odb: $(SLICE)/14_eco.odb $(SLICE)/14_eco.spef $(SLICE)/stamps/eco.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/eco.tcl,15_eco_grt,ECO_FROM=14_eco ECO_STAGE=15_eco)
$(SLICE)/15_eco.odb: $(SLICE)/15_eco_grt.odb $(SLICE)/stamps/eco_route.sha1
	DESIGN=dsr_slice OUT_DIR=$(SLICE) ECO_STAGE=15_eco flow/eco_route.sh flow/eco_route.tcl 15_eco
# A third round for the slew that the second round's routing left (run s17: 4 pins at
# 0.326 ns on one net, which the second round's repair had read under its margin).
$(SLICE)/15_eco.spef: $(SLICE)/15_eco.odb $(SLICE)/stamps/extract.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/extract_route.tcl,15_extract,EXTRACT_FROM=15_eco)
$(SLICE)/16_eco_grt.odb: $(SLICE)/15_eco.odb $(SLICE)/15_eco.spef $(SLICE)/stamps/eco.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/eco.tcl,16_eco_grt,ECO_FROM=15_eco ECO_STAGE=16_eco)
$(SLICE)/16_eco.odb: $(SLICE)/16_eco_grt.odb $(SLICE)/stamps/eco_route.sha1
	DESIGN=dsr_slice OUT_DIR=$(SLICE) ECO_STAGE=16_eco flow/eco_route.sh flow/eco_route.tcl 16_eco
$(SLICE)/final.odb: $(SLICE)/16_eco.odb $(SLICE)/stamps/final.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/final.tcl,final,FINAL_FROM=16_eco)
$(SLICE)/final.gds: $(SLICE)/final.odb $(SLICE)/stamps/gds.sha1
	flow/gds.sh $(SLICE) dsr_slice
	sha1sum $(SLICE)/final.odb | cut -d' ' -f1 > $@.source

# Each view records the routed database it was written from, and the top checks it.
$(SLICE)/dsr_slice.lef: $(SLICE)/final.odb $(SLICE)/stamps/views.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/abstract.tcl,abstract)
	sha1sum $(SLICE)/final.odb | cut -d' ' -f1 > $@.source
$(SLICE)/dsr_slice_%.lib: $(SLICE)/final.odb $(SLICE)/stamps/views.sha1
	$(call openroad,$(SLICE),dsr_slice,flow/timing_model.tcl,timing_model_$*,CORNER=$(shell echo $* | tr a-z A-Z))
	sha1sum $(SLICE)/final.odb | cut -d' ' -f1 > $@.source

# TOP
# The top places the slice from its abstract and times it against its placed models.
SLICE_VIEWS := $(SLICE)/dsr_slice.lef $(SLICE)/dsr_slice_ss.lib $(SLICE)/dsr_slice_tt.lib $(SLICE)/dsr_slice_ff.lib
TOP_ENV := SLICE_DIR=$(SLICE)

top: top-final
top-synth: $(TOP)/1_synth.v
top-scan: $(TOP)/2_scan.odb
top-floorplan: $(TOP)/6_pdn.odb
top-gpl: $(TOP)/7_gpl.odb
top-place: $(TOP)/8_place.odb
top-cts: $(TOP)/9_cts.odb
top-repair: $(TOP)/11_repair.odb
top-grt: $(TOP)/12_grt.odb
top-route: $(TOP)/13_route.odb
top-eco: $(TOP)/18_eco.odb
top-final: $(TOP)/final.gds

$(TOP)/stamps/synth.sha1: FORCE
	$(call stamp,$(TOP_RTL) flow/synth.tcl flow/platform.tcl flow/dsr_top.tcl)
$(TOP)/stamps/scan.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl flow/scan.tcl)
$(TOP)/stamps/floorplan.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl flow/top_floorplan.tcl $(SLICE_VIEWS))
$(TOP)/stamps/macros.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl flow/top_macros.tcl)
$(TOP)/stamps/pins.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl flow/top_pins.tcl)
$(TOP)/stamps/pdn.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl flow/top_pdn.tcl)
$(TOP)/stamps/gpl.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl flow/global_place.tcl $(TOP_SDC) $(SLICE_VIEWS))
$(TOP)/stamps/place.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl flow/place.tcl $(TOP_SDC) $(SLICE_VIEWS))
$(TOP)/stamps/cts.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl flow/cts.tcl $(TOP_SDC) $(SLICE_VIEWS))
$(TOP)/stamps/stitch.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl flow/scan_stitch.tcl $(TOP_SDC))
$(TOP)/stamps/repair.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl flow/repair.tcl $(TOP_SDC) $(SLICE_VIEWS))
$(TOP)/stamps/grt.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl flow/global_route.tcl $(TOP_SDC) $(SLICE_VIEWS))
$(TOP)/stamps/route.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl flow/detail_route.tcl)
$(TOP)/stamps/extract.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl flow/extract.tcl flow/extract_route.tcl $(SLICE_VIEWS))
$(TOP)/stamps/eco.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl flow/dsr_top_eco.tcl flow/eco.tcl flow/port_balance.tcl $(TOP_SDC) $(SLICE_VIEWS))
$(TOP)/stamps/eco_route.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl flow/dsr_top_eco.tcl flow/eco_route.tcl flow/eco_route.sh flow/blocked_pins.tcl $(SLICE_VIEWS))
$(TOP)/stamps/final.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl flow/extract.tcl flow/final.tcl $(TOP_SDC) $(SLICE_VIEWS))
$(TOP)/stamps/gds.sha1: FORCE
	$(call stamp,flow/gds.sh $(SLICE)/final.gds)

$(TOP)/1_synth.v: $(TOP)/stamps/synth.sha1
	$(call yosys,$(TOP),dsr_top,RTL_FILES="$(TOP_RTL)" BLACKBOXES=dsr_slice $(TOP_ENV))
$(TOP)/2_scan.odb: $(TOP)/1_synth.v $(TOP)/stamps/scan.sha1 $(SLICE_VIEWS)
	$(call openroad,$(TOP),dsr_top,flow/scan.tcl,2_scan,$(TOP_ENV))
$(TOP)/3_floorplan.odb: $(TOP)/2_scan.odb $(TOP)/stamps/floorplan.sha1
	scripts/check_views.sh $(SLICE)
	$(call openroad,$(TOP),dsr_top,flow/top_floorplan.tcl,3_floorplan,$(TOP_ENV))
$(TOP)/4_macros.odb: $(TOP)/3_floorplan.odb $(TOP)/stamps/macros.sha1
	$(call openroad,$(TOP),dsr_top,flow/top_macros.tcl,4_macros,$(TOP_ENV))
$(TOP)/5_pins.odb: $(TOP)/4_macros.odb $(TOP)/stamps/pins.sha1
	$(call openroad,$(TOP),dsr_top,flow/top_pins.tcl,5_pins,$(TOP_ENV))
$(TOP)/6_pdn.odb: $(TOP)/5_pins.odb $(TOP)/stamps/pdn.sha1
	$(call openroad,$(TOP),dsr_top,flow/top_pdn.tcl,6_pdn,$(TOP_ENV))
$(TOP)/7_gpl.odb: $(TOP)/6_pdn.odb $(TOP)/stamps/gpl.sha1
	$(call openroad,$(TOP),dsr_top,flow/global_place.tcl,7_gpl,$(TOP_ENV))
$(TOP)/8_place.odb: $(TOP)/7_gpl.odb $(TOP)/stamps/place.sha1
	$(call openroad,$(TOP),dsr_top,flow/place.tcl,8_place,$(TOP_ENV))
$(TOP)/9_cts.odb: $(TOP)/8_place.odb $(TOP)/stamps/cts.sha1
	$(call openroad,$(TOP),dsr_top,flow/cts.tcl,9_cts,$(TOP_ENV))
$(TOP)/10_stitch.odb: $(TOP)/9_cts.odb $(TOP)/stamps/stitch.sha1
	$(call openroad,$(TOP),dsr_top,flow/scan_stitch.tcl,10_stitch,$(TOP_ENV))
$(TOP)/11_repair.odb: $(TOP)/10_stitch.odb $(TOP)/stamps/repair.sha1
	$(call openroad,$(TOP),dsr_top,flow/repair.tcl,11_repair,$(TOP_ENV))
$(TOP)/12_grt.odb: $(TOP)/11_repair.odb $(TOP)/stamps/grt.sha1
	$(call openroad,$(TOP),dsr_top,flow/global_route.tcl,12_grt,$(TOP_ENV))
$(TOP)/13_route.odb: $(TOP)/12_grt.odb $(TOP)/stamps/route.sha1
	$(call openroad,$(TOP),dsr_top,flow/detail_route.tcl,13_route,$(TOP_ENV))
$(TOP)/13_route.spef: $(TOP)/13_route.odb $(TOP)/stamps/extract.sha1
	$(call openroad,$(TOP),dsr_top,flow/extract_route.tcl,13_extract,$(TOP_ENV))
# The first round routes every net again (ECO_REROUTE_ALL, see flow/eco.tcl); a second
# round repairs on those routes (run t12: the full
# reroute left setup at -76.6 ps and hold at -49.7 ps where the repair had estimated
# -25.7 ps and +10.0 ps on the old routes). The top's second round routes every signal
# net again from the guides it keeps (flow/dsr_top_eco.tcl).
$(TOP)/14_eco_grt.odb: $(TOP)/13_route.odb $(TOP)/13_route.spef $(TOP)/stamps/eco.sha1
	$(call openroad,$(TOP),dsr_top,flow/eco.tcl,14_eco_grt,$(TOP_ENV) ECO_REROUTE_ALL=1)
$(TOP)/14_eco.odb: $(TOP)/14_eco_grt.odb $(TOP)/stamps/eco_route.sha1
	DESIGN=dsr_top OUT_DIR=$(TOP) $(TOP_ENV) $(DRT_FLOCK) flow/eco_route.sh
$(TOP)/14_eco.spef: $(TOP)/14_eco.odb $(TOP)/stamps/extract.sha1
	$(call openroad,$(TOP),dsr_top,flow/extract_route.tcl,14_extract,$(TOP_ENV) EXTRACT_FROM=14_eco)
$(TOP)/15_eco_grt.odb: $(TOP)/14_eco.odb $(TOP)/14_eco.spef $(TOP)/stamps/eco.sha1
	$(call openroad,$(TOP),dsr_top,flow/eco.tcl,15_eco_grt,$(TOP_ENV) ECO_FROM=14_eco ECO_STAGE=15_eco)
$(TOP)/15_eco.odb: $(TOP)/15_eco_grt.odb $(TOP)/stamps/eco_route.sha1
	DESIGN=dsr_top OUT_DIR=$(TOP) $(TOP_ENV) ECO_STAGE=15_eco $(DRT_FLOCK) flow/eco_route.sh flow/eco_route.tcl 15_eco
# A third round for the nets over the slices that the second round's routes left slow
# (run t17: 283 ps in one span over u_slice_2), routed again at double width.
$(TOP)/15_eco.spef: $(TOP)/15_eco.odb $(TOP)/stamps/extract.sha1
	$(call openroad,$(TOP),dsr_top,flow/extract_route.tcl,15_extract,$(TOP_ENV) EXTRACT_FROM=15_eco)
$(TOP)/16_eco_grt.odb: $(TOP)/15_eco.odb $(TOP)/15_eco.spef $(TOP)/stamps/eco.sha1
	$(call openroad,$(TOP),dsr_top,flow/eco.tcl,16_eco_grt,$(TOP_ENV) ECO_FROM=15_eco ECO_STAGE=16_eco)
$(TOP)/16_eco.odb: $(TOP)/16_eco_grt.odb $(TOP)/stamps/eco_route.sha1
	DESIGN=dsr_top OUT_DIR=$(TOP) $(TOP_ENV) ECO_STAGE=16_eco $(DRT_FLOCK) flow/eco_route.sh flow/eco_route.tcl 16_eco
# A fourth round, with the wider setup margin, for the merge paths that the third round's
# routes took back (run t18: -38.0 ps where its repair had read +11.4 ps).
$(TOP)/16_eco.spef: $(TOP)/16_eco.odb $(TOP)/stamps/extract.sha1
	$(call openroad,$(TOP),dsr_top,flow/extract_route.tcl,16_extract,$(TOP_ENV) EXTRACT_FROM=16_eco)
$(TOP)/17_eco_grt.odb: $(TOP)/16_eco.odb $(TOP)/16_eco.spef $(TOP)/stamps/eco.sha1
	$(call openroad,$(TOP),dsr_top,flow/eco.tcl,17_eco_grt,$(TOP_ENV) ECO_FROM=16_eco ECO_STAGE=17_eco)
$(TOP)/17_eco.odb: $(TOP)/17_eco_grt.odb $(TOP)/stamps/eco_route.sha1
	DESIGN=dsr_top OUT_DIR=$(TOP) $(TOP_ENV) ECO_STAGE=17_eco $(DRT_FLOCK) flow/eco_route.sh flow/eco_route.tcl 17_eco
# A fifth round that keeps the wires of every net it leaves alone, with a wider setup
# margin (flow/dsr_top_eco.tcl): run t19's guided reroute took 71 ps from two pass-through
# paths that its repair had left at +50 ps on the estimates.
$(TOP)/17_eco.spef: $(TOP)/17_eco.odb $(TOP)/stamps/extract.sha1
	$(call openroad,$(TOP),dsr_top,flow/extract_route.tcl,17_extract,$(TOP_ENV) EXTRACT_FROM=17_eco)
$(TOP)/18_eco_grt.odb: $(TOP)/17_eco.odb $(TOP)/17_eco.spef $(TOP)/stamps/eco.sha1
	$(call openroad,$(TOP),dsr_top,flow/eco.tcl,18_eco_grt,$(TOP_ENV) ECO_FROM=17_eco ECO_STAGE=18_eco)
$(TOP)/18_eco.odb: $(TOP)/18_eco_grt.odb $(TOP)/stamps/eco_route.sha1
	DESIGN=dsr_top OUT_DIR=$(TOP) $(TOP_ENV) ECO_STAGE=18_eco $(DRT_FLOCK) flow/eco_route.sh flow/eco_route.tcl 18_eco
$(TOP)/final.odb: $(TOP)/18_eco.odb $(TOP)/stamps/final.sha1
	$(call openroad,$(TOP),dsr_top,flow/final.tcl,final,$(TOP_ENV) FINAL_FROM=18_eco)
$(TOP)/final.gds: $(TOP)/final.odb $(TOP)/stamps/gds.sha1
	scripts/check_views.sh $(SLICE)
	flow/gds.sh $(TOP) dsr_top $(SLICE)/dsr_slice.lef $(SLICE)/final.gds

# CHECKS
# CI places the slice through global placement and holds it to the floorplan and scan
# targets; the top is checked too once it has been placed.
CHECK_STAGE ?= 7_gpl

floorplan-check: $(SLICE)/$(CHECK_STAGE).odb
	DESIGN=dsr_slice DB=$< $(OPENROAD) scripts/check_floorplan.tcl
	@if [ -f $(TOP)/8_place.odb ]; then \
	  DESIGN=dsr_top DB=$(TOP)/8_place.odb $(TOP_ENV) $(OPENROAD) scripts/check_floorplan.tcl; fi

clean-slice:
	rm -rf $(SLICE)
clean-top:
	rm -rf $(TOP)

# OWN CHECKS
# What the sign-off command does not measure: flat timing across the levels, a shift
# through every scan chain, a four-state reset simulation, the floorplan targets and the bench
# at out-of-order range counts other than the built one.
.PHONY: checks flat-timing scan-shift reset-xcheck targets clock-report signoff range-runs
checks: flat-timing scan-shift reset-xcheck targets clock-report range-runs

flat-timing:
	SLICE_OUT=build/signoff/dsr_slice TOP_OUT=build/signoff/dsr_top FLAT_OUT=$(BUILD)/checks/flat_sta \
	  THREADS=4 scripts/flat_sta.sh
scan-shift:
	BUILD=$(BUILD) SCAN_SIM_OUT=$(BUILD)/checks/scan_shift_sim/dsr_slice scripts/scan_shift_sim.sh dsr_slice
	BUILD=$(BUILD) SCAN_SIM_OUT=$(BUILD)/checks/scan_shift_sim/dsr_top scripts/scan_shift_sim.sh dsr_top

# Clock insertion, the slices' clock pins and the port registers of each level, routed.
clock-report:
	status=0; for corner in SS FF; do \
	  DESIGN=dsr_slice DB=$(SLICE)/final.odb SPEF=$(SLICE)/final.spef CORNER=$$corner \
	    OUT=$(BUILD)/checks/clock_report/dsr_slice THREADS=4 $(OPENROAD) scripts/clock_report.tcl || status=1; \
	  DESIGN=dsr_top DB=$(TOP)/final.odb SPEF=$(TOP)/final.spef CORNER=$$corner $(TOP_ENV) \
	    OUT=$(BUILD)/checks/clock_report/dsr_top THREADS=4 $(OPENROAD) scripts/clock_report.tcl || status=1; \
	done; exit $$status
reset-xcheck:
	scripts/reset_xcheck.py --out $(BUILD)/checks/reset_xcheck
# The bench with the design and its model at 2, 4 and 6 out-of-order ranges, and the slice's size at each.
range-runs:
	RANGE_OUT=$(BUILD)/checks/range_runs RANGE_SYNTH=1 scripts/range_runs.sh
targets:
	scripts/check_targets.py --slice-db $(SLICE)/final.odb --top-db $(TOP)/final.odb \
	  --slice-report build/signoff/dsr_slice/report.json --top-report build/signoff/dsr_top/report.json

# Both levels to GDS, the sign-off command whole at each level, then the checks above.
signoff:
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/signoff.sh

# MURPHI MODELS
include model/model.mk

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh

# REVISION B
include eco/revb.mk
