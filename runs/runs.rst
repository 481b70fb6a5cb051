===========================================
Braeburn-LLR runs
===========================================

1. Run table
============

Each run that decided something is listed below with the stage it
reached. Slack is at the SS corner (0.63 V, 100 C) with 5% derates on
cells and nets, 10% on the macros and 40 ps of setup uncertainty, with
ideal clocks before the clock tree. Overflow is from a trial global route.

.. table:: Runs

   ==========  =================  ==========  =========  =========  ========  ===  ==========  ========================
   Run         Stage reached      WNS (ns)    TNS (ns)   Hold (ns)  Overflow  DRC  Cell area   Record
   ==========  =================  ==========  =========  =========  ========  ===  ==========  ========================
   trial-1     global placement   +0.068      0.000      +0.017     0         --   7,723 um2   trial_placement.rst
   ==========  =================  ==========  =========  =========  ========  ===  ==========  ========================

DRC is not run before detailed routing.
