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
