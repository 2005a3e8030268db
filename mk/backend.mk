# Rendezvous-RXL flow, clock trees to hand-off, and the project's own measurements

# Stage inputs
CTS_INPUTS = $(FLOW_DIR)/3_place.odb flow/common.tcl flow/cts.tcl flow/clock_offsets.csv scripts/clock_sinks.tcl constraints/rxl_top.func.sdc
GROUTE_INPUTS = $(FLOW_DIR)/4_cts.odb flow/common.tcl flow/route.tcl constraints/rxl_top.func.sdc
ROUTE_INPUTS = $(FLOW_DIR)/5_groute.odb $(FLOW_DIR)/5_groute.gate flow/common.tcl flow/route.tcl constraints/rxl_top.func.sdc
ECO_INPUTS = $(FLOW_DIR)/5_route.odb flow/common.tcl flow/eco.tcl constraints/rxl_top.func.sdc constraints/rxl_top.shift.sdc
FINISH_INPUTS = $(FLOW_DIR)/5_eco.odb flow/common.tcl flow/finish.tcl constraints/rxl_top.func.sdc
VIEW_INPUTS = $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/finish.tcl constraints/rxl_top.func.sdc

.PHONY: cts groute route eco finish views handoff

$(FLOW_DIR)/sums/4_cts.sum: $(CTS_INPUTS) flow-sums
	$(call write_sum,$(CTS_INPUTS))

$(FLOW_DIR)/sums/5_groute.sum: $(GROUTE_INPUTS) flow-sums
	$(call write_sum,$(GROUTE_INPUTS))

$(FLOW_DIR)/sums/5_route.sum: $(ROUTE_INPUTS) flow-sums
	$(call write_sum,$(ROUTE_INPUTS))

$(FLOW_DIR)/sums/5_eco.sum: $(ECO_INPUTS) flow-sums
	$(call write_sum,$(ECO_INPUTS))

$(FLOW_DIR)/sums/6_final.sum: $(FINISH_INPUTS) flow-sums
	$(call write_sum,$(FINISH_INPUTS))

$(FLOW_DIR)/sums/6_views.sum: $(VIEW_INPUTS) flow-sums
	$(call write_sum,$(VIEW_INPUTS))

# Clock trees
cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/sums/4_cts.sum
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/4_cts.log flow/cts.tcl

# Routing; the global route records its gate, at which detailed routing stops unless ROUTE_GATE=report
groute: $(FLOW_DIR)/5_groute.odb
route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/5_groute.odb $(FLOW_DIR)/5_groute.gate &: $(FLOW_DIR)/sums/5_groute.sum
	FLOW_DIR=$(FLOW_DIR) ROUTE_STEP=global $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/5_groute.log flow/route.tcl

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/sums/5_route.sum
	FLOW_DIR=$(FLOW_DIR) ROUTE_GATE=$(ROUTE_GATE) ROUTE_STEP=detailed $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/5_route.log flow/route.tcl

# Timing ECO on the routed database
eco: $(FLOW_DIR)/5_eco.odb

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/sums/5_eco.sum
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/5_eco.log flow/eco.tcl

# Final database, layout and hand-off views
finish: $(FLOW_DIR)/6_final.odb
views: $(FLOW_DIR)/rxl_top_slow.lib $(FLOW_DIR)/rxl_top_fast.lib
# The measurements, the offset table among them, run in 'make signoff', since a failing
# measurement must not stop the hand-off files from being written
handoff: finish views

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef \
$(FLOW_DIR)/6_final.sdc $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/rxl_top.lef &: $(FLOW_DIR)/sums/6_final.sum
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/6_final.log flow/finish.tcl

# One session a corner, so that each view holds its own corner's timing
$(FLOW_DIR)/rxl_top_slow.lib: $(FLOW_DIR)/sums/6_views.sum
	FLOW_DIR=$(FLOW_DIR) FINISH_VIEW=slow $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/6_view_slow.log flow/finish.tcl

$(FLOW_DIR)/rxl_top_fast.lib: $(FLOW_DIR)/sums/6_views.sum
	FLOW_DIR=$(FLOW_DIR) FINISH_VIEW=fast $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/6_view_fast.log flow/finish.tcl

# The project's own measurements
# Each reads the stage named by MEASURE_DB (the final database by default) and fails
# on a figure over its limit or one that it cannot compute.
MEASURE_DB ?= 6_final.odb
MEASURE_RUN = FLOW_DIR=$(FLOW_DIR) CHECK_DB=$(MEASURE_DB) openroad -exit -no_init -threads 4
MEASUREMENTS = utilization clock_latency clock_skew clock_offsets hold_buffers vt_share clock_slew

.PHONY: measure $(addprefix measure-,$(MEASUREMENTS))
measure: $(addprefix measure-,$(MEASUREMENTS))

measure-utilization: MEASURE_DB = 3_place.odb
$(addprefix measure-,$(filter-out clock_slew,$(MEASUREMENTS))): measure-%:
	@mkdir -p $(FLOW_DIR)/logs
	$(MEASURE_RUN) -log $(FLOW_DIR)/logs/measure_$*.log scripts/$*.tcl

# Clock slew in each mode, a session each
measure-clock_slew:
	@mkdir -p $(FLOW_DIR)/logs
	CHECK_MODE=func $(MEASURE_RUN) -log $(FLOW_DIR)/logs/measure_clock_slew_func.log scripts/clock_slew.tcl
	CHECK_MODE=shift $(MEASURE_RUN) -log $(FLOW_DIR)/logs/measure_clock_slew_shift.log scripts/clock_slew.tcl

# Scan shift simulation through every chain of the final netlist
.PHONY: test-scan-shift
test-scan-shift: $(FLOW_DIR)/6_final.v
	tests/scan_shift/run.sh $(FLOW_DIR)/6_final.v $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/scan_shift

# The measurements on a broken copy of the clock-tree database, each of which must fail
.PHONY: test-measure-broken
test-measure-broken: $(FLOW_DIR)/4_cts.odb
	tests/cases/measure_broken.sh $(FLOW_DIR)

# The scan shift simulation on a final netlist with one chain cut, which must fail
.PHONY: test-scan-broken
test-scan-broken: $(FLOW_DIR)/6_final.v
	tests/cases/scan_broken.sh $(FLOW_DIR)/6_final.v $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/scan_broken

# Trial global route of the clock-tree database, without repair, to judge a change early
.PHONY: groute-trial
groute-trial: $(FLOW_DIR)/4_cts.odb
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/5_groute_trial.log scripts/groute_trial.tcl
