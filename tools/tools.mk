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

# PICTURES
VIEWER       := openroad
VIEWER_RUN    = QT_QPA_PLATFORM=offscreen timeout 600 $(VIEWER) -no_init -threads $(THREADS) -exit

# Cells show only at a fine resolution, so the picture is drawn large and
# shrunk for the records.
IMAGE_SHRINK := convert -resize 62% -colors 64

# SIMULATION AND EQUIVALENCE
SIM          := poppy
EQUIV        := eqcheck

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(VIEWER) -version

# Every tool that the build, CI and sign-off call.
MACHINE_TOOLS = signoff $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(VIEWER) verilator yosys klayout
