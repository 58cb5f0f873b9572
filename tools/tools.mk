# Tool commands

THREADS ?= 8

SYNTH_SCRIPT = tools/synth.tcl
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

LAYOUT = laypnr
LAYOUT_RUN = $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit
VIEW_RUN = $(LAYOUT) -threads 1 -no_init -no_splash -exit

EQUIV = eqcheck
EQUIV_REF = gatesyn ref --threads $(THREADS)
EQUIV_JOB = tools/eqcheck_job.sh
EQUIV_WALL_S = 1800

PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit
