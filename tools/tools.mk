# Tool commands of the flow. The Makefile calls these and names no tool itself.

# synthesis: words are top, file list, constraints, netlist, report folder, threads
SYNTHESIS = gatesyn tools/synth.tcl

# the router runs every layout stage as a script
ROUTER = laypnr -exit

# versions for the run records
TOOL_VERSIONS = gatesyn --version; laypnr -version; openroad -version; klayout -v
