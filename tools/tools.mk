# SYNTHESIS
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)
SYNC_LIST_RUN = $(SYNTH) tools/synchronizers.tcl

# PLACE AND ROUTE
# The layout tool runs OpenROAD Tcl and writes its own database format, so
# pictures are drawn from the DEF by OpenROAD itself.
PNR          := laypnr
PNR_RUN       = $(PNR) -threads $(THREADS) -exit
# laypnr's own repair settings for the functional ECO (tools/eco_repair.tcl)
export ECO_REPAIR_HOOK := tools/eco_repair.tcl

# PICTURES
VIEWER       := openroad
VIEWER_RUN    = QT_QPA_PLATFORM=offscreen timeout 600 $(VIEWER) -no_init -threads $(THREADS) -exit

# Cells show only at a fine resolution, so the picture is drawn large and
# shrunk for the records.
IMAGE_SHRINK := convert -resize 62% -colors 64

# EXTRACTION AND TIMING
# OpenROAD extracts the views' parasitics and resolves the hand-off
# constraints, as sign-off does; OpenSTA alone stands for the chip top's
# timer, and strace lists the files that it reads.
TIMER           := openroad
TIMER_RUN        = $(TIMER) -no_init -no_splash -threads $(THREADS) -exit
EXTRACT_RUN      = $(TIMER_RUN)
PLAIN_TIMER     := sta
PLAIN_TIMER_RUN  = $(PLAIN_TIMER) -no_init -no_splash -threads $(THREADS) -exit

# SIMULATION AND EQUIVALENCE
SIM          := poppy
EQUIV        := eqcheck

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(VIEWER) -version; $(PLAIN_TIMER) -version; strace -V | head -1

# Every tool that the build, CI and sign-off call.
MACHINE_TOOLS = signoff $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(VIEWER) $(PLAIN_TIMER) verilator yosys klayout strace
