# Pass length at the workload density
# The bench's workload run on several position sets made like tests/cases/workload.hex with other
# seeds. The sets are generated here, since each is about 700 KB. The bench loads a set from the
# folder it runs in through tests/cases/, so it runs from the project root with a relative path.
# A set whose pass is longer than the sweep fails the bench as a miss; pass_length.py tells that
# apart from a broken run, and either one fails the target.
.PHONY: pass-length pass-length-selftest

PASS_LENGTH_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
PASS_LENGTH_DIR := $(BUILD)/pass_length
PASS_LENGTH_BENCH := $(PASS_LENGTH_DIR)/obj/bench
PASS_LENGTH_CASES := $(shell realpath -m -s --relative-to=$(PROJECT_ROOT)/tests/cases $(PASS_LENGTH_DIR)/cases)
PASS_LENGTH_SETS := $(foreach seed,$(PASS_LENGTH_SEEDS),$(PASS_LENGTH_DIR)/cases/workload_$(seed).hex)
PASS_LENGTH_RUNS := $(foreach seed,$(PASS_LENGTH_SEEDS),$(PASS_LENGTH_DIR)/runs/workload_$(seed).log)

# The sets are named here as well, so that make keeps them as targets rather than intermediates.
pass-length: $(PASS_LENGTH_SETS) $(PASS_LENGTH_RUNS)
	$(PYTHON) -B $(PROJECT_ROOT)/flow/checks/pass_length.py --cases $(PASS_LENGTH_DIR)/cases --runs $(PASS_LENGTH_DIR)/runs \
	  --out $(PASS_LENGTH_DIR)/summary.txt $(PASS_LENGTH_SEEDS)

# position sets
$(PASS_LENGTH_DIR)/cases/workload_%.hex: $(ECO_SOURCE)/applied.stamp
	$(PYTHON) -B $(ECO_SOURCE)/tb/gen_cases.py --workload $* --out $(@D) || { rm -f $@; exit 1; }

# bench, built as signoff builds it
$(PASS_LENGTH_BENCH): $(ECO_SOURCE)/applied.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(@D) --cc --main --exe --prefix Vbench \
	  --top-module pau_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -I$(ECO_SOURCE)/tb -I$(ECO_SOURCE)/rtl $(ECO_SOURCE)/tests/xprop/ICGx1_ASAP7_75t_R.sv \
	  $(ECO_SOURCE)/rtl/macros/*.sv $(ECO_SOURCE)/rtl/*.sv $(ECO_SOURCE)/tb/pau_tb.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }
	$(MAKE) -s -C $(@D) -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=

# runs
# The exit status goes into the log, so that pass_length.py judges every set, a crash included.
$(PASS_LENGTH_DIR)/runs/workload_%.log: $(PASS_LENGTH_DIR)/cases/workload_%.hex $(PASS_LENGTH_BENCH)
	mkdir -p $(@D)
	cd $(PROJECT_ROOT) && prlimit --fsize=50000000 --core=0 --stack=1000000000 $(PASS_LENGTH_BENCH) \
	  +verilator+seed+1 +test=workload +period_ns=0.909 +case=$(PASS_LENGTH_CASES)/workload_$* > $@.part 2>&1; \
	  echo "exit $$?" >> $@.part
	mv $@.part $@

# The summary on a set that took its sweep length, one that took longer and one whose run crashed.
PASS_LENGTH_SELFTEST := tests/cases/pass_length

pass-length-selftest:
	$(PYTHON) -B flow/checks/pass_length.py --cases $(PASS_LENGTH_SELFTEST) --runs $(PASS_LENGTH_SELFTEST) \
	  --out $(CHECKS_DIR)/pass_length_selftest/pass.txt 1
	$(PYTHON) -B flow/checks/pass_length.py --cases $(PASS_LENGTH_SELFTEST) --runs $(PASS_LENGTH_SELFTEST) \
	  --out $(CHECKS_DIR)/pass_length_selftest/miss.txt 1 10; test $$? -eq 1
	$(PYTHON) -B flow/checks/pass_length.py --cases $(PASS_LENGTH_SELFTEST) --runs $(PASS_LENGTH_SELFTEST) \
	  --out $(CHECKS_DIR)/pass_length_selftest/crash.txt 1 10 3; test $$? -eq 2
	@echo 'pass-length-selftest PASS: a set at its sweep length passes, a longer pass is a miss, a crashed run fails'
