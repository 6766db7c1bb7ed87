THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
LOG_PATTERNS := tools/log_errors.txt

# run_synth LOG
run_synth = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1

# synth_summary LOG: cells, registers, area and the estimated slack
synth_summary = grep -E "FLOW-040|^cells|^registers|^area" $(1)

# run_pnr SCRIPT LOG
run_pnr = $(PNR) -threads $(THREADS) -no_splash -no_init -exit -log $(2) $(1) > /dev/null 2>&1

# check_log LOG: fails on the messages listed in LOG_PATTERNS
check_log = tools/check_log.sh $(LOG_PATTERNS) $(1)

# run_equiv NETLIST FOLDER: the proof runs inside FOLDER, which is emptied first
run_equiv = THREADS=4 BUDGET_SECONDS=1200 tools/equiv.sh $(1) $(2)

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version

# OWN CHECKS
CHECK_THREADS := 4
TIMING_LOG_PATTERNS := tools/flat_timing_errors.txt

# run_timing_check SCRIPT LOG: one timing session with the router's timer
run_timing_check = $(PNR) -threads $(CHECK_THREADS) -no_splash -no_init -exit $(1) > $(2) 2>&1

# run_sim_check FILELIST TOP LOG: a four-state run of the simulator; gate-level
# netlists run without their specify blocks
run_sim_check = $(SIM) sim -f $(1) --top $(2) --threads $(CHECK_THREADS) --seed 1 > $(3) 2>&1
run_gate_sim_check = $(SIM) sim -f $(1) --top $(2) -nospecify --threads $(CHECK_THREADS) --seed 1 > $(3) 2>&1

# run_zero_sim_check FILELIST TOP LOG: the same with every register starting at 0, for the bench,
# whose repair and failure runs fail from unknown starts in four states
run_zero_sim_check = $(SIM) sim -f $(1) --top $(2) --threads $(CHECK_THREADS) --seed 1 --x-initial 0 > $(3) 2>&1
