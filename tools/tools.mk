# Tools of the flow. The Makefile calls them only through these names.

# Synthesis: gatesyn runs the script with the environment of the synth target
SYNTHESIS := gatesyn
synthesize = $(SYNTHESIS) tools/synth.tcl

# Place and route: laypnr runs the OpenROAD scripts of flow/
LAYOUT := laypnr -exit -no_splash
layout = $(LAYOUT) $(1)

# Simulation and equivalence
SIMULATOR := poppy
EQUIVALENCE := eqcheck
equivalence = tools/equivalence.sh

# Versions, for the logs
tool_versions = $(SYNTHESIS) --version; laypnr -version; $(EQUIVALENCE) --version

# Synthesis of a functional ECO's patch module alone
synthesize_patch = $(SYNTHESIS) tools/synth_patch.tcl
