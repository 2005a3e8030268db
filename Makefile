# Rendezvous-RXL build

SHELL := /bin/bash
FLOW_THREADS ?= 8
SIGNOFF_THREADS ?= 8
CONFIG := signoff/rxl_top.toml
FLOW_DIR := build/flow

.PHONY: all help bench mutants coverage early signoff ci model clean

all: final

help:
	@echo "make bench       sign-off's lock, design and bench checks on the RTL"
	@echo "make model       Murphi models of the replay protocol and tracker pipeline"
	@echo "make synth       ORFS synthesis to $(FLOW_DIR)/1_synth.v"
	@echo "make place       floorplan, power grid, scan, placement to $(FLOW_DIR)/3_place.odb"
	@echo "make early       sign-off's early checks on the placed database"
	@echo "make groute-trial a global route of the clock-tree database without repair"
	@echo "make final       clock trees, routing, fill, GDS and hand-off views"
	@echo "make check-views the hand-off views against the final database"
	@echo "make signoff     everything from a clean checkout, then sign-off and the project's own scripts"
	@echo "make ci          what CI runs"

# Sign-off checks on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(SIGNOFF_THREADS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(SIGNOFF_THREADS) --out build/signoff/coverage

early: $(FLOW_DIR)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/3_place.odb -j $(SIGNOFF_THREADS) --out build/signoff/early

include $(sort $(wildcard mk/*.mk))

# Stage aliases
.PHONY: gpl final
gpl: $(FLOW_DIR)/3_gpl.odb
final: handoff

# Rebuild everything, then run sign-off and the project's own scripts
# Every step runs, and the target fails at the end if any of them failed.
signoff:
	$(MAKE) final ROUTE_GATE=report
	@failed=""; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/rxl_top --record || failed="$$failed sign-off"; \
	$(MAKE) -k measure || failed="$$failed measurements"; \
	$(MAKE) test-scan-shift || failed="$$failed scan-shift"; \
	tests/reset_x/run.sh || failed="$$failed reset-x"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

clean:
	rm -rf build/*

# Layout pictures of the placed and the final design, reduced for the README (generated, committed)
.PHONY: picture picture-final
picture:
	test -f $(FLOW_DIR)/3_place.odb
	PICTURE_DB=$(FLOW_DIR)/3_place.odb PICTURE_PNG=build/layout_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/layout_picture.tcl
	convert build/layout_placed.png -resize 600x -colors 32 PNG8:runs/layout_placed.png

picture-final:
	test -f $(FLOW_DIR)/6_final.odb
	PICTURE_DB=$(FLOW_DIR)/6_final.odb PICTURE_PNG=build/layout_final.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/layout_picture.tcl
	convert build/layout_final.png -resize 600x -colors 32 PNG8:runs/layout_final.png
