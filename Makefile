SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_THREADS ?= 8
RTL_LIST ?= flow/rtl.f
export NUM_THREADS RTL_LIST

# Yosys's abc hangs when TMPDIR is long.
export TMPDIR := /tmp

FLOW := build/flow
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
OPENROAD := openroad -no_init -exit

RTL_FILES := $(wildcard $(shell cat $(RTL_LIST) 2>/dev/null)) $(wildcard rtl/*.svh rtl/*.vh)
COMMON := flow/lib.tcl
SDC_FUNC := constraints/lanciano_ddc_func.sdc

# stamps
# A stage runs again when the content of one of its inputs changes. Each stamp
# holds the checksums of the inputs and is rewritten only when they differ.
stamp = mkdir -p $(STAMPS) $(LOGS); md5sum $(1) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.md5: FORCE
	@$(call stamp,flow/synth.tcl $(RTL_LIST) $(RTL_FILES))
$(STAMPS)/scan.md5: $(FLOW)/synth/lanciano_ddc.v FORCE
	@$(call stamp,flow/scan.tcl $(COMMON) $<)
$(STAMPS)/floorplan.md5: $(FLOW)/1_scan.odb FORCE
	@$(call stamp,flow/floorplan.tcl $(COMMON) $<)
$(STAMPS)/macros.md5: $(FLOW)/2_floorplan.odb FORCE
	@$(call stamp,flow/macro_place.tcl $(COMMON) $<)
$(STAMPS)/pins.md5: $(FLOW)/3_macros.odb FORCE
	@$(call stamp,flow/pins.tcl $(COMMON) $<)
$(STAMPS)/pdn.md5: $(FLOW)/3_pins.odb FORCE
	@$(call stamp,flow/pdn.tcl $(COMMON) $<)
$(STAMPS)/gpl.md5: $(FLOW)/3_pdn.odb FORCE
	@$(call stamp,flow/global_place.tcl $(COMMON) $(SDC_FUNC) $<)
$(STAMPS)/stitch.md5: $(FLOW)/4_gpl.odb FORCE
	@$(call stamp,flow/scan.tcl $(COMMON) $(SDC_FUNC) $<)
$(STAMPS)/dpl.md5: $(FLOW)/4_scan.odb FORCE
	@$(call stamp,flow/detail_place.tcl $(COMMON) $(SDC_FUNC) $<)

# stages
$(FLOW)/synth/lanciano_ddc.v: $(STAMPS)/synth.md5
	@test -f $(RTL_LIST) || { echo "$(RTL_LIST) is missing"; exit 1; }
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl > /dev/null || { tail -n 20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(FLOW)/synth/cells.txt

$(FLOW)/1_scan.odb: $(STAMPS)/scan.md5
	SCAN_STEP=replace $(OPENROAD) flow/scan.tcl > $(LOGS)/1_scan.log 2>&1 || { tail -n 20 $(LOGS)/1_scan.log; exit 1; }

$(FLOW)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -n 20 $(LOGS)/2_floorplan.log; exit 1; }
	@cat $(FLOW)/reports/floorplan.txt

$(FLOW)/3_macros.odb: $(STAMPS)/macros.md5
	$(OPENROAD) flow/macro_place.tcl > $(LOGS)/3_macros.log 2>&1 || { tail -n 20 $(LOGS)/3_macros.log; exit 1; }

$(FLOW)/3_pins.odb: $(STAMPS)/pins.md5
	$(OPENROAD) flow/pins.tcl > $(LOGS)/3_pins.log 2>&1 || { tail -n 20 $(LOGS)/3_pins.log; exit 1; }

$(FLOW)/3_pdn.odb: $(STAMPS)/pdn.md5
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -n 20 $(LOGS)/3_pdn.log; exit 1; }

$(FLOW)/4_gpl.odb: $(STAMPS)/gpl.md5
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/4_gpl.log 2>&1 || { tail -n 20 $(LOGS)/4_gpl.log; exit 1; }

$(FLOW)/4_scan.odb: $(STAMPS)/stitch.md5
	SCAN_STEP=stitch $(OPENROAD) flow/scan.tcl > $(LOGS)/4_scan.log 2>&1 || { tail -n 20 $(LOGS)/4_scan.log; exit 1; }

$(FLOW)/5_dpl.odb: $(STAMPS)/dpl.md5
	$(OPENROAD) flow/detail_place.tcl > $(LOGS)/5_dpl.log 2>&1 || { tail -n 20 $(LOGS)/5_dpl.log; exit 1; }
	@head -n 2 $(FLOW)/reports/place_timing.txt

$(FLOW)/reports/place.png: $(FLOW)/5_dpl.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(FLOW)/5_dpl.def -rd png_file=$@ > $(LOGS)/picture.log 2>&1 || { tail -n 20 $(LOGS)/picture.log; exit 1; }

# targets
.PHONY: synth floorplan place picture ci-flow check-floorplan check-floorplan-placed check-floorplan-fault clean-flow FORCE \
  model model-check bench signoff-function signoff-function-eco signoff-early ci signoff
synth: $(FLOW)/synth/lanciano_ddc.v
floorplan: $(FLOW)/3_pdn.odb
place: $(FLOW)/5_dpl.odb check-floorplan-placed picture
picture: $(FLOW)/reports/place.png

check-floorplan: $(FLOW)/4_scan.odb $(FLOW)/2_floorplan.odb
	CHECK_DB=$(FLOW)/4_scan.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -v '^ok'

check-floorplan-placed: $(FLOW)/5_dpl.odb $(FLOW)/2_floorplan.odb
	CHECK_DB=$(FLOW)/5_dpl.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_placed.log | grep -v '^ok'

# The check must reject a copy of the placed design with one south macro
# turned to R0, which points its pins at the south core edge.
check-floorplan-fault: $(FLOW)/4_scan.odb $(FLOW)/2_floorplan.odb
	@mkdir -p $(FLOW)/fault
	@printf '%s\n' 'read_db $(FLOW)/4_scan.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[string match *u_nco_table1* [$$inst getName]] && [[$$inst getMaster] isBlock]} { $$inst setPlacementStatus PLACED; $$inst setOrient R0; $$inst setPlacementStatus FIRM } }' \
	  'write_db $(FLOW)/fault/flipped.odb' > $(FLOW)/fault/flip.tcl
	$(OPENROAD) $(FLOW)/fault/flip.tcl > $(LOGS)/fault.log 2>&1
	@if CHECK_DB=$(FLOW)/fault/flipped.odb $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_fault.log 2>&1; then \
	  echo "check_floorplan passed a flipped macro"; exit 1; \
	else \
	  grep FAIL $(LOGS)/check_floorplan_fault.log; echo "check_floorplan rejected the flipped macro, as it must"; \
	fi

ci-flow: check-floorplan check-floorplan-fault

# model, bench and sign-off
# The goals need the layout's die area, so make signoff judges them.
SIGNOFF_CONFIG := signoff/lanciano_ddc.toml
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

model:
	$(MAKE) -C model model

model-check:
	$(MAKE) -C model check

bench:
	tb/run_bench.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function

# The early run judges the SDC of both modes on the scan-stitched placement.
signoff-early: $(FLOW)/4_scan.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/4_scan.odb --out build/signoff/early

# the ECO copies' function checks, each on its own patched sources
signoff-function-eco: eco-a-src eco-ab-src
	signoff run signoff/lanciano_ddc_eco_a.toml --only design,bench,coverage,mutants --out build/signoff/function_eco_a
	signoff run signoff/lanciano_ddc_eco_ab.toml --only design,bench,coverage,mutants --out build/signoff/function_eco_ab
	$(MAKE) --no-print-directory prove-persistence prove-persistence-fault

# mutant 90 of ECO A
# The mutant loads the trigger's copy of the persistence field on every clk
# edge but the last of the frame. The field changes only between cadence 66
# and 67 and is read only at the slot, so no input tells the mutant from the
# design. The proof binds a shadow register with the mutant's enable beside the
# copy, on each ECO's sources, and the fault loads the shadow at cadence 66,
# which the proof must reject.
PROOF_DIR := build/proof_persistence
.PHONY: prove-persistence prove-persistence-fault
prove-persistence: eco-a-src eco-ab-src
	flow/prove_persistence.sh build/eco_a/rtl.f tb/persistence_enable_check.sv $(PROOF_DIR)/eco_a
	flow/prove_persistence.sh build/eco_ab/rtl.f tb/persistence_enable_check.sv $(PROOF_DIR)/eco_ab

prove-persistence-fault: eco-a-src
	@mkdir -p $(PROOF_DIR)
	@sed "s/end else if (!(&cadence)) begin/end else if (cadence == LOG2N'(66)) begin/" tb/persistence_enable_check.sv > $(PROOF_DIR)/fault_check.sv
	@! cmp -s tb/persistence_enable_check.sv $(PROOF_DIR)/fault_check.sv || { echo "no load enable found in the checker"; exit 1; }
	@if flow/prove_persistence.sh build/eco_a/rtl.f $(PROOF_DIR)/fault_check.sv $(PROOF_DIR)/fault > $(PROOF_DIR)/fault.log 2>&1; then \
	  echo "the persistence proof passed a shadow that loads at cadence 66"; exit 1; \
	fi
	@if grep -q 'Assert failed' $(PROOF_DIR)/fault.log; then \
	  echo "the persistence proof rejected a shadow that loads at cadence 66, as it must"; \
	else \
	  cat $(PROOF_DIR)/fault.log; echo "the persistence proof failed, but not on its assertion"; exit 1; \
	fi

ci: model-check signoff-function signoff-function-eco ci-flow signoff-early

# Everything from the RTL to the GDS of the base, ECO A and ECO A+B, the whole
# sign-off run of each with its record, and the project's own checks on each
# database. It takes hours; its failures are the next work. Each sign-off run
# and each database's own checks start as soon as their database is built,
# beside the ECO layouts that follow, and -k keeps a miss in one from hiding
# the others. The own checks of one database run one after the other.
OWN_CHECKS := check-power-sources scan-flush scan-flush-fault reset-x reset-x-fault \
  check-floorplan-placed check-floorplan-fault check-floorplan-utilization-fault own-checks own-checks-fault \
  check-pin-order check-pin-order-fault
.PHONY: signoff signoff-record own-checks-all signoff-record-eco-a signoff-record-eco-ab own-checks-eco-a own-checks-eco-ab
signoff:
	status=0; \
	$(MAKE) -k -j 6 signoff-record signoff-record-eco-a signoff-record-eco-ab own-checks-all own-checks-eco-a own-checks-eco-ab || status=1; \
	$(MAKE) -k check-equiv-points check-equiv-points-fault prove-persistence prove-persistence-fault || status=1; \
	exit $$status

signoff-record: gds
	signoff run $(SIGNOFF_CONFIG) --record

own-checks-all: gds
	$(MAKE) -j 1 -k $(OWN_CHECKS) views picture-final

signoff-record-eco-a: eco-a
	signoff run signoff/lanciano_ddc_eco_a.toml --record

signoff-record-eco-ab: eco-ab eco-ab-synth
	signoff run signoff/lanciano_ddc_eco_ab.toml --record

# equivalence points left undecided
# Sign-off's equiv check gives up on a point after 50,000 conflicts, whatever
# the patience. flow/equiv_point.sh proves the miter of the points it left
# (abc.rest.aig in each run's equiv folder) again with 1,000,000, and the
# fault target shows that it fails on a miter whose output differs.
EQUIV_NAMES := lanciano_ddc lanciano_ddc_eco_a lanciano_ddc_eco_ab
.PHONY: check-equiv-points check-equiv-points-fault
check-equiv-points:
	@status=0; for name in $(EQUIV_NAMES); do \
	  printf '%s: ' $$name; flow/equiv_point.sh build/signoff/$$name/equiv build/signoff/$$name/equiv_point.log || status=1; \
	done; exit $$status

check-equiv-points-fault:
	@mkdir -p build/equiv_point_fault
	@echo 'module differ (input a, input b, output y); assign y = a & b; endmodule' > build/equiv_point_fault/differ.v
	@yosys -q -p 'read_verilog build/equiv_point_fault/differ.v; synth -top differ; aigmap; write_aiger build/equiv_point_fault/abc.rest.aig'
	@echo 'undecided registers differ' > build/equiv_point_fault/points.txt
	@if flow/equiv_point.sh build/equiv_point_fault build/equiv_point_fault/log; then \
	  echo "the equivalence point check passed a miter that differs"; exit 1; \
	else echo "the equivalence point check rejected a miter that differs, as it must"; fi

# the kit's extra DRC rules
# A release run leaves them out for a design of this size and they take hours,
# so they are not part of make signoff. Each runs on one handed-over GDS, by
# hand beside the later stages, and never starts the flow.
.PHONY: drc-extra-base drc-extra-eco-a drc-extra-eco-ab
DRC_EXTRA = @test -f $(1)/6_final.gds || { echo "$(1)/6_final.gds is missing"; exit 1; }; \
	signoff run signoff/lanciano_ddc_drc.toml -D flow=$(1) --only drc --out build/signoff/drc_extra_$(2)

drc-extra-base:
	$(call DRC_EXTRA,$(FLOW),base)
drc-extra-eco-a:
	$(call DRC_EXTRA,$(ECO_A)/flow,eco_a)
drc-extra-eco-ab:
	$(call DRC_EXTRA,$(ECO_AB)/flow,eco_ab)

# own checks of an ECO database
# The base's own checks, each on the ECO's database, chain list, patched
# RTL and netlist: scan flush, reset X, the floorplan and scan check, the
# clock and cell checks, the feed points of the drop analysis and the pin
# order. The bad inputs are the base's.
ECO_CHECKS = \
	SCAN_CHAINS=$(1)/flow/scan_chains.txt flow/scan_flush.sh $(1)/flow/6_final.odb $(1)/scan_flush || status=1; \
	flow/reset_x.sh $(1)/rtl.f $(1)/reset_x || status=1; \
	CHECK_DB=$(1)/flow/6_final.odb $(OPENROAD) flow/check_floorplan.tcl > $(1)/logs/check_floorplan.log 2>&1 || status=1; \
	tail -n 1 $(1)/logs/check_floorplan.log; \
	CHECK_DB=$(1)/flow/6_final.odb CHECK_SPEF=$(1)/flow/8_eco_after.spef CHECK_CELLS=$(1)/synth/cells.txt \
	  $(OPENROAD) flow/own_checks.tcl > $(1)/logs/own_checks.log 2>&1 || status=1; \
	grep -E '^(FAIL) |own checks' $(1)/logs/own_checks.log; \
	SOURCES_DB=$(1)/flow/6_final.odb SOURCES_OUT=$(1)/power_sources.toml $(OPENROAD) flow/power_sources.tcl > $(1)/logs/power_sources.log 2>&1 || status=1; \
	diff signoff/power_sources.toml $(1)/power_sources.toml > /dev/null || { echo "$(1): feed points differ from signoff/power_sources.toml"; status=1; }; \
	$(MAKE) --no-print-directory check-pin-order PIN_CHECK_DB=$(1)/flow/6_final.odb || status=1

own-checks-eco-a: eco-a
	@status=0; $(call ECO_CHECKS,$(ECO_A)); $(MAKE) --no-print-directory views-eco-a || status=1; exit $$status

own-checks-eco-ab: eco-ab eco-ab-synth
	@status=0; $(call ECO_CHECKS,$(ECO_AB)); $(MAKE) --no-print-directory views-eco-ab || status=1; exit $$status

clean-flow:
	rm -rf $(FLOW)

FORCE:

# clock tree, routing and GDS
$(STAMPS)/cts.md5: $(FLOW)/5_dpl.odb FORCE
	@$(call stamp,flow/cts.tcl flow/clock_taps.tcl $(COMMON) $(SDC_FUNC) $<)
$(STAMPS)/clock.md5: $(FLOW)/6_cts.odb FORCE
	@$(call stamp,flow/clock_route.tcl flow/clock_taps.tcl $(COMMON) $(SDC_FUNC) $<)
$(STAMPS)/grt.md5: $(FLOW)/7_clock.odb FORCE
	@$(call stamp,flow/global_route.tcl $(COMMON) $(SDC_FUNC) $<)
$(STAMPS)/route.md5: $(FLOW)/7_grt.odb FORCE
	@$(call stamp,flow/detail_route.tcl $(COMMON) $(SDC_FUNC) $<)
$(STAMPS)/eco.md5: $(FLOW)/8_route.odb FORCE
	@$(call stamp,flow/eco.tcl $(COMMON) $(SDC_FUNC) $<)
$(STAMPS)/final.md5: $(FLOW)/8_eco.odb FORCE
	@$(call stamp,flow/finish.tcl flow/stream.py $(COMMON) $<)

$(FLOW)/6_cts.odb: $(STAMPS)/cts.md5
	$(OPENROAD) flow/cts.tcl > $(LOGS)/6_cts.log 2>&1 || { tail -n 20 $(LOGS)/6_cts.log; exit 1; }
	@head -n 3 $(FLOW)/reports/cts_timing.txt

$(FLOW)/7_clock.odb: $(STAMPS)/clock.md5
	$(OPENROAD) flow/clock_route.tcl > $(LOGS)/7_clock.log 2>&1 || { tail -n 20 $(LOGS)/7_clock.log; exit 1; }
	@tail -n 5 $(FLOW)/reports/grt_clock.txt

$(FLOW)/7_grt.odb: $(STAMPS)/grt.md5
	$(OPENROAD) flow/global_route.tcl > $(LOGS)/7_grt.log 2>&1 || { tail -n 20 $(LOGS)/7_grt.log; exit 1; }
	@cat $(FLOW)/reports/grt_overflow.txt

$(FLOW)/8_route.odb: $(STAMPS)/route.md5
	$(OPENROAD) flow/detail_route.tcl > $(LOGS)/8_route.log 2>&1 || { tail -n 20 $(LOGS)/8_route.log; exit 1; }

$(FLOW)/8_eco.odb: $(STAMPS)/eco.md5
	$(OPENROAD) flow/eco.tcl > $(LOGS)/8_eco.log 2>&1 || { tail -n 20 $(LOGS)/8_eco.log; exit 1; }
	@cat $(FLOW)/reports/eco.txt

$(FLOW)/6_final.gds: $(STAMPS)/final.md5
	$(OPENROAD) flow/finish.tcl > $(LOGS)/9_final.log 2>&1 || { tail -n 20 $(LOGS)/9_final.log; exit 1; }

$(FLOW)/reports/final.png: $(FLOW)/6_final.gds flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(FLOW)/6_final.def -rd png_file=$@ > $(LOGS)/picture_final.log 2>&1 || { tail -n 20 $(LOGS)/picture_final.log; exit 1; }

.PHONY: cts route eco gds picture-final
cts: $(FLOW)/6_cts.odb
route: $(FLOW)/8_route.odb
eco: $(FLOW)/8_eco.odb
gds: $(FLOW)/6_final.gds
picture-final: $(FLOW)/reports/final.png

# scan flush and reset X checks
SCAN_FLUSH_DB ?= $(FLOW)/6_final.odb
.PHONY: scan-flush scan-flush-fault reset-x reset-x-fault

scan-flush: $(SCAN_FLUSH_DB)
	flow/scan_flush.sh $(SCAN_FLUSH_DB) build/scan_flush

# The flush must reject a copy in which chain 3 skips the flop at position 499.
scan-flush-fault: $(SCAN_FLUSH_DB)
	@mkdir -p build/scan_flush
	@if flow/scan_flush.sh $(SCAN_FLUSH_DB) build/scan_flush/fault 3 500 > build/scan_flush/fault.log 2>&1; then \
	  echo "scan flush passed a broken chain"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) chain' build/scan_flush/fault.log || true
	@if grep -q '^FAIL chain 3 ' build/scan_flush/fault.log && [ $$(grep -c '^PASS chain' build/scan_flush/fault.log) -eq 7 ]; then \
	  echo "scan flush rejected the broken chain, as it must"; \
	else \
	  tail -n 20 build/scan_flush/fault.log; echo "scan flush failed, but not on chain 3 alone"; exit 1; \
	fi

reset-x:
	flow/reset_x.sh $(RTL_LIST) build/reset_x

# The check must reject a copy of async_fifo.sv whose write pointer has lost
# its reset, which leaves pkt_axis_tready unknown.
reset-x-fault:
	@mkdir -p build/reset_x/fault
	@fifo=$$(grep 'async_fifo.sv$$' $(RTL_LIST)); \
	  grep -v "^      write_pointer <= '0;$$" $$fifo > build/reset_x/fault/async_fifo.sv; \
	  ! cmp -s $$fifo build/reset_x/fault/async_fifo.sv || { echo "no write pointer reset found in $$fifo"; exit 1; }; \
	  sed "s|^$$fifo$$|build/reset_x/fault/async_fifo.sv|" $(RTL_LIST) > build/reset_x/fault/rtl.f
	@if flow/reset_x.sh build/reset_x/fault/rtl.f build/reset_x/fault > build/reset_x/fault.log 2>&1; then \
	  echo "reset X check passed a lost reset"; exit 1; \
	fi
	@if grep -q 'pkt_axis_tready is x' build/reset_x/fault.log; then \
	  grep -m 3 'is x' build/reset_x/fault.log; grep '^FAIL' build/reset_x/fault.log; \
	  echo "reset X check rejected the lost reset, as it must"; \
	else \
	  tail -n 20 build/reset_x/fault.log; echo "reset X check failed, but not on pkt_axis_tready"; exit 1; \
	fi

# feed points of the static drop analysis
.PHONY: power-sources check-power-sources
power-sources: $(FLOW)/3_pdn.odb
	$(OPENROAD) flow/power_sources.tcl

# The committed feed points must match the grid that the flow builds.
check-power-sources: $(FLOW)/3_pdn.odb
	@mkdir -p build/power_sources
	SOURCES_OUT=build/power_sources/power_sources.toml $(OPENROAD) flow/power_sources.tcl > build/power_sources/log 2>&1 || { tail -n 20 build/power_sources/log; exit 1; }
	@diff signoff/power_sources.toml build/power_sources/power_sources.toml > /dev/null || { echo "signoff/power_sources.toml differs from the grid: run make power-sources"; exit 1; }
	@echo "signoff/power_sources.toml matches the grid"

# pin order
# The databases are not prerequisites here, so that a check never starts the
# flow. A missing database fails the target.
PIN_ORDER_DIR := build/pin_order
PIN_CHECK_DB ?= $(FLOW)/6_final.odb
PIN_CHECK_CSV := $(PIN_ORDER_DIR)/$(basename $(notdir $(PIN_CHECK_DB))).csv
.PHONY: pin-order check-pin-order check-pin-order-fault

pin-order:
	@test -f $(FLOW)/3_pins.odb || { echo "$(FLOW)/3_pins.odb is missing"; exit 1; }
	PIN_DB=$(FLOW)/3_pins.odb PIN_ORDER_OUT=doc/pin_order.csv $(OPENROAD) flow/pin_order.tcl

# Every later database must keep the pins of doc/pin_order.csv.
check-pin-order:
	@test -f $(PIN_CHECK_DB) || { echo "$(PIN_CHECK_DB) is missing"; exit 1; }
	@mkdir -p $(PIN_ORDER_DIR)
	@PIN_DB=$(PIN_CHECK_DB) PIN_ORDER_OUT=$(PIN_CHECK_CSV) $(OPENROAD) flow/pin_order.tcl > $(PIN_CHECK_CSV:.csv=.log) 2>&1 \
	  || { tail -n 20 $(PIN_CHECK_CSV:.csv=.log); exit 1; }
	@diff <(grep -v '^#' doc/pin_order.csv) <(grep -v '^#' $(PIN_CHECK_CSV)) || { echo "pin order of $(PIN_CHECK_DB) differs from doc/pin_order.csv"; exit 1; }
	@echo "pin order of $(PIN_CHECK_DB) matches doc/pin_order.csv"

# The check must reject a copy of the database with the pins of adc_data[3]
# and adc_data[4] swapped on the west edge.
check-pin-order-fault:
	@test -f $(PIN_CHECK_DB) || { echo "$(PIN_CHECK_DB) is missing"; exit 1; }
	@mkdir -p $(PIN_ORDER_DIR)/fault
	@printf '%s\n' 'read_db $(PIN_CHECK_DB)' 'set block [ord::get_db_block]' 'set shapes {}' \
	  'set bterms [list [$$block findBTerm {adc_data[3]}] [$$block findBTerm {adc_data[4]}]]' \
	  'foreach bterm $$bterms { set pin [lindex [$$bterm getBPins] 0]; set box [lindex [$$pin getBoxes] 0]; lappend shapes [list [$$box getTechLayer] [$$box xMin] [$$box yMin] [$$box xMax] [$$box yMax]]; odb::dbBPin_destroy $$pin }' \
	  'foreach bterm [lreverse $$bterms] shape $$shapes { set pin [odb::dbBPin_create $$bterm]; odb::dbBox_create $$pin {*}$$shape; $$pin setPlacementStatus PLACED }' \
	  'write_db $(PIN_ORDER_DIR)/fault/swapped.odb' > $(PIN_ORDER_DIR)/fault/swap.tcl
	$(OPENROAD) $(PIN_ORDER_DIR)/fault/swap.tcl > $(PIN_ORDER_DIR)/fault/swap.log 2>&1 || { tail -n 20 $(PIN_ORDER_DIR)/fault/swap.log; exit 1; }
	@if $(MAKE) --no-print-directory check-pin-order PIN_CHECK_DB=$(PIN_ORDER_DIR)/fault/swapped.odb > $(PIN_ORDER_DIR)/fault/check.log 2>&1; then \
	  echo "pin order check passed two swapped pins"; exit 1; \
	fi
	@if [ $$(grep -c '^[<>] adc_data\[[34]\],west,' $(PIN_ORDER_DIR)/fault/check.log) -eq 4 ] && [ $$(grep -c '^[<>]' $(PIN_ORDER_DIR)/fault/check.log) -eq 4 ]; then \
	  grep '^[<>]' $(PIN_ORDER_DIR)/fault/check.log; echo "pin order check rejected the swapped pins, as it must"; \
	else \
	  tail -n 20 $(PIN_ORDER_DIR)/fault/check.log; echo "pin order check failed, but not on adc_data[3] and adc_data[4] alone"; exit 1; \
	fi

# The floorplan check must reject a copy of the floorplan with 2,000 extra
# scan flops, which takes utilization past 48%.
.PHONY: check-floorplan-utilization-fault
check-floorplan-utilization-fault: $(FLOW)/5_dpl.odb $(FLOW)/2_floorplan.odb
	@mkdir -p $(FLOW)/fault
	@printf '%s\n' 'read_db $(FLOW)/2_floorplan.odb' \
	  'set block [ord::get_db_block]; set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]' \
	  'for {set i 0} {$$i < 2000} {incr i} { odb::dbInst_create $$block $$master extra_flop_$$i }' \
	  'write_db $(FLOW)/fault/crowded.odb' > $(FLOW)/fault/crowd.tcl
	$(OPENROAD) $(FLOW)/fault/crowd.tcl > $(LOGS)/fault_crowd.log 2>&1
	@if CHECK_DB=$(FLOW)/5_dpl.odb FLOORPLAN_DB=$(FLOW)/fault/crowded.odb $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_crowded.log 2>&1; then \
	  echo "check_floorplan passed a crowded floorplan"; exit 1; \
	fi
	@if grep -q '^FAIL  utilization' $(LOGS)/check_floorplan_crowded.log; then \
	  grep '^FAIL' $(LOGS)/check_floorplan_crowded.log; echo "check_floorplan rejected the crowded floorplan, as it must"; \
	else \
	  tail -n 20 $(LOGS)/check_floorplan_crowded.log; echo "check_floorplan failed, but not on utilization"; exit 1; \
	fi

# clock tree, macro clock lead and cell count against the plan
.PHONY: own-checks own-checks-fault
own-checks: $(FLOW)/6_final.gds
	$(OPENROAD) flow/own_checks.tcl 2>&1 | tee $(LOGS)/own_checks.log | grep -E '^(ok|FAIL) |own checks'

# The checks must reject a copy of the final database in which every SRAM
# clock pin hangs on the clk port net and one register clock pin sits behind
# eight buffers (flow/fault_clocks.tcl), and a cell count held to the
# requirements' plan of 32,000.
own-checks-fault: $(FLOW)/6_final.gds
	@mkdir -p $(FLOW)/fault
	FAULT_DB=$(FLOW)/6_final.odb FAULT_OUT=$(FLOW)/fault/clocks.odb $(OPENROAD) flow/fault_clocks.tcl > $(LOGS)/fault_clocks.log 2>&1 \
	  || { tail -n 20 $(LOGS)/fault_clocks.log; exit 1; }
	@if CHECK_DB=$(FLOW)/fault/clocks.odb PLANNED_CELLS=32000 $(OPENROAD) flow/own_checks.tcl > $(LOGS)/own_checks_fault.log 2>&1; then \
	  echo "own checks passed the faulty database"; exit 1; \
	fi
	@if grep -q '^FAIL  logic cells' $(LOGS)/own_checks_fault.log && grep -q '^FAIL  clk slow skew' $(LOGS)/own_checks_fault.log \
	    && grep -q '^FAIL  .*u_sram lead slow' $(LOGS)/own_checks_fault.log; then \
	  grep -m 4 '^FAIL' $(LOGS)/own_checks_fault.log; echo "own checks rejected the faulty database, as they must"; \
	else \
	  tail -n 20 $(LOGS)/own_checks_fault.log; echo "own checks failed, but not on cells, skew and lead"; exit 1; \
	fi

# hand-off views: GDS, abstract LEF, netlist, SPEF and a timing model for
# each corner, and the SDC of each mode, for the base, ECO A and ECO A+B
.PHONY: views views-eco-a views-eco-ab
VIEW_SESSIONS = \
	$(OPENROAD) flow/views.tcl > $(1)/views.log 2>&1 || { tail -n 20 $(1)/views.log; exit 1; }; \
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/views_liberty.tcl > $(1)/views_$$corner.log 2>&1 || { tail -n 20 $(1)/views_$$corner.log; exit 1; }; \
	done; \
	for mode in func shift; do \
	  VIEW_MODE=$$mode $(OPENROAD) flow/views_sdc.tcl > $(1)/views_$$mode.log 2>&1 || { tail -n 20 $(1)/views_$$mode.log; exit 1; }; \
	done; \
	ls $(1)

views: $(FLOW)/6_final.gds
	@mkdir -p build/views/base
	export VIEW_DB=$(FLOW)/6_final.odb VIEW_DIR=build/views/base; $(call VIEW_SESSIONS,build/views/base)

views-eco-a: build/eco_a/flow/6_final.gds
	@mkdir -p build/views/eco_a
	export VIEW_DB=build/eco_a/flow/6_final.odb VIEW_DIR=build/views/eco_a; $(call VIEW_SESSIONS,build/views/eco_a)

views-eco-ab: build/eco_ab/flow/6_final.gds
	@mkdir -p build/views/eco_ab
	export VIEW_DB=build/eco_ab/flow/6_final.odb VIEW_DIR=build/views/eco_ab; $(call VIEW_SESSIONS,build/views/eco_ab)

# eco copies
# Each copy holds the sources with its patches applied, and its design.json
# and rtl.f point into the copy, so that signoff and the flow run on it from
# here. The copy is made anew whenever a patch, a copied source or this file
# changes. A hunk that needs fuzz is refused like one that fails, because the
# patches are made against this tree.
ECO_SOURCES = $(sort $(shell find rtl model doc tb tests -type f)) design.json flow/rtl.f Makefile
ECO_PATCHES_a := eco/a_persistence.patch
ECO_PATCHES_ab := eco/a_persistence.patch eco/b_rounding.patch

.PHONY: eco-a-src eco-ab-src
eco-a-src: build/eco_a/design.json
eco-ab-src: build/eco_ab/design.json

.PRECIOUS: build/eco_%/inputs.md5
build/eco_%/inputs.md5: FORCE
	@mkdir -p $(@D); md5sum $(ECO_SOURCES) $(ECO_PATCHES_$*) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/eco_%/design.json: build/eco_%/inputs.md5
	rm -rf $(@D)/src $(@D)/rtl.f $@
	mkdir -p $(@D)/src/flow
	cp -r rtl model doc tb tests design.json $(@D)/src/
	cp flow/rtl.f $(@D)/src/flow/
	for patch in $(ECO_PATCHES_$*); do patch -d $(@D)/src -p1 -F 0 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; done
	$(MAKE) -C $(@D)/src/model model > $(@D)/cases.log || { tail -n 20 $(@D)/cases.log; exit 1; }
	sed -E 's#^rtl/#$(@D)/src/rtl/#' $(@D)/src/flow/rtl.f > $(@D)/rtl.f
	sed -E 's#"(rtl|model|doc|tb|tests)/#"$(@D)/src/\1/#g' $(@D)/src/design.json > $@

# eco A layout
# The patched sources are synthesized on their own, and flow/eco_a.tcl copies
# the cones of the new and changed registers into the routed base database.
# The stamps follow the base stages, in a folder of the ECO.
ECO_A := build/eco_a
ECO_A_STAMPS := $(ECO_A)/stamps
ECO_A_LOGS := $(ECO_A)/logs
ECO_A_RTL_FILES = $(wildcard $(shell cat $(ECO_A)/rtl.f 2>/dev/null)) $(wildcard $(ECO_A)/src/rtl/*.svh $(ECO_A)/src/rtl/*.vh)
eco_a_stamp = mkdir -p $(ECO_A_STAMPS) $(ECO_A_LOGS); md5sum $(1) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_A_STAMPS)/synth.md5: $(ECO_A)/design.json FORCE
	@$(call eco_a_stamp,flow/synth.tcl $(ECO_A)/rtl.f $(ECO_A_RTL_FILES))
$(ECO_A_STAMPS)/layout.md5: $(ECO_A)/synth/lanciano_ddc.v $(FLOW)/6_final.gds FORCE
	@$(call eco_a_stamp,flow/eco_a.tcl flow/eco.tcl flow/stream.py $(COMMON) $(SDC_FUNC) $(ECO_A)/synth/lanciano_ddc.v $(FLOW)/6_final.odb $(FLOW)/scan_chains.txt)

$(ECO_A)/synth/lanciano_ddc.v: $(ECO_A_STAMPS)/synth.md5
	SYNTH_OUT=$(ECO_A)/synth RTL_LIST=$(ECO_A)/rtl.f yosys -q -l $(ECO_A_LOGS)/1_synth.log -c flow/synth.tcl > /dev/null \
	  || { tail -n 20 $(ECO_A_LOGS)/1_synth.log; exit 1; }
	@cat $(ECO_A)/synth/cells.txt

$(ECO_A)/flow/6_final.gds: $(ECO_A_STAMPS)/layout.md5
	$(OPENROAD) flow/eco_a.tcl > $(ECO_A_LOGS)/eco_a.log 2>&1 || { tail -n 20 $(ECO_A_LOGS)/eco_a.log; exit 1; }
	@sed -n '2,8p' $(ECO_A)/flow/reports/eco_a.txt

.PHONY: eco-a-synth eco-a eco-a-scan-flush
eco-a-synth: $(ECO_A)/synth/lanciano_ddc.v
eco-a: $(ECO_A)/flow/6_final.gds

eco-a-scan-flush: $(ECO_A)/flow/6_final.gds
	SCAN_CHAINS=$(ECO_A)/flow/scan_chains.txt flow/scan_flush.sh $(ECO_A)/flow/6_final.odb $(ECO_A)/scan_flush

# eco B layout
# The rounding is mapped on its own from the patched halfband2 and
# flow/eco_b.tcl adds it to the routed ECO A database. The A+B netlist is
# what sign-off proves the result against.
ECO_AB := build/eco_ab
ECO_AB_STAMPS := $(ECO_AB)/stamps
ECO_AB_LOGS := $(ECO_AB)/logs
ECO_AB_RTL_FILES = $(wildcard $(shell cat $(ECO_AB)/rtl.f 2>/dev/null)) $(wildcard $(ECO_AB)/src/rtl/*.svh $(ECO_AB)/src/rtl/*.vh)
eco_ab_stamp = mkdir -p $(ECO_AB_STAMPS) $(ECO_AB_LOGS); md5sum $(1) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_AB_STAMPS)/synth.md5: $(ECO_AB)/design.json FORCE
	@$(call eco_ab_stamp,flow/synth.tcl flow/eco_b_reference.tcl $(ECO_AB)/rtl.f $(ECO_AB_RTL_FILES))
$(ECO_AB_STAMPS)/layout.md5: $(ECO_AB)/design.json $(ECO_A)/flow/6_final.gds FORCE
	@$(call eco_ab_stamp,flow/eco_b.tcl flow/eco_b_logic.tcl flow/eco.tcl flow/stream.py $(COMMON) $(SDC_FUNC) $(ECO_AB)/src/rtl/halfband2_rounding.sv $(ECO_AB)/src/rtl/halfband2.sv $(ECO_A)/flow/6_final.odb)

# The reference for equivalence is synthesized with the rounding as a black
# box, so that ABC builds the window multiplier from opaque inputs, as in the
# base, and the rounding is mapped alone, as the ECO maps it. Both halves are
# then flattened into one netlist.
$(ECO_AB)/synth/lanciano_ddc.v: $(ECO_AB_STAMPS)/synth.md5
	{ echo '--blackboxed-module halfband2_rounding'; cat $(ECO_AB)/rtl.f; } > $(ECO_AB)/synth_rtl.f
	SYNTH_OUT=$(ECO_AB)/synth_outer RTL_LIST=$(ECO_AB)/synth_rtl.f yosys -q -l $(ECO_AB_LOGS)/1_synth.log -c flow/synth.tcl > /dev/null \
	  || { tail -n 20 $(ECO_AB_LOGS)/1_synth.log; exit 1; }
	SYNTH_OUT=$(ECO_AB)/synth SYNTH_OUTER=$(ECO_AB)/synth_outer ROUNDING_SOURCE=$(ECO_AB)/src/rtl/halfband2_rounding.sv \
	  yosys -q -l $(ECO_AB_LOGS)/1_synth_rounding.log -c flow/eco_b_reference.tcl > /dev/null \
	  || { tail -n 20 $(ECO_AB_LOGS)/1_synth_rounding.log; exit 1; }
	@cat $(ECO_AB)/synth/cells.txt

$(ECO_AB)/flow/6_final.gds: $(ECO_AB_STAMPS)/layout.md5
	$(OPENROAD) flow/eco_b.tcl > $(ECO_AB_LOGS)/eco_b.log 2>&1 || { tail -n 20 $(ECO_AB_LOGS)/eco_b.log; exit 1; }
	@sed -n '2,8p' $(ECO_AB)/flow/reports/eco_b.txt

.PHONY: eco-ab-synth eco-ab
eco-ab-synth: $(ECO_AB)/synth/lanciano_ddc.v
eco-ab: $(ECO_AB)/flow/6_final.gds
