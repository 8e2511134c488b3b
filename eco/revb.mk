# REVISION B: THE ECO ON REVISION A'S ROUTED TOP
# Included by the Makefile (include eco/revb.mk). Revision B moves every egress pin to the
# east third of the north edge and raises the egress output delay to 611 ps, as stages on
# $(TOP)/final.odb: 1_pins moves the pins and routes their nets incrementally, 2_repair
# repairs the egress chains within the limits and routes the nets it touched
# incrementally, 3_route routes them in detail with every other wire kept, then final
# (extraction, final.odb, .v, .spef) and the GDS. Nothing reroutes the whole top.
#
# Revision A's database, its SPEF and the slice's views are read as plain files: their
# content goes into a stamp of revision B's own and they are no prerequisite, so that
# building revision B never starts the Makefile's rules for revision A or the slice.
#
# Detailed routing of the top takes about 20 GB: with DRT_LOCK set (a file, such as
# /var/cache/dsr-build/drt.lock) it runs under flock on it.

# The Makefile's variables are taken when a recipe runs (=), so that the file serves
# included at its end as well as read ahead of it (make --eval='include eco/revb.mk').
BUILD ?= build
REVB = $(BUILD)/dsr_top_revb
REVB_SDC = constraints/dsr_top_revb_func.sdc $(TOP_SDC)
REVB_FLOW = $(FLOW) flow/dsr_top.tcl eco/revb.tcl
REVB_ENV = SLICE_DIR=$(SLICE) REVA_DIR=$(TOP)
DRT_LOCK ?=
DRT_FLOCK = $(if $(DRT_LOCK),flock $(DRT_LOCK))
REVB_START = $(TOP)/final.odb $(TOP)/final.spef $(SLICE)/dsr_slice.lef \
              $(SLICE)/dsr_slice_ss.lib $(SLICE)/dsr_slice_tt.lib $(SLICE)/dsr_slice_ff.lib

.PHONY: revb-reva-timing revb revb-pins revb-repair revb-route revb-final revb-check revb-check-case handoff handoff-revA handoff-revB

revb: revb-final revb-check
revb-pins: $(REVB)/1_pins.odb
revb-repair: $(REVB)/2_repair.odb
revb-route: $(REVB)/3_route.odb
revb-final: $(REVB)/final.gds

# A missing start file fails here, in sha1sum.
$(REVB)/stamps/start.sha1: FORCE
	$(call stamp,$(REVB_START))
$(REVB)/stamps/pins.sha1: FORCE
	$(call stamp,$(REVB_FLOW) eco/revb_pins.tcl)
$(REVB)/stamps/repair.sha1: FORCE
	$(call stamp,$(REVB_FLOW) eco/revb_repair.tcl $(REVB_SDC))
$(REVB)/stamps/route.sha1: FORCE
	$(call stamp,$(REVB_FLOW) eco/revb_route.tcl flow/eco_route.sh flow/blocked_pins.tcl)
$(REVB)/stamps/final.sha1: FORCE
	$(call stamp,$(REVB_FLOW) flow/extract.tcl eco/revb_final.tcl $(REVB_SDC))
$(REVB)/stamps/gds.sha1: FORCE
	$(call stamp,flow/gds.sh $(SLICE)/final.gds)

$(REVB)/1_pins.odb: $(REVB)/stamps/start.sha1 $(REVB)/stamps/pins.sha1
	$(call openroad,$(REVB),dsr_top,eco/revb_pins.tcl,1_pins,$(REVB_ENV))
$(REVB)/2_repair.odb: $(REVB)/1_pins.odb $(REVB)/stamps/repair.sha1
	$(call openroad,$(REVB),dsr_top,eco/revb_repair.tcl,2_repair,$(REVB_ENV))
$(REVB)/3_route.odb: $(REVB)/2_repair.odb $(REVB)/stamps/route.sha1
	@echo "dsr_top revb 3_route"
	DESIGN=dsr_top OUT_DIR=$(REVB) $(REVB_ENV) $(DRT_FLOCK) flow/eco_route.sh eco/revb_route.tcl 3_route
$(REVB)/final.odb: $(REVB)/3_route.odb $(REVB)/stamps/final.sha1
	$(call openroad,$(REVB),dsr_top,eco/revb_final.tcl,final,$(REVB_ENV))
$(REVB)/final.gds: $(REVB)/final.odb $(REVB)/stamps/gds.sha1
	flow/gds.sh $(REVB) dsr_top $(SLICE)/dsr_slice.lef $(SLICE)/final.gds

# Revision A's egress timing under its own SDC and under revision B's (611 ps), from
# revision A's extraction: the figures the ECO starts from.
revb-reva-timing: $(REVB)/reports/0_reva_dsr_top_func_egress.txt $(REVB)/reports/0_reva_dsr_top_revb_func_egress.txt
$(REVB)/stamps/reva_timing.sha1: FORCE
	$(call stamp,$(REVB_FLOW) eco/revb_reva_timing.tcl $(REVB_SDC))
$(REVB)/reports/0_reva_%_egress.txt: $(REVB)/stamps/start.sha1 $(REVB)/stamps/reva_timing.sha1
	$(call openroad,$(REVB),dsr_top,eco/revb_reva_timing.tcl,0_reva_$*,$(REVB_ENV) REVA_SDC=constraints/$*.sdc)

