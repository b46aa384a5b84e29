# ============================================================================
# layout.mk
# Commands for layout scripts, checks and pictures
# ============================================================================

# A Tcl script in the place-and-route program, which also writes DEF and
# timing views, and one in the layout viewer, which draws off screen.
LAYOUT_TCL := $(OPENROAD_EXE) -exit -no_init
VIEWER_TCL := QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit

# The same with the layout's thread count, for steps that use threads.
LAYOUT_TCL_THREADED = $(LAYOUT_TCL) -threads $(LAYOUT_THREADS)

# Extraction at a corner runs in openroad, since laypnr's extractor takes
# one model of the rules as it stands (its adjust_rc is not implemented).
# The hand-off constraints are read back in sta, with no layout database.
EXTRACT_TCL := $(OPENROAD) -no_init -exit -threads 1
TIMING_TCL  := $(STA) -no_init -no_splash -exit -threads 1

# Settings of the view writer, which each level's abstract.tcl sources
# after its database is read.
export VIEW_SETTINGS := tools/view_settings.tcl

# Options of the ORFS flow that only laypnr has. Its tree builder spends
# skew on timing unless -max_skew bounds it; the bound itself is a level's
# setting (CTS_MAX_SKEW in its config.mk), which the flow's make expands.
LAYOUT_FLOW_ARGS := 'CTS_SKEW_ARGS=-max_skew $$(CTS_MAX_SKEW)'
