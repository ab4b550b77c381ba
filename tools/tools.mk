# How each flow step calls its tool

# Synthesis
SYNTH_TOOL := gatesyn
RUN_SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Floorplan, power grid, scan swap and placement
LAYOUT_TOOL := laypnr
RUN_LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

# Hold repair of the ECO stage pads only the ends under its aim. Without
# this option the layout tool also pads the ends that meet the aim narrowly,
# which at the lane added 1,073 buffers for one end under its aim.
ECO_HOLD_OPTIONS := -hold_missed_only

# The layout tool's own settings of a level, which detailed placement
# sources before its repair
LAYOUT_SETTINGS = $(wildcard tools/layout_$(LEVEL).tcl)
export LAYOUT_SETTINGS

# Equivalence of the last placed netlist with the RTL
RUN_EQUIVALENCE = tools/equivalence.sh

# Versions as the tools print them
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; eqcheck --version
