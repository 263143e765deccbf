SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDEXPANSION:
.SECONDARY:

include flow/settings.mk

BUILD := build/flow
PYTHON := python3
STAMP := $(PYTHON) scripts/stamp.py
CHECK := scripts/run_check.sh
YOSYS_DATA := $(shell yosys-config --datdir 2>/dev/null)

# sources
PACKAGES := $(sort $(wildcard rtl/common/*_pkg.sv)) $(sort $(wildcard rtl/shell/*_pkg.sv)) \
            $(sort $(wildcard rtl/core/*_pkg.sv))
COMMON_RTL := $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SHELL_RTL := $(filter-out %_pkg.sv,$(sort $(wildcard rtl/shell/*.sv)))
CORE_RTL := $(filter-out %_pkg.sv,$(sort $(wildcard rtl/core/*.sv)))
TOP_RTL := rtl/sabalan_top.sv
RTL := $(PACKAGES) $(COMMON_RTL) $(SHELL_RTL) $(CORE_RTL) $(TOP_RTL)
ECP5_MODELS := $(sort $(wildcard tb/ecp5_sim/*.sv))
LPF := constraints/sabalan.lpf

# vendor primitives for read_slang, taken as black boxes with their parameters
PRIMITIVES := $(YOSYS_DATA)/ecp5/cells_bb.v flow/primitives.sv
PRIMITIVE_FLAGS := $(foreach file,$(PRIMITIVES),-v $(file))

IMAGES := golden a b
VARIANT_golden := 0
VARIANT_a := 1
VARIANT_b := 2

TOOL_VERSIONS := $(subst ",,$(shell yosys -V 2>&1 | head -n 1; nextpnr-ecp5 --version 2>&1 | head -n 1; \
                   verilator --version 2>&1 | head -n 1; iverilog -V 2>/dev/null | head -n 1))

.PHONY: all lint synth pack pnr test fourstate fourstate-A fourstate-B fourstate-G fourstate-planted units unit-rx-fifo-short-resets drain-depth sdram-window selftest mutate model ci release floorplan constraints constraints-planted pins clean FORCE
all: synth

FORCE:

# lint
LINT_CHECKS := $(foreach image,$(IMAGES),lint-verilator-$(image) lint-slang-$(image) lint-iverilog-$(image))
lint: $(LINT_CHECKS:%=$(BUILD)/lint/%.ok)

$(BUILD)/lint/%.hash: FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(PRIMITIVE_FLAGS)" $(RTL) $(ECP5_MODELS) $(PRIMITIVES) flow/verilator.vlt

$(BUILD)/lint/lint-verilator-%.ok: $(BUILD)/lint/lint-verilator-%.hash
	$(CHECK) lint-verilator-$* verilator --lint-only -Wall --top-module sabalan_top -GVARIANT=$(VARIANT_$*) \
	    flow/verilator.vlt $(ECP5_MODELS) $(RTL)
	@touch $@

$(BUILD)/lint/lint-slang-%.ok: $(BUILD)/lint/lint-slang-%.hash
	$(CHECK) lint-slang-$* yosys -q -p "read_slang $(PRIMITIVE_FLAGS) $(RTL) --top sabalan_top -G VARIANT=$(VARIANT_$*); hierarchy -check -top sabalan_top"
	@touch $@

$(BUILD)/lint/lint-iverilog-%.ok: $(BUILD)/lint/lint-iverilog-%.hash
	$(CHECK) lint-iverilog-$* iverilog -g2012 -Wall -s sabalan_top -P sabalan_top.VARIANT=$(VARIANT_$*) \
	    -o $(BUILD)/lint/iverilog_$*.vvp $(ECP5_MODELS) $(RTL)
	@touch $@

# synthesis
SYNTH_CHECKS := synth-shell shell-io-registers synth-core-golden synth-core-a synth-core-b $(IMAGES:%=synth-top-%)
synth: $(BUILD)/synth/shell_io.ok $(IMAGES:%=$(BUILD)/synth/top_%.json)

CORE_TOP_golden := golden_core
CORE_TOP_a := preagg_core
CORE_TOP_b := preagg_core
CORE_PARAMETERS_golden :=
CORE_PARAMETERS_a := VARIANT=1
CORE_PARAMETERS_b := VARIANT=2

SHELL_SOURCES := $(PACKAGES) $(COMMON_RTL) $(SHELL_RTL)
CORE_SOURCES := $(PACKAGES) $(COMMON_RTL) $(CORE_RTL)

$(BUILD)/synth/shell.hash: FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(SYNTH_FLAGS) $(PRIMITIVE_FLAGS)" flow/synth_block.tcl $(SHELL_SOURCES) $(PRIMITIVES)

$(BUILD)/synth/shell.json: $(BUILD)/synth/shell.hash
	BLOCK_TOP=shell BLOCK_PARAMETERS= BLOCK_SOURCES="$(PRIMITIVE_FLAGS) $(SHELL_SOURCES)" \
	BLOCK_STAT=$(BUILD)/synth/shell.stat BLOCK_JSON=$@ SYNTH_FLAGS="$(SYNTH_FLAGS)" \
	    $(CHECK) synth-shell yosys -c flow/synth_block.tcl

# the SDRAM I/O registers load straight from flip-flops and have no reset
$(BUILD)/synth/shell_io.ok: $(BUILD)/synth/shell.json scripts/check_io_registers.py
	$(CHECK) shell-io-registers $(PYTHON) scripts/check_io_registers.py $<
	@touch $@

$(BUILD)/synth/core_%.hash: FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(SYNTH_FLAGS) $(PRIMITIVE_FLAGS) $(CORE_TOP_$*) $(CORE_PARAMETERS_$*)" \
	    flow/synth_block.tcl $(CORE_SOURCES) $(PRIMITIVES)

$(BUILD)/synth/core_%.json: $(BUILD)/synth/core_%.hash
	BLOCK_TOP=$(CORE_TOP_$*) BLOCK_PARAMETERS="$(CORE_PARAMETERS_$*)" BLOCK_SOURCES="$(PRIMITIVE_FLAGS) $(CORE_SOURCES)" \
	BLOCK_STAT=$(BUILD)/synth/core_$*.stat BLOCK_JSON=$@ SYNTH_FLAGS="$(SYNTH_FLAGS)" \
	    $(CHECK) synth-core-$* yosys -c flow/synth_block.tcl

$(BUILD)/synth/top_%.hash: $(BUILD)/synth/shell.json $(BUILD)/synth/core_%.json FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(VARIANT_$*)" flow/combine.tcl $(PACKAGES) $(TOP_RTL) $(filter %.json,$^)

$(BUILD)/synth/top_%.json: $(BUILD)/synth/top_%.hash
	SHELL_JSON=$(BUILD)/synth/shell.json CORE_JSON=$(BUILD)/synth/core_$*.json VARIANT=$(VARIANT_$*) \
	TOP_SOURCES="$(PACKAGES) $(TOP_RTL)" TOP_STAT=$(BUILD)/synth/top_$*.stat TOP_JSON=$@ \
	    $(CHECK) synth-top-$* yosys -c flow/combine.tcl

# packing
PACK_CHECKS := $(IMAGES:%=pack-%)
pack: $(IMAGES:%=$(BUILD)/pack/%.ok)

$(BUILD)/pack/%.hash: $(BUILD)/synth/top_%.json FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(DEVICE_FLAGS)" $< $(LPF) flow/constant_inputs.py scripts/check_log.py

$(BUILD)/pack/%.ok: $(BUILD)/pack/%.hash
	@mkdir -p $(@D)
	$(CHECK) pack-$* $(PYTHON) scripts/check_log.py $(BUILD)/pack/$*.log -- \
	    nextpnr-ecp5 $(DEVICE_FLAGS) --json $(BUILD)/synth/top_$*.json --lpf $(LPF) --pre-pack flow/constant_inputs.py \
	    --pack-only
	@touch $@

# nets between shell and core that do not run from a flip-flop to flip-flops
# must be in the list, and a planted LUT on such a net must be reported in
# every image
BOUNDARY_NETS := $(PYTHON) scripts/boundary_nets.py --allowed tests/cases/boundary_nets.txt \
                 $(BUILD)/synth/shell.json $(IMAGES:%=$(BUILD)/synth/top_%.json)
BOUNDARY_CHECKS := boundary-nets boundary-nets-planted
.PHONY: boundary $(BOUNDARY_CHECKS)
boundary: $(BOUNDARY_CHECKS)

boundary-nets: $(IMAGES:%=$(BUILD)/synth/top_%.json)
	$(CHECK) boundary-nets $(BOUNDARY_NETS)

boundary-nets-planted: $(IMAGES:%=$(BUILD)/synth/top_%.json)
	$(CHECK) boundary-nets-planted bash -c "$(BOUNDARY_NETS) --plant > $(BUILD)/boundary_planted.txt; \
	    test \$$? -eq 1 && test \$$(grep -c 'PROBLEM .* shell LUT -> core FF' $(BUILD)/boundary_planted.txt) -eq $(words $(IMAGES))"

# board checks
floorplan: $(BUILD)/floorplan/sites.ok
constraints: $(BUILD)/constraints.ok constraints-planted
pins: $(BUILD)/pins.ok

$(BUILD)/floorplan/sites.hash: FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(DEVICE_FLAGS)" flow/regions.py flow/partitions.py flow/core_floorplan.py flow/count_sites.py $(LPF)

$(BUILD)/floorplan/sites.ok: $(BUILD)/floorplan/sites.hash
	FLOORPLAN_SITES=$(BUILD)/floorplan/sites.txt \
	    $(CHECK) floorplan nextpnr-ecp5 $(DEVICE_FLAGS) --run flow/count_sites.py
	@touch $@

$(BUILD)/constraints.ok: $(LPF) flow/clocks.csv flow/settings.mk doc/specification.rst scripts/check_constraints.py
	$(CHECK) constraints $(PYTHON) scripts/check_constraints.py --lpf $(LPF) --clocks flow/clocks.csv --settings flow/settings.mk \
	    --specification doc/specification.rst
	@touch $@

# the receive clocks constrained and planned at their nominal 125 MHz, below
# the specification's target
constraints-planted:
	@mkdir -p $(BUILD)/planted
	sed 's/"phy\([0-3]\)_rxc" 125.0125 MHZ/"phy\1_rxc" 125 MHZ/' $(LPF) > $(BUILD)/planted/nominal.lpf
	sed 's/,125.0125$$/,125/' flow/clocks.csv > $(BUILD)/planted/nominal_clocks.csv
	$(CHECK) constraints-planted bash -c "! $(PYTHON) scripts/check_constraints.py --lpf $(BUILD)/planted/nominal.lpf \
	    --clocks $(BUILD)/planted/nominal_clocks.csv --settings flow/settings.mk --specification doc/specification.rst"

$(BUILD)/pins.ok: $(LPF) $(TOP_RTL) scripts/pin_table.py doc/pins.rst
	$(CHECK) pins $(PYTHON) scripts/pin_table.py --check-only
	@touch $@

# simulation
TEST_CHECKS := test-A test-B test-G
test: $(TEST_CHECKS)

$(TEST_CHECKS): test-%:
	$(CHECK) test-$* tb/run_suite.sh $*

FOURSTATE_CHECKS := fourstate-A fourstate-B fourstate-G fourstate-planted
fourstate: $(FOURSTATE_CHECKS)

fourstate-A fourstate-B fourstate-G: fourstate-%:
	$(CHECK) fourstate-$* tb/fourstate/run_fourstate.sh $*

# the planted unknown builds in a folder of its own, so that it runs even when
# the golden run fails, and both cases must fail on the forced unknown itself
FOURSTATE_PLANTED := build/tb/fourstate-planted
fourstate-planted:
	@mkdir -p $(FOURSTATE_PLANTED)
	$(CHECK) fourstate-planted bash -c "FOURSTATE_BUILD=$(FOURSTATE_PLANTED) FOURSTATE_ARGS=+FORCE_UNKNOWN \
	    tb/fourstate/run_fourstate.sh G | tee $(FOURSTATE_PLANTED)/result.txt; \
	    test \$$(grep -c '^FAIL four_state_\(held_\)\?G: unknown control output' $(FOURSTATE_PLANTED)/result.txt) -eq 2"

# unit benches and the testbench's own checker tests
# The short-reset row of the frame FIFO bench is a known miss, so it runs as a
# check of its own and the other benches still decide units.
UNIT_KNOWN_MISSES := rx_frame_fifo_short_resets
units:
	$(CHECK) units env UNIT_SKIP="$(UNIT_KNOWN_MISSES)" tests/unit/run_units.sh

unit-rx-fifo-short-resets:
	$(CHECK) unit-rx-fifo-short-resets tests/unit/run_units.sh $(UNIT_KNOWN_MISSES)

# LUT levels of the drain port, synthesized alone: its byte at most two from
# registers, its wide registers one and every other register three. Then the
# key restore alone: its inverse hash stages six and every other register four
drain-depth:
	@mkdir -p $(BUILD)/depth
	$(CHECK) drain-depth sh -c 'yosys -q -p "read_slang rtl/common/sync_bits.sv rtl/core/drain_port.sv --top drain_port; \
	    synth_ecp5 $(SYNTH_FLAGS) -top drain_port -json $(BUILD)/depth/drain_port.json" && \
	    $(PYTHON) scripts/lut_depth.py $(BUILD)/depth/drain_port.json drain_port --limit drain_data=2 --wide 32=1 --default 3 && \
	    yosys -q -p "read_slang rtl/common/preagg_pkg.sv rtl/core/spill_unhash.sv --top spill_unhash; \
	    synth_ecp5 $(SYNTH_FLAGS) -top spill_unhash -json $(BUILD)/depth/spill_unhash.json" && \
	    $(PYTHON) scripts/lut_depth.py $(BUILD)/depth/spill_unhash.json spill_unhash --limit stage_value=6 --default 4'

# the SDRAM pair swept over board delays against the prediction table
sdram-window:
	$(CHECK) sweep-sdram-window tests/unit/sdram_window.sh

selftest:
	$(CHECK) selftest $(MAKE) -C tb selftest

# flash image of three small designs, assembled by the release rule and read
# back; the check must also fail on planted faults and on the chain that a
# single ecpmulti run gives
FLASH_CASE := $(BUILD)/flash_case
FLASH_CHECK := $(PYTHON) scripts/check_flash.py --flash-mbit $(FLASH_MBIT) --golden-address $(GOLDEN_ADDRESS) \
               --b-address $(VARIANT_B_ADDRESS)
FLASH_CHECKS := flash-image flash-planted-b-address flash-planted-jump-target flash-planted-single-run
.PHONY: flash-check $(FLASH_CHECKS)
flash-check: $(FLASH_CHECKS)

$(FLASH_CASE)/%/seed$(SEED)/image.bit: tests/cases/flash_case.v tests/cases/flash_case.lpf
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_verilog $<; chparam -set IMAGE $(VARIANT_$*) flash_case; \
	    synth_ecp5 -top flash_case -json $(@D)/case.json"
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(@D)/case.json --lpf tests/cases/flash_case.lpf --textcfg $(@D)/case.config \
	    --seed 1 -q -l $(@D)/pnr.log
	ecppack --compress $(@D)/case.config $@

$(FLASH_CASE)/single_run.bin: $(FLASH_CASE)/a/seed$(SEED)/image.bit $(FLASH_CASE)/golden/seed$(SEED)/image.bit \
                              $(FLASH_CASE)/b/seed$(SEED)/image.bit
	ecpmulti --flashsize $(FLASH_MBIT) --input $(word 1,$^) --input $(word 3,$^) --address $(VARIANT_B_ADDRESS) \
	    --golden $(word 2,$^) --goldenaddr $(GOLDEN_ADDRESS) --output $@ > $@.log 2>&1

flash-image: $(FLASH_CASE)/flash.bin
	$(CHECK) flash-image $(FLASH_CHECK) $< \
	    $(foreach image,$(IMAGES),--image $(image)=$(FLASH_CASE)/$(image)/seed$(SEED)/image.bit)

# found problems end the check with status 1, a check that cannot run with 2
flash-planted-b-address flash-planted-jump-target: flash-planted-%: $(FLASH_CASE)/flash.bin
	$(CHECK) flash-planted-$* bash -c "$(FLASH_CHECK) $< --plant $*; test \$$? -eq 1"

flash-planted-single-run: $(FLASH_CASE)/single_run.bin
	$(CHECK) flash-planted-single-run bash -c "$(FLASH_CHECK) $<; test \$$? -eq 1"

# the smoke test of each image on its synthesized netlist, one image at a time
# because each build takes three cores
NETLIST_CHECKS := $(IMAGES:%=netlist-smoke-%)
.PHONY: netlist-smoke $(NETLIST_CHECKS)
netlist-smoke:
	@status=0; for image in $(IMAGES); do $(MAKE) --no-print-directory netlist-smoke-$$image || status=1; done; \
	exit $$status

$(NETLIST_CHECKS): netlist-smoke-%: $(BUILD)/synth/top_%.json
	$(CHECK) netlist-smoke-$* tb/netlist/run_netlist.sh $*

# mutation
mutate:
	$(PYTHON) scripts/mutate.py run --table mutation/table.csv --work $(BUILD)/mutate

model:
	$(MAKE) -C model

# simulation side of a release: full-rate runs, coverage, netlist smoke test,
# four-state run and models. Every part runs whatever the parts before it gave,
# and the summary reads each one's figures from its logs. The checks write to
# results and logs of their own, so that no earlier CI result can stand in for
# a check that did not run. Old coverage data is removed because a test that
# now fails leaves none and the report would read the old file.
RELEASE_SIM := $(BUILD)/release-sim
RELEASE_SIM_CHECK := RESULTS_DIR=$(RELEASE_SIM)/results LOGS_DIR=$(RELEASE_SIM)/logs
RELEASE_SIM_SUMMARY := $(PYTHON) scripts/release_sim_summary.py --results $(RELEASE_SIM)/results \
                       --logs $(RELEASE_SIM)/logs --started $(RELEASE_SIM)/started
.PHONY: release-sim release-sim-planted
release-sim:
	rm -rf $(RELEASE_SIM) build/tb/coverage-A/data build/tb/coverage-B/data
	mkdir -p $(RELEASE_SIM)
	touch $(RELEASE_SIM)/started
	-for variant in A B; do $(RELEASE_SIM_CHECK) $(CHECK) fullrate-$$variant $(MAKE) -C tb VARIANT=$$variant fullrate; done
	-for variant in A B; do $(RELEASE_SIM_CHECK) $(CHECK) coverage-$$variant $(MAKE) -C tb VARIANT=$$variant coverage; done
	-for variant in A B; do \
	    $(RELEASE_SIM_CHECK) $(CHECK) coverage-report-$$variant $(MAKE) -C tb coverage-report VARIANTS=$$variant; \
	done
	-$(RELEASE_SIM_CHECK) $(CHECK) coverage-report $(MAKE) -C tb coverage-report
	-$(RELEASE_SIM_CHECK) $(MAKE) --no-print-directory netlist-smoke
	-$(RELEASE_SIM_CHECK) $(MAKE) -k --no-print-directory fourstate
	-$(RELEASE_SIM_CHECK) $(CHECK) model $(MAKE) -k -C model
	$(RELEASE_SIM_SUMMARY) --summary $(RELEASE_SIM)/summary.txt

# the summary once more on copies of the last run, each with one fault that
# it must fail
release-sim-planted:
	$(CHECK) release-sim-planted scripts/release_sim_planted.sh

# continuous integration
CI_CHECKS := $(LINT_CHECKS) $(SYNTH_CHECKS) $(PACK_CHECKS) $(TEST_CHECKS) $(FOURSTATE_CHECKS) \
             units unit-rx-fifo-short-resets drain-depth sweep-sdram-window selftest $(FLASH_CHECKS) constraints constraints-planted pins floorplan $(BOUNDARY_CHECKS)
ci:
	-$(MAKE) -k lint synth pack test fourstate units unit-rx-fifo-short-resets drain-depth sdram-window selftest flash-check constraints pins floorplan \
	    boundary mutate
	$(PYTHON) scripts/ci_summary.py --results $(BUILD)/results --expect "$(CI_CHECKS)" \
	    --mutants mutation/table.csv --known tests/known_misses.txt --logs $(BUILD)/logs

# full-size place and route of each variant once, on the committed seed and
# the static placer, with the pre-place script of the variant below and no
# regions; timing is recorded, not required (runs/pnr_*.md are written from
# these runs). With the shell regions
# the static placer's legaliser had not finished after 35 minutes at full size,
# so they are left to the release flow. router2 stalled near 25,000 overused
# wires on both variants and still had 9,000 on the golden image at a quarter
# of the device, which router1 routes, so router1 is used.
PNR := $(BUILD)/pnr
PNR_VARIANTS := a b
PNR_THREADS := 3
PNR_SEED_a := $(SEED)
PNR_SEED_b := $(SEED)
# pre-place script of each variant: nothing bound for A, because the
# three-row layout made router1 take about four times as long per arc on A in
# the ninth series; for B the three-row layout (partition RAMs in RAM rows 22,
# 46 and 70, each partition's multipliers in the multiplier row next to its
# RAMs, MAC port RAMs beside their pins), which routed fastest of the layouts
# (runs/pnr_full_size.md). Others: flow/partition_rams.py,
# flow/partition_port_rams.py, flow/partition_floorplan.py
PNR_PRE_PLACE_a :=
PNR_PRE_PLACE_b := flow/partition_three_rows.py

pnr: $(PNR_VARIANTS:%=$(PNR)/%/record.md)

# placement, written unrouted so that routing can be repeated on it
$(PNR)/%/place.hash: $(BUILD)/synth/top_%.json FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(PNR_FLAGS) $(PLACER) parallel-refine $(PNR_SEED_$*)$(if $(PNR_PRE_PLACE_$*), $(PNR_PRE_PLACE_$*))" \
	    $(LPF) flow/constant_inputs.py $(if $(PNR_PRE_PLACE_$*),$(PNR_PRE_PLACE_$*) flow/partitions.py flow/regions.py) $<

$(PNR)/%/placed.json: $(PNR)/%/place.hash
	@mkdir -p $(@D)
	@git describe --always --dirty > $(@D)/commit
	-start=$$(date +%s); nextpnr-ecp5 $(PNR_FLAGS) --placer $(PLACER) --parallel-refine \
	    $(if $(PNR_PRE_PLACE_$*),--pre-place $(PNR_PRE_PLACE_$*)) --threads $(PNR_THREADS) --seed $(PNR_SEED_$*) \
	    --json $(BUILD)/synth/top_$*.json --timing-allow-fail --no-route --write $@.tmp \
	    -l $(@D)/place.log > $(@D)/place.out 2>&1; echo $$? > $(@D)/place.status; \
	    echo $$(( $$(date +%s) - start )) > $(@D)/place.seconds
	@test -s $@.tmp || { echo "no placed netlist for $*, see $(@D)/place.log"; exit 1; }
	@mv $@.tmp $@

# routing; the settings are written into the placed netlist, which nextpnr
# reads in place of its command line (flow/route_settings.py)
PNR_ROUTER := router1
PNR_ROUTE_SETTINGS := router=$(PNR_ROUTER)

$(PNR)/%/route.hash: $(PNR)/%/placed.json FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(DEVICE_FLAGS) $(PNR_ROUTE_SETTINGS)" $(LPF) flow/route_settings.py \
	    flow/clock_constraints.py scripts/check_timing.py $<

$(PNR)/%/routed.json: $(PNR)/%/route.hash
	$(PYTHON) flow/route_settings.py $(@D)/placed.json $(@D)/route_input.json $(PNR_ROUTE_SETTINGS)
	-start=$$(date +%s); PNR_LPF=$(LPF) nextpnr-ecp5 $(DEVICE_FLAGS) --lpf $(LPF) --json $(@D)/route_input.json --no-place \
	    --pre-route flow/clock_constraints.py --timing-allow-fail --write $@.tmp --textcfg $(@D)/routed.config --report $(@D)/report.json --detailed-timing-report \
	    -l $(@D)/pnr.log > $(@D)/pnr.out 2>&1; echo $$? > $(@D)/pnr.status; \
	    echo $$(( $$(date +%s) - start + $$(cat $(@D)/place.seconds) )) > $(@D)/seconds
	@rm -f $(@D)/route_input.json
	@test -s $@.tmp || { echo "no routed netlist for $*, see $(@D)/pnr.log"; exit 1; }
	@mv $@.tmp $@

$(PNR)/%/record.md: $(PNR)/%/routed.json scripts/pnr_record.py scripts/placement_png.py
	-ecppack --compress $(@D)/routed.config $(@D)/image.bit > $(@D)/ecppack.log 2>&1; echo $$? > $(@D)/ecppack.status
	$(PYTHON) scripts/placement_png.py $< $(@D)/placement.png
	$(PYTHON) scripts/path_report.py $< $(@D)/report.json $(LPF) --groups 8 > $(@D)/paths.txt
	$(PYTHON) scripts/pnr_record.py --image $* --lpf $(LPF) --commit "$$(cat $(@D)/commit)" $(@D) > $@

# release
RELEASE := $(BUILD)/release
SEEDS := $(SEED) $(EXTRA_SEEDS)
RUNS := $(foreach image,$(IMAGES),$(foreach seed,$(SEEDS),$(image)/seed$(seed)))
PNR_FLAGS := $(DEVICE_FLAGS) --lpf $(LPF) --pre-pack flow/constant_inputs.py
GOLDEN := $(RELEASE)/golden/seed$(SEED)
RELEASE_THREADS := 2

# the golden image on the committed seed fixes the shell, every other run has
# its shell cells locked to it
pre_place = $(if $(filter golden/seed$(SEED),$(1)),flow/floorplan.py,flow/lock_shell.py)
placer = $(if $(filter golden/seed$(SEED),$(1)),$(PLACER),$(LOCKED_PLACER))
lock_input = $(if $(filter golden/seed$(SEED),$(1)),,$(RELEASE)/shell_cells.txt)
core_closed = $(CORE_CLOSED_$(firstword $(subst /, ,$(1))))
image_setting = $($(1)_$(firstword $(subst /, ,$(2))))
locked_settings = $(if $(call lock_input,$(1)),$(LOCKED_PLACER_FLAGS) closed:$(call core_closed,$(1)) \
    lock:$(CORE_REGION),$(LOCK_CLASSES),$(LOCK_METHOD) \
    drain_buffers:$(call image_setting,DRAIN_BUFFERS,$(1)) multiplier_bind:$(call image_setting,MULTIPLIER_BIND,$(1)))

$(RELEASE)/%/pnr.hash: $(BUILD)/synth/top_$$(firstword $$(subst /, ,$$*)).json $$(call lock_input,$$*) FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(PNR_FLAGS) $(call placer,$*) $(RELEASE_THREADS) router:$(call image_setting,ROUTER,$*) block:$(call image_setting,BLOCK_CLOSED,$*) $(call locked_settings,$*)" $(LPF) flow/constant_inputs.py flow/regions.py \
	    flow/floorplan.py flow/closed_blockers.py flow/strip_blockers.py flow/restore_ports.py flow/route_settings.py scripts/routed.py \
	    flow/clock_constraints.py \
	    $(if $(call lock_input,$*),flow/lock_shell.py flow/core_floorplan.py flow/partitions.py) $(filter-out FORCE,$^)

# placement, then routing of the placed netlist without the blocker cells of
# flow/closed_blockers.py; pnr.log is the placement log followed by the
# routing log, and seconds counts both
$(RELEASE)/%/placed.json: $(RELEASE)/%/pnr.hash
	@mkdir -p $(@D)
	@git describe --always --dirty > $(@D)/commit
	-start=$$(date +%s); SHELL_CELLS=$(call lock_input,$*) CORE_CLOSED="$(call core_closed,$*)" \
	    BLOCK_CLOSED=$(call image_setting,BLOCK_CLOSED,$*) \
	    DRAIN_BUFFERS=$(call image_setting,DRAIN_BUFFERS,$*) MULTIPLIER_BIND=$(call image_setting,MULTIPLIER_BIND,$*) \
	    timeout $(RELEASE_TIME_LIMIT) nextpnr-ecp5 $(PNR_FLAGS) --pre-pack flow/closed_blockers.py \
	    --placer $(call placer,$*) --router $(call image_setting,ROUTER,$*) \
	    $(if $(call lock_input,$*),$(LOCKED_PLACER_FLAGS)) \
	    --seed $(subst seed,,$(lastword $(subst /, ,$*))) --threads $(RELEASE_THREADS) \
	    --json $(BUILD)/synth/top_$(firstword $(subst /, ,$*)).json --pre-place $(call pre_place,$*) \
	    --no-route --write $@.tmp -l $(@D)/place.log > $(@D)/place.out 2>&1; echo $$? > $(@D)/place.status; \
	    echo $$(( $$(date +%s) - start )) > $(@D)/place.seconds
	@test -s $@.tmp || { echo "no placed netlist for $*, see $(@D)/place.log"; exit 1; }
	@! grep -q "^ERROR" $(@D)/place.log || { echo "placement of $* logged an error, see $(@D)/place.log"; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

$(RELEASE)/%/routed.json: $(RELEASE)/%/placed.json
	$(PYTHON) flow/strip_blockers.py $(if $(call lock_input,$*),$(if $(filter 1,$(call image_setting,BLOCK_CLOSED,$*)),--require)) \
	    $< $(@D)/route_stripped.json
	$(PYTHON) flow/route_settings.py $(@D)/route_stripped.json $(@D)/route_input.json router=$(call image_setting,ROUTER,$*)
	@rm -f $(@D)/route_stripped.json
	-start=$$(date +%s); PNR_LPF=$(LPF) timeout $(RELEASE_TIME_LIMIT) nextpnr-ecp5 $(DEVICE_FLAGS) --lpf $(LPF) \
	    --json $(@D)/route_input.json --no-place --pre-route flow/clock_constraints.py \
	    --write $@.tmp --textcfg $(@D)/routed.config --report $(@D)/report.json --detailed-timing-report \
	    -l $(@D)/route.log > $(@D)/pnr.out 2>&1; echo $$? > $(@D)/pnr.status; \
	    echo $$(( $$(date +%s) - start + $$(cat $(@D)/place.seconds) )) > $(@D)/seconds
	@cat $(@D)/place.log $(@D)/route.log > $(@D)/pnr.log
	@rm -f $(@D)/route_input.json
	@test -s $@.tmp || { echo "no routed netlist for $*, see $(@D)/route.log"; exit 1; }
	$(PYTHON) flow/restore_ports.py $(@D)/placed.json $@.tmp
	@mv $@.tmp $@

$(RELEASE)/shell_cells.txt: $(GOLDEN)/routed.json scripts/shell_cells.py
	$(PYTHON) scripts/shell_cells.py $< > $@.tmp && mv $@.tmp $@

$(RELEASE)/%/image.bit: $(RELEASE)/%/routed.json
	ecppack --compress $(@D)/routed.config $@

# flash image: A and B name each other as the next image, and the golden image,
# reached through the jump at the end of the flash, names A. ecpmulti puts its
# golden image into the chain right after the first input, so that run gives
# only B and the jump, and A and the golden image are copied in from runs
# without it.
%/flash.bin: %/a/seed$(SEED)/image.bit %/golden/seed$(SEED)/image.bit %/b/seed$(SEED)/image.bit
	ecpmulti --flashsize $(FLASH_MBIT) --input $(word 1,$^) --input $(word 3,$^) --address $(VARIANT_B_ADDRESS) \
	    --golden $(word 2,$^) --goldenaddr $(GOLDEN_ADDRESS) --output $@.tmp > $@.log 2>&1
	ecpmulti --flashsize $(FLASH_MBIT) --input $(word 1,$^) --input $(word 3,$^) --address $(VARIANT_B_ADDRESS) \
	    --output $*/flash_variants.bin >> $@.log 2>&1
	ecpmulti --flashsize $(FLASH_MBIT) --input $(word 1,$^) --input $(word 2,$^) --address $(GOLDEN_ADDRESS) \
	    --output $*/flash_golden.bin >> $@.log 2>&1
	dd if=$*/flash_variants.bin of=$@.tmp bs=64K count=$$(( $(GOLDEN_ADDRESS) / 0x10000 )) conv=notrunc status=none
	dd if=$*/flash_golden.bin of=$@.tmp bs=64K skip=$$(( $(GOLDEN_ADDRESS) / 0x10000 )) \
	    seek=$$(( $(GOLDEN_ADDRESS) / 0x10000 )) conv=notrunc status=none
	mv $@.tmp $@

# every check runs and writes its figures to runs/release, and the target
# fails afterwards if any of them failed
FIGURES := runs/release
release: $(RUNS:%=$(RELEASE)/%/image.bit) $(RELEASE)/flash.bin
	@mkdir -p $(FIGURES)
	@status=0; \
	$(PYTHON) scripts/check_shell_placement.py $(GOLDEN)/routed.json \
	    $(foreach run,$(filter-out golden/seed$(SEED),$(RUNS)),$(RELEASE)/$(run)/routed.json) \
	    > $(FIGURES)/shell_placement.txt || status=1; \
	tail -n 1 $(FIGURES)/shell_placement.txt; \
	! $(PYTHON) scripts/check_shell_placement.py --plant $(GOLDEN)/routed.json $(RELEASE)/a/seed$(SEED)/routed.json \
	    > $(RELEASE)/shell_placement_planted.txt 2>&1 && grep -q "1 moved.*DIFFERENT" $(RELEASE)/shell_placement_planted.txt \
	    || { status=1; echo "shell placement check: planted moved cell not reported"; }; \
	$(PYTHON) scripts/check_timing.py --committed seed$(SEED) --lpf $(LPF) --table $(FIGURES)/timing.md \
	    --minimum golden:sdram_clk=$(GOLDEN_SDRAM_MHZ) \
	    --utilisation $(FIGURES)/utilisation.md $(foreach run,$(RUNS),$(RELEASE)/$(run)) || status=1; \
	! $(PYTHON) scripts/check_timing.py --lpf $(LPF) --minimum golden:sdram_clk=1000 $(GOLDEN) \
	    > $(RELEASE)/timing_planted.txt 2>&1 && grep -q "below the bar of 1000" $(RELEASE)/timing_planted.txt \
	    || { status=1; echo "timing check: planted sdram_clk bar not reported"; }; \
	$(MAKE) -k --no-print-directory routed-checks || status=1; \
	for image in $(IMAGES); do \
	    $(PYTHON) scripts/placement_png.py $(RELEASE)/$$image/seed$(SEED)/routed.json \
	        $(FIGURES)/placement_$$image.png || status=1; \
	done; \
	$(FLASH_CHECK) $(RELEASE)/flash.bin \
	    $(foreach image,$(IMAGES),--image $(image)=$(RELEASE)/$(image)/seed$(SEED)/image.bit) \
	    > $(FIGURES)/flash.txt || status=1; \
	tail -n 1 $(FIGURES)/flash.txt; \
	$(PYTHON) scripts/pin_table.py --check-only || status=1; \
	$(MAKE) --no-print-directory netlist-smoke || status=1; \
	exit $$status

# I/O registers and clock crossings of each image on the committed seed, and
# each check once more on a planted fault, which it must report (on A and B
# also a held data register whose input takes a third clock, and one whose
# select comes from the held data's clock)
ROUTED_CHECKS := $(IMAGES:%=routed-checks-%)
.PHONY: routed-checks $(ROUTED_CHECKS)
routed-checks: $(ROUTED_CHECKS)

$(ROUTED_CHECKS): routed-checks-%:
	@mkdir -p $(FIGURES); run=$(RELEASE)/$*/seed$(SEED); status=0; \
	rm -f $(FIGURES)/io_cells_$*.txt $(FIGURES)/crossings_$*.txt; \
	$(PYTHON) scripts/check_io_cells.py --list $(FIGURES)/io_cells_$*.txt $$run/routed.json $$run/routed.config \
	    > /dev/null || status=1; \
	$(PYTHON) scripts/check_crossings.py --list $(FIGURES)/crossings_$*.txt $$run/report.json $$run/routed.json \
	    > /dev/null || status=1; \
	grep -h "^problem\|registers found\|crossings in" $(FIGURES)/io_cells_$*.txt $(FIGURES)/crossings_$*.txt \
	    | sed "s/^/$*: /"; \
	for plant in fabric start; do \
	    rm -f $$run/io_cells_$$plant.txt; \
	    ! $(PYTHON) scripts/check_io_cells.py --plant $$plant --list $$run/io_cells_$$plant.txt \
	        $$run/routed.json $$run/routed.config > /dev/null 2>&1 && grep -q "^problem: " $$run/io_cells_$$plant.txt \
	        || { status=1; echo "$*: planted I/O register fault $$plant not reported"; }; \
	done; \
	for plant in unlisted unbounded $(if $(filter golden,$*),,mixed select); do \
	    rm -f $$run/crossings_$$plant.txt; \
	    pattern="^problem: $$plant"; [ $$plant = unlisted ] || [ $$plant = unbounded ] || pattern="^problem: unlisted crossing: 2 launch clocks"; \
	    ! $(PYTHON) scripts/check_crossings.py --plant $$plant --list $$run/crossings_$$plant.txt \
	        $$run/report.json $$run/routed.json > /dev/null 2>&1 && grep -q "$$pattern" $$run/crossings_$$plant.txt \
	        || { status=1; echo "$*: planted $$plant crossing not reported"; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
