# Rendezvous-RXL hand-off constraints and view checks

# Constraints of each mode, resolved on the final layout
# ASAP7 has one set of extraction rules, so 6_final.spef is the only parasitics view
# and serves the slow and the fast corner alike.
HANDOFF_MODES = func shift
MODE_SDC_INPUTS = $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/common.tcl flow/mode_sdc.tcl

handoff: $(foreach mode,$(HANDOFF_MODES),$(FLOW_DIR)/rxl_top_$(mode).sdc)
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(FLOW_DIR)/sums/6_sdc_$(mode).sum)

$(FLOW_DIR)/sums/6_sdc_%.sum: $(MODE_SDC_INPUTS) constraints/rxl_top.%.sdc flow-sums
	$(call write_sum,$(MODE_SDC_INPUTS) constraints/rxl_top.$*.sdc)

$(FLOW_DIR)/rxl_top_%.sdc: $(FLOW_DIR)/sums/6_sdc_%.sum
	FLOW_DIR=$(FLOW_DIR) HANDOFF_MODE=$* $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/6_sdc_$*.log flow/mode_sdc.tcl

# View checks
# Every check runs, and the target fails at the end if any of them failed.
VIEWS_DIR ?= $(FLOW_DIR)/views_check
CHECK_THREADS ?= 2
CHECK_RUN = FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR)
CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)
CHECK_STA = sta -exit -no_init -no_splash -threads $(CHECK_THREADS)

.PHONY: check-views test-views-broken
check-views:
	@mkdir -p $(VIEWS_DIR)
	@set -o pipefail; failed=""; \
	$(CHECK_RUN) CHECK_STEP=layout $(CHECK_OPENROAD) -log $(VIEWS_DIR)/layout.log scripts/check_views.tcl || failed="$$failed layout"; \
	for corner in slow fast; do \
	    $(CHECK_RUN) CHECK_STEP=netlist CHECK_CORNER=$$corner $(CHECK_STA) scripts/check_views.tcl 2>&1 | tee $(VIEWS_DIR)/netlist_$$corner.log || failed="$$failed netlist-$$corner"; \
	    rm -f $(VIEWS_DIR)/flat_$$corner.tsv $(VIEWS_DIR)/model_$$corner.sdc; \
	    $(CHECK_RUN) CHECK_STEP=flat CHECK_CORNER=$$corner $(CHECK_OPENROAD) -log $(VIEWS_DIR)/flat_$$corner.log scripts/check_views.tcl || failed="$$failed flat-$$corner"; \
	    $(CHECK_RUN) CHECK_STEP=model CHECK_CORNER=$$corner $(CHECK_STA) scripts/check_views.tcl 2>&1 | tee $(VIEWS_DIR)/model_$$corner.log || failed="$$failed model-$$corner"; \
	    for mode in $(HANDOFF_MODES); do \
	        $(CHECK_RUN) CHECK_STEP=constraints CHECK_CORNER=$$corner CHECK_MODE=$$mode $(CHECK_STA) scripts/check_views.tcl 2>&1 | tee $(VIEWS_DIR)/constraints_$${mode}_$$corner.log || failed="$$failed constraints-$$mode-$$corner"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views: failed:$$failed"; exit 1; fi; \
	echo "check-views: every check passed"

# The view checks on broken copies of the views, each of which must fail
test-views-broken:
	tests/cases/views_broken.sh $(FLOW_DIR) $(VIEWS_DIR)

# Clock offset table of the documents, from the measurement on the final database
# The measurement fails while an offset is off its plan, so its status is ignored and
# the table is written from the figures that it leaves, which must both be new.
.PHONY: offset-table
offset-table:
	@test -n "$(OFFSET_RUN)" || { echo "offset-table: name the run, as in OFFSET_RUN=clean-1"; exit 1; }
	rm -f $(FLOW_DIR)/clock_offsets_achieved.csv $(FLOW_DIR)/clock_offsets_hold.csv
	-$(MAKE) measure-clock_offsets
	python3 scripts/offset_table.py $(FLOW_DIR)/clock_offsets_achieved.csv $(FLOW_DIR)/clock_offsets_hold.csv \
	    $(OFFSET_RUN) doc/clock_offsets.rst
