# Tool commands of the project's own checks

# Poppy runs in four states from an all-X start unless told otherwise.
# The scripts fill in the file list and the top, and add their plusargs.
CHECKS_SIM = poppy sim -f {files} --top {top} --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)

# Write the netlist of a layout with the layout tool
CHECKS_NETLIST_WRITER = $(LAYOUT_TOOL) -exit -no_splash -threads $(CHECKS_THREADS)

# Time the clock tree in the layout tool, one corner and mode a run.
# The stock openroad disables the clock gates' CLK to GCLK arcs while scan_en is held at 1,
# so in shift mode it finds no clock behind any root gate.
CHECKS_TIMER = $(LAYOUT_TOOL) -exit -no_splash -threads 1