# PICTURE
# Revision B's north-east corner: cells that the ECO added or changed in orange, the egress
# pins in red (scripts/revb_corner_boxes.tcl, scripts/layout_picture.py). The committed
# doc/images/revb_ne_corner.png is written so.
.PHONY: revb-picture
revb-picture: $(REVB)/final.odb
	@mkdir -p $(REVB)/reports
	REVA_DB=$(TOP)/final.odb REVB_DB=$(REVB)/final.odb OUT=$(REVB)/reports/ne_corner_boxes.txt \
	  $(OPENROAD) scripts/revb_corner_boxes.tcl
	python3 scripts/layout_picture.py $(REVB)/reports/ne_corner_boxes.txt doc/images/revb_ne_corner.png 1200

# OWN CHECK
# The cells that the ECO touched, by kind, and the clock network of both revisions
# compared net by net (scripts/check_revb_eco.tcl); the failing case in tests/cases.
revb-check: $(REVB)/final.odb
	@mkdir -p $(REVB)/reports
	REVA_DB=$(TOP)/final.odb REVB_DB=$(REVB)/final.odb CHECK_OUT=$(REVB)/reports/check_revb_eco.txt \
	  $(OPENROAD) scripts/check_revb_eco.tcl
revb-check-case: $(REVB)/final.odb
	REVA_DB=$(TOP)/final.odb REVB_DB=$(REVB)/final.odb CASE_DIR=$(REVB)/check_case \
	  tests/cases/revb_clock_moved/run.sh

# HAND-OFF VIEWS
# For each revision: GDS, abstract LEF, Liberty at SS, TT and FF (one openroad session a
# corner, from the functional SDC without the clock ports' driving cells), the netlist,
# the SPEF of each corner and the SDC of each mode written out flat. Built, not committed.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_REVA_SDC := func=constraints/dsr_top_func.sdc shift=constraints/dsr_top_shift.sdc
HANDOFF_REVB_SDC := func=constraints/dsr_top_revb_func.sdc shift=constraints/dsr_top_shift.sdc
handoff_files = $(HANDOFF)/$(1)/dsr_top.gds $(HANDOFF)/$(1)/dsr_top.lef $(HANDOFF)/$(1)/dsr_top.v \
  $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/dsr_top_$(c).lib $(HANDOFF)/$(1)/dsr_top_$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),$(HANDOFF)/$(1)/dsr_top_$(m).sdc)

handoff: handoff-revA handoff-revB
handoff-revA: $(call handoff_files,revA)
handoff-revB: $(call handoff_files,revB)

# A revision's built top as a stamp: revision A's files are read as they are.
$(HANDOFF)/revA/stamps/source.sha1: FORCE
	$(call stamp,$(TOP)/final.odb $(TOP)/final.spef $(TOP)/final.v $(TOP)/final.gds)
$(HANDOFF)/revB/stamps/source.sha1: $(REVB)/final.gds
	$(call stamp,$(REVB)/final.odb $(REVB)/final.spef $(REVB)/final.v $(REVB)/final.gds)
$(HANDOFF)/revA/stamps/views.sha1 $(HANDOFF)/revB/stamps/views.sha1: FORCE
	$(call stamp,$(FLOW) flow/dsr_top.tcl eco/handoff_views.tcl $(REVB_SDC) $(SLICE)/dsr_slice_ss.lib \
	  $(SLICE)/dsr_slice_tt.lib $(SLICE)/dsr_slice_ff.lib $(SLICE)/dsr_slice.lef)

handoff_src = $(if $(filter revA,$(1)),$(TOP),$(REVB))
handoff_sdc = $(patsubst $(2)=%,%,$(filter $(2)=%,$(HANDOFF_$(if $(filter revA,$(1)),REVA,REVB)_SDC)))

# $(call handoff_view,revision,what,name,variables)
define handoff_view
	@mkdir -p $(HANDOFF)/$(1)/logs
	@echo "handoff $(1) $(3)"
	@DESIGN=dsr_top OUT_DIR=$(HANDOFF)/$(1) VIEW_SRC=$(call handoff_src,$(1)) VIEW_WHAT=$(2) $(4) SLICE_DIR=$(SLICE) \
	  $(OPENROAD) eco/handoff_views.tcl > $(HANDOFF)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/logs/$(3).log; exit 1; }
endef

$(HANDOFF)/%/dsr_top.gds: $(HANDOFF)/%/stamps/source.sha1
	cp $(call handoff_src,$*)/final.gds $@
$(HANDOFF)/%/dsr_top.v: $(HANDOFF)/%/stamps/source.sha1
	cp $(call handoff_src,$*)/final.v $@
$(HANDOFF)/%/dsr_top.lef: $(HANDOFF)/%/stamps/source.sha1 $(HANDOFF)/%/stamps/views.sha1
	$(call handoff_view,$*,lef,lef)
# One extraction serves every corner: ASAP7 has one set of RC rules.
$(foreach c,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/%/dsr_top_$(c).spef: $(HANDOFF)/%/stamps/source.sha1 ; \
  cp $$(call handoff_src,$$*)/final.spef $$@))
$(foreach c,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/%/dsr_top_$(c).lib: $(HANDOFF)/%/stamps/source.sha1 $(HANDOFF)/%/stamps/views.sha1 ; \
  $$(call handoff_view,$$*,lib,lib_$(c),CORNER=$(shell echo $(c) | tr a-z A-Z) VIEW_SDC=$$(call handoff_sdc,$$*,func))))
$(foreach m,$(HANDOFF_MODES),$(eval $(HANDOFF)/%/dsr_top_$(m).sdc: $(HANDOFF)/%/stamps/source.sha1 $(HANDOFF)/%/stamps/views.sha1 ; \
  $$(call handoff_view,$$*,sdc,sdc_$(m),VIEW_MODE=$(m) VIEW_SDC=$$(call handoff_sdc,$$*,$(m)))))
