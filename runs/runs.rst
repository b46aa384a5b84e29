==============================================================================
Tacna-CIE runs
==============================================================================

.. Table of implementation runs

Each row is one run of the flow. WNS and TNS are setup slack at the slow
corner in mode func, hold is the worst hold slack at the fast corner, and
overflow is the global router's total overflow. A dash marks a figure that
the stage does not give. Runs that decided something have a record in this
folder, named after the run.

.. table:: Table 1. Runs

   ======================  =========  ===========  ==========  =========  ========  ========  ==========  ============
   Run                     Level      Stage        WNS (ns)    TNS (ns)   Hold (ns) Overflow  DRC         Area (um2)
   ======================  =========  ===========  ==========  =========  ========  ========  ==========  ============
   ======================  =========  ===========  ==========  =========  ========  ========  ==========  ============
