.. ===========================================================================
.. runs.rst : table of layout and sign-off runs
.. ===========================================================================

====
Runs
====

Every run that decided something is listed below, with the stage it reached.
Slacks are at the slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns
setup uncertainty. Overflow is the global-route estimate. Cells are placed
instances, macros included.

=====  =======  =========  ========  ========  ========  ==============  =====  ===============  ======
Run    Commit   Stage      WNS (ns)  TNS (ns)  Hold      Overflow        DRC    Area (um2)       Cells
=====  =======  =========  ========  ========  ========  ==============  =====  ===============  ======
r01    4665f3c  placement  +0.631    0.000     not run   8% of die,      n/a    2,196,643        35,658
                                                         peak 235%
=====  =======  =========  ========  ========  ========  ==============  =====  ===============  ======

The records are:

* ``r01_trial_placement.rst``: first full-size synthesis, LANES, and the
  trial placement on the designed floorplan.
