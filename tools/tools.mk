# SYNTHESIS
# gatesyn runs tools/synth.tcl with the output folder, the SDC, a file of RTL sources, one a line, and the top.
SYNTH_SCRIPT = tools/synth.tcl
SYNTHESIZE = gatesyn $(SYNTH_SCRIPT)

# LAYOUT
# laypnr takes OpenROAD's commands; -exit ends the session after the script.
LAYOUT = laypnr -exit
# Procedures that hold laypnr's own options, sourced by the layout stages that use them.
LAYOUT_HOOKS = tools/layout_hooks.tcl
ECO_HOOKS = tools/eco_hooks.tcl

# GDS
# KLayout's Python streams the routed DEF with the kit's cell layouts.
MERGE_GDS = $(PYTHON_EXE) scripts/merge_gds.py

# OPEN TIMER
# OpenSTA alone reads the hand-off SDC, apart from the layout tool that wrote it.
TIMER = sta -no_init -no_splash -threads 4 -exit

# PICTURES
# laypnr draws nothing, so OpenROAD's own viewer renders the DEF without a display.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit

# EQUIVALENCE
# tclsh tools/eqcheck.tcl BUILD_FOLDER SOURCES NETLIST TOP: gatesyn writes the reference, eqcheck proves NETLIST.
EQUIVALENCE = tclsh tools/eqcheck.tcl

# SIGN-OFF
SIGNOFF = signoff

# SIMULATION
# poppy sim compiles and runs at once, in four states, with the cells' timing off. Threads are pinned so that runs
# repeat.
SIMULATE = poppy sim -nospecify --threads 4 --build-threads 4
# The text of poppy's line for each failed assertion, which the cross check counts.
SIMULATE_ASSERTION_FAILED = assertion failed

# NETLIST COMPARISON
# tclsh tools/eqcheck_netlists.tcl WORK GOLDEN CANDIDATE: eqcheck compares two gate netlists register by register.
COMPARE_NETLISTS = tclsh tools/eqcheck_netlists.tcl
