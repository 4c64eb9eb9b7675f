# make -f eco/count_slice.mk B=ECO_FOLDER RELEASED=RELEASED_FOLDER SLICE_RTL=... TARGET
# release 1.3's functional ECO on a routed slice: the patched RTL synthesized with the
# released settings, its changed logic copied into the released database, placed, routed,
# and taken through the released final, GDS, view and equivalence stages

include flow/flow.mk

RELEASED ?= build/bmu_slice

# the plan of the patch: the count update of eight banks and the release error counts,
# about 100 gates a bank where the patched synthesis builds the update afresh
COUNT_MAX_GATES := 1000
COUNT_INVERTER := INVx1_ASAP7_75t_R
COUNT_LIBS := $(foreach kind,INVBUF_%_SS_nldm_220122 SIMPLE_%_SS_nldm_211120 AO_%_SS_nldm_211120 OA_%_SS_nldm_211120, \
  $(foreach vt,$(VT_NAMES),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(kind)).lib.gz))

# Random states reach a release at a count's floor too rarely to tell the patched update
# from the released one, so a second stimulus holds every bank in that case in half of its
# states, as the holds file lists.
COUNT_HOLDS := eco/count_holds.txt

# the fanout limit of the constraints, which repair keeps
export MAX_FANOUT := 32

.PHONY: count-edits count-place count-route count-slice

count-edits: $(B)/edits.tcl

# The released synthesis and routed netlist are hashed as they stand and are never
# prerequisites, since the slice flow would otherwise redo the release at this call's settings.
$(eval $(call content_stamp,count_edits,eco/count_cones.py eco/eco_cones.py $(COUNT_HOLDS) $(B)/1_synth.v \
  $(RELEASED)/1_synth.v $(RELEASED)/final.v,$(COUNT_MAX_GATES) $(COUNT_INVERTER) $(COUNT_LIBS) $(LEF_FILES)))
$(B)/edits.tcl: $(STAMPS)/count_edits.sha
	python3 eco/count_cones.py --released $(RELEASED)/1_synth.v --routed $(RELEASED)/final.v \
	  --patched $(B)/1_synth.v --lef $(CELL_LEFS) $(MACRO_LEFS) --lib $(COUNT_LIBS) \
	  --max-gates $(COUNT_MAX_GATES) --inverter $(COUNT_INVERTER) --holds $(COUNT_HOLDS) \
	  --edits $@.new --report $(B)/cones.txt
	mv $@.new $@

# the edits placed and repaired on the released database, which keeps its fill until the
# stage removes it
count-place: $(B)/count_place.odb

$(eval $(call content_stamp,count_place,eco/count_place.tcl $(B)/edits.tcl $(RELEASED)/final.odb $(ROUTE_SCRIPTS),\
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MAX_FANOUT) $(SETUP_MARGIN) $(HOLD_MARGIN) $(CORNER_SETTINGS)))
$(B)/count_place.odb: $(STAMPS)/count_place.sha
	$(call timed,count_place,INPUT_ODB=$(RELEASED)/final.odb ECO_EDITS=$(B)/edits.tcl CORNERS="$(CORNERS)" \
	  $(call PNR_RUN,eco/count_place.tcl,$(LOGS)/count_place.log) > /dev/null)
	@cat $(REPORTS_DIR)/eco_place_first_summary.txt $(REPORTS_DIR)/eco_place_summary.txt
	@grep '^eco:' $(LOGS)/count_place.log

# detailed routes of the nets that the edits touched, copied to the released flow's routed
# database, from which its final stage goes on
count-route: $(B)/count_route.odb

$(eval $(call content_stamp,count_route,eco/count_route.tcl $(B)/count_place.odb $(LAYOUT_SCRIPTS) $(FLOW_DIR)/report.tcl,\
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(RC_RULES) $(CORNER_SETTINGS)))
$(B)/count_route.odb: $(STAMPS)/count_route.sha
	$(call timed,count_route,INPUT_ODB=$(B)/count_place.odb CORNERS="$(CORNERS)" \
	  $(call PNR_RUN,eco/count_route.tcl,$(LOGS)/count_route.log) > /dev/null)
	@cat $(REPORTS_DIR)/count_route_summary.txt
	cp $@ $(B)/9_route.odb

# the released stages from the routed database on, with the released chains, which the
# edits leave as they were, and the released placement, which the own checks read as the
# slice's placement
count-slice: count-route
	cmp -s $(RELEASED)/scan_chains.txt $(B)/scan_chains.txt || cp $(RELEASED)/scan_chains.txt $(B)/scan_chains.txt
	cmp -s $(RELEASED)/placed.def $(B)/placed.def || cp $(RELEASED)/placed.def $(B)/placed.def
	$(MAKE) -f flow/flow.mk -o $(B)/9_route.odb -o $(B)/scan_chains.txt slice-final slice-gds slice-views slice-equiv-final
