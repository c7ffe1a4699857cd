# Tools of the flow and their options

THREADS ?= 8

# Synthesis
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_THREADS ?= $(THREADS)
SYNTH_CLOCK_GATING ?= 1
SYNTH_SETUP_MARGIN ?= 0
CLOCK_GATE_CELL ?= sky130_fd_sc_hd__sdlclkp_2
CLOCK_GATE_MIN_BITS ?= 8

# Synthesis of a metal-only patch onto the spare cells
ECO_SYNTH_RUN = gatesyn tools/eco_synth.tcl

# Place and route; a layout script is $(LAYOUT_RUN) SCRIPT LOG
LAYOUT_RUN = laypnr -threads $(THREADS) -no_splash -exit -log

# Pictures, which the place-and-route tool does not draw
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit -log

# Antenna check, which the place-and-route tool's own passes on wires that only met4 joins to their gate
ANTENNA_RUN = openroad -threads 1 -no_splash -exit -log

export SYNTH_THREADS SYNTH_SETUP_MARGIN SYNTH_CLOCK_GATING CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS
