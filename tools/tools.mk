# Tool commands

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)
PNR_RUN = laypnr -exit -no_splash -threads $(THREADS)
