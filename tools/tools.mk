# SETTINGS
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4

# Synthesis: $(call synth_run,BLOCK,OUT_DIR,SDC,SOURCES)
synth_run = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# Layout step: $(call pnr_run,SCRIPT,LOG)
pnr_run = laypnr -threads $(PNR_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
	|| { tail -30 $(2); exit 1; }; $(call pnr_log_check,$(2))

# Elaboration only, for checks on the RTL: $(call elaborate,TOP,OUT_FILE,SOURCES)
elaborate = gatesyn elab --top $(1) -o $(2) $(3)

# A constraint that names nothing is only a warning in the timer, so the log is held to it here.
pnr_log_check = ! grep -E '^\[(ERROR|WARNING) STA-(0349|0350|0351|0352|0353|0363|0366|0367|0471)\]' $(1) \
	|| { echo "$(1): a constraint names an object that does not exist"; exit 1; }

TOOL_COMMANDS = gatesyn laypnr eqcheck poppy
TOOL_VERSIONS = $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1)

include tools/eqcheck.mk
include tools/poppy.mk
