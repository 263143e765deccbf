# Murphi models, checked with rumur (apt package rumur)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SECONDARY:

BUILD := ../build/flow/model
MODELS := $(basename $(wildcard *.m))
TIME_LIMIT := 300
THREADS := 3

.PHONY: all $(MODELS)
all: $(MODELS)

# per-model options go in RUMUR_FLAGS_<model>
$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	rumur --threads $(THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# a model that runs past five minutes has to be cut down, so the limit fails it
$(MODELS): %: $(BUILD)/%
	timeout $(TIME_LIMIT) $(BUILD)/$* | tee $(BUILD)/$*.log

# A model's planted faults: the constant $(3) (0 in the committed model) is set to
# each fault of $(4) in a copy under $(1), built with the rumur flags $(5). A fault
# passes only if the verifier reports a model error; a time-out or a build failure
# fails the target.
define rumur_faults
	@mkdir -p $(1)
	@for fault in $(4); do \
	  model=$(1)/$(basename $(2))_fault$$fault; \
	  sed 's/^  $(3): 0;$$/  $(3): '$$fault';/' $(2) > $$model.m && \
	  grep -q "^  $(3): $$fault;" $$model.m && \
	  rumur --threads $(THREADS) $(5) --output $$model.c $$model.m && \
	  cc -std=gnu11 -O2 -mcx16 -o $$model $$model.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $$model > $$model.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error(s) found" $$model.log; then \
	    echo "fault $$fault caught: $$(grep -m1 -A2 'error trace for the error' $$model.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "fault $$fault not caught (exit $$status)"; exit 1; \
	  fi; \
	done
endef

# cache_pipeline.m must catch each planted fault: 1 no bypass from G, 2 no bypass from H,
# 3 no self-forward of the high half
CACHE_FAULT_BUILD := ../build/cache/model
CACHE_FAULTS := 1 2 3
.PHONY: cache_pipeline_faults
all: cache_pipeline_faults
cache_pipeline_faults: cache_pipeline.m
	$(call rumur_faults,$(CACHE_FAULT_BUILD),$<,FAULT,$(CACHE_FAULTS),)

# drain_protocol.m ends in a state with only its "finished" rule enabled, so deadlock
# means stuck rather than stuttering
RUMUR_FLAGS_drain_protocol := --deadlock-detection stuck --pack-state off --set-capacity 1073741824

# drain_protocol.m must catch each planted fault: 1 ring blocks freed at handover,
# 2 markers before every frame is confirmed, 3 flush token passing an offered victim,
# 4 slots of a port sent out of order, 5 a block shared by two frames freed with the first
DRAIN_FAULT_BUILD := ../build/drain/model
DRAIN_FAULTS := 1 2 3 4 5
.PHONY: drain_protocol_faults
all: drain_protocol_faults
drain_protocol_faults: drain_protocol.m
	$(call rumur_faults,$(DRAIN_FAULT_BUILD),$<,PLANT,$(DRAIN_FAULTS),$(RUMUR_FLAGS_drain_protocol))

# The tasks $(3) of the sby file $(2), each under its own time limit in a folder of
# $(1); a failed, undecided or timed-out task fails the target with its log's tail.
define sby_tasks
	@mkdir -p $(1)
	for task in $(3); do \
	  timeout $(TIME_LIMIT) sby -f -d $(1)/$$task $(2) $$task > $(1)/$$task.log 2>&1 \
	    || { tail -20 $(1)/$$task.log; exit 1; }; \
	  tail -1 $(1)/$$task.log; \
	done
endef

# Count and accumulator guards of the combining cache at full width, proved by
# k-induction (sby, yices). Build products go to the cache folder.
CACHE_FORMAL_BUILD := ../build/cache/formal
.PHONY: cache_guard
all: cache_guard
cache_guard: cache_guard.sby cache_guard_check.sv ../rtl/core/combining_cache.sv
	$(call sby_tasks,$(CACHE_FORMAL_BUILD),cache_guard.sby,count_a guards_b)

# Eviction arbiter checked by its ports alone (grants, output hold, order, waits,
# empty), proved by PDR, and a cover run that reaches the order check and a wait
# of one cycle below the bound
ARBITER_FORMAL_BUILD := ../build/core/formal
.PHONY: evict_arbiter
all: evict_arbiter
evict_arbiter: evict_arbiter.sby arbiter_check.sv ../rtl/core/evict_arbiter.sv
	$(call sby_tasks,$(ARBITER_FORMAL_BUILD),evict_arbiter.sby,prove cover)

# evict_arbiter.sby must fail on each planted fault: 1 source 0 seen as always
# offering (a grant without a victim), 2 out_ready seen as always high (the output
# replaced while stalled). The faults are put in at the ports, so they fit any
# inside of the arbiter. A fault passes only if sby reports a failed assertion.
ARBITER_FAULTS := 1 2
ARBITER_PLANT_1 := -e 's/\bin_valid\b/in_valid_seen/g' -e '0,/in_valid_seen,/s//in_valid,/' \
  -e '0,/^);/s//);\n  logic [PARTITIONS-1:0] in_valid_seen;\n  assign in_valid_seen = in_valid | 1;/'
ARBITER_PLANT_2 := -e 's/\bout_ready\b/out_ready_seen/g' -e '0,/out_ready_seen,/s//out_ready,/' \
  -e '0,/^);/s//);\n  logic out_ready_seen;\n  assign out_ready_seen = 1;/'
.PHONY: evict_arbiter_faults
all: evict_arbiter_faults
evict_arbiter_faults: evict_arbiter.sby arbiter_check.sv ../rtl/core/evict_arbiter.sv
	@for fault in $(ARBITER_FAULTS); do \
	  dir=$(abspath $(ARBITER_FORMAL_BUILD))/fault$$fault; \
	  mkdir -p $$dir; \
	  case $$fault in 1) plant="$(ARBITER_PLANT_1)";; 2) plant="$(ARBITER_PLANT_2)";; esac; \
	  eval "sed $$plant ../rtl/core/evict_arbiter.sv" > $$dir/evict_arbiter.sv && \
	  ! cmp -s ../rtl/core/evict_arbiter.sv $$dir/evict_arbiter.sv && \
	  grep -q '_seen = ' $$dir/evict_arbiter.sv && \
	  sed -e "s#^\.\./rtl/core/evict_arbiter\.sv#$$dir/evict_arbiter.sv#" -e "s#^\.\./#$(abspath ..)/#" \
	    -e "s#^arbiter_check\.sv#$(CURDIR)/arbiter_check.sv#" evict_arbiter.sby > $$dir/evict_arbiter.sby || exit 1; \
	  timeout $(TIME_LIMIT) sby -f -d $$dir/prove $$dir/evict_arbiter.sby prove > $$dir/prove.log 2>&1; status=$$?; \
	  if [ $$status -eq 2 ] && grep -q "DONE (FAIL" $$dir/prove.log; then \
	    echo "fault $$fault caught: $$(grep -m1 'failed assertion' $$dir/prove.log | sed 's/.*failed assertion //; s/ at .*//')"; \
	  else \
	    echo "fault $$fault not caught (exit $$status)"; exit 1; \
	  fi; \
	done

