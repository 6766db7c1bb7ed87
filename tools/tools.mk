THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
LOG_PATTERNS := tools/log_errors.txt

# run_synth LOG
run_synth = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1

# run_synth_modules LOG: the same synthesis with every module kept as a group
# of cells, for the counts by module
SYNTH_MODULES_SCRIPT := tools/synth_modules.tcl
MODULE_CELLS := tools/module_cells.py
run_synth_modules = $(SYNTH) $(SYNTH_MODULES_SCRIPT) > $(1) 2>&1

# synth_summary LOG: cells, registers, area and the estimated slack
synth_summary = grep -E "FLOW-040|^cells|^registers|^area" $(1)

# run_pnr SCRIPT LOG
run_pnr = $(PNR) -threads $(THREADS) -no_splash -no_init -exit -log $(2) $(1) > /dev/null 2>&1

# check_log LOG: fails on the messages listed in LOG_PATTERNS
check_log = tools/check_log.sh $(LOG_PATTERNS) $(1)

# run_equiv NETLIST FOLDER: the proof runs inside FOLDER, which is emptied first
EQUIV_THREADS ?= 4
run_equiv = THREADS=$(EQUIV_THREADS) BUDGET_SECONDS=1200 tools/equiv.sh $(1) $(2)

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version

# OWN CHECKS
CHECK_THREADS := 4
TIMING_LOG_PATTERNS := tools/flat_timing_errors.txt

# run_timing_check SCRIPT LOG: one timing session with the router's timer
run_timing_check = $(PNR) -threads $(CHECK_THREADS) -no_splash -no_init -exit $(1) > $(2) 2>&1

# run_sim_check FILELIST TOP LOG [START]: a four-state run of the simulator, from
# unknown registers, or with START zero or random:N. A random start of the RTL runs
# qm_top in two states. Gate-level netlists run without their specify blocks, and
# their random start draws the state of every flip-flop and latch instead, which
# keeps four states and took 3 s for the bench's latency run against 117 s in two
# states.
sim_start = $(if $(filter zero,$(1)),--x-initial 0 -initreg 0,$(if $(filter random:%,$(1)),--two-state=$(1) --two-state-module qm_top))
gate_sim_start = $(if $(filter zero,$(1)),--x-initial 0 -initreg 0,$(if $(filter random:%,$(1)),-initreg $(1)))
run_sim_check = $(SIM) sim -f $(1) --top $(2) --threads $(CHECK_THREADS) --seed 1 $(call sim_start,$(4)) > $(3) 2>&1
run_gate_sim_check = $(SIM) sim -f $(1) --top $(2) -nospecify --threads $(CHECK_THREADS) --seed 1 $(call gate_sim_start,$(4)) > $(3) 2>&1

# HAND-OFF
SDC_READ_PATTERNS := tools/sdc_read_errors.txt
SDC_READ_ALLOWED := tools/sdc_read_allowed.txt

# check_sdc_read LOG: fails on any error or timer warning in the part of a
# session's log after the SDC began to be read, but for the warnings that the
# level's own constraints give as well
check_sdc_read = grep -v -E -f $(SDC_READ_ALLOWED) $(1) > $(1:.log=.judged.log); \
  tools/check_log.sh $(SDC_READ_PATTERNS) $(1:.log=.judged.log)

# run_equiv_netlists FOLDER CANDIDATE GOLDEN_FILES: a netlist against another
# written from the same layout, in FOLDER, which is emptied first; TOP, CLOCKS
# and LIBRARIES (a file listing the Liberty files) come from the caller
run_equiv_netlists = THREADS=$(THREADS) BUDGET_SECONDS=1800 tools/equiv_netlists.sh $(1) $(2) $(3)

