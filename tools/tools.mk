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

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version