# The read data valid of the shell against the gate that it replaced, on the
# shell with the MACs, the register block, the SDRAM lockstep and the PLL cut,
# under free clocks (multiclock), proved by PDR and checked by BMC to 24 steps,
# with a cover run that offers a beat next to a core reset and a check of the
# registers that sample sdram_reset. The vendor port list is read from the
# yosys installation.
READ_VALID_BUILD := ../build/shell/formal
READ_VALID_SOURCES := read_valid.sby read_valid_check.sv ../rtl/shell/shell.sv ../rtl/shell/clock_reset.sv \
                      ../rtl/common/reset_sync.sv ../rtl/common/reset_sync_full.sv ../rtl/common/reset_copy.sv
.PHONY: read_valid
all: read_valid
read_valid: export YOSYS_DATA := $(shell yosys-config --datdir)
read_valid: $(READ_VALID_SOURCES)
	$(call sby_tasks,$(READ_VALID_BUILD),read_valid.sby,prove bmc cover)

# read_valid.sby must fail on each planted fault: 1 the next value of
# core_sdram_reset left out of the clear of the valid (a failed assertion of
# the BMC run, which gives the trace, because the witness of a failed PDR run
# does not convert with free clocks), 2 sdram_reset taken by the group register
# without its own register, 3 that register set by sdram_reset without a clock
# (both found by the structure check of the script). The faults are
# planted in a copy of the shell sources.
READ_VALID_FAULTS := 1 2 3
READ_VALID_FILE_1 := shell.sv
READ_VALID_PLANT_1 := s/ || core_sdram_reset_next) mem_read_data_valid <= 1'b0;/) mem_read_data_valid <= 1'b0;/
READ_VALID_FILE_2 := clock_reset.sv
READ_VALID_PLANT_2 := s/core_sdram_reset_next = group_sdram || sdram_reset_q;/core_sdram_reset_next = group_sdram || sdram_reset;/
READ_VALID_FILE_3 := clock_reset.sv
READ_VALID_PLANT_3 := /^    sdram_reset_q <= sdram_reset;$$/d;s/^  logic sdram_reset_q;$$/&\n  always_ff @(posedge sdram_clk or posedge sdram_reset) if (sdram_reset) sdram_reset_q <= 1'b1; else sdram_reset_q <= 1'b0;/
.PHONY: read_valid_faults
all: read_valid_faults
read_valid_faults: export YOSYS_DATA := $(shell yosys-config --datdir)
read_valid_faults: $(READ_VALID_SOURCES)
	@for fault in $(READ_VALID_FAULTS); do \
	  dir=$(abspath $(READ_VALID_BUILD))/fault$$fault; \
	  case $$fault in \
	    1) file=$(READ_VALID_FILE_1); plant="$(READ_VALID_PLANT_1)";; \
	    2) file=$(READ_VALID_FILE_2); plant="$(READ_VALID_PLANT_2)";; \
	    3) file=$(READ_VALID_FILE_3); plant="$(READ_VALID_PLANT_3)";; \
	  esac; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r ../rtl/shell $$dir/shell && \
	  sed "$$plant" ../rtl/shell/$$file > $$dir/shell/$$file && \
	  ! cmp -s ../rtl/shell/$$file $$dir/shell/$$file && \
	  sed -e "s#^\.\./rtl/shell#$$dir/shell#" -e "s#^\.\./#$(abspath ..)/#" \
	    -e "s#^read_valid_check\.sv#$(CURDIR)/read_valid_check.sv#" read_valid.sby > $$dir/read_valid.sby || exit 1; \
	  timeout $(TIME_LIMIT) sby -f -d $$dir/bmc $$dir/read_valid.sby bmc > $$dir/bmc.log 2>&1; status=$$?; \
	  if [ $$status -eq 2 ] && grep -q "DONE (FAIL" $$dir/bmc.log; then \
	    echo "fault $$fault caught: $$(grep -m1 'failed assertion' $$dir/bmc.log | sed 's/.*failed assertion //')"; \
	  elif [ $$status -ne 0 ] && grep -q "ERROR: Assertion failed: selection" $$dir/bmc/model/design.log; then \
	    echo "fault $$fault caught: $$(grep -m1 'Assertion failed' $$dir/bmc/model/design.log | sed 's/^ERROR: //')"; \
	  else \
	    echo "fault $$fault not caught (exit $$status)"; exit 1; \
	  fi; \
	done
