# Tool commands

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)
PNR_RUN = laypnr -exit -no_splash -threads $(THREADS)
EQUIV_RUN = tools/equivalence.sh
EQUIV_BUDGET = 900

# Four-state simulation of a file list, with --gates ahead of it for a netlist
SIM4_RUN = tools/sim4.sh

# Equivalence proof of one mutant of the RTL against the RTL
MUTANT_PROOF_RUN = tools/mutant_proof.sh

# Extraction of routed wires for the timing ECOs and the skew report, in the tool that the sign-off extracts with
# (tools/README.rst says why the router's own extraction does not serve)
EXTRACT_RUN = openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl

# Hold of an ECO round at the fast corner, timed in the tool that the sign-off times with
JUDGE_RUN = openroad -no_splash -no_init -threads 4 -exit flow/hold_judge.tcl
