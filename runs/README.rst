.. ============================================================================
.. README.rst: table of runs and their records
.. ============================================================================

=====
Runs
=====

``runs.csv`` holds one row for each run: the stage reached, setup WNS and TNS, hold WNS,
global-route gcell edges short, router violations, standard-cell area, utilization and
cell count. Runs r01 to r22 and c01 to c06 were made on the working tree while the units
were being integrated, so their commit column names the last commit of the top level and
their note gives the time of the RTL they used. Run r23 and later are ``make ci`` on the
commit named, except r39 to r44 with their trials and partial sign-offs (c08, c09, e02, e03,
t01 to t04), which ran on the working tree between commit 8f05908, which their commit column
names, and commit 0bc9319, which holds the flow that they led to.

Each run that decided something has a record here, named after the run. A record gives the
cause, the fix that followed, report lines, and the figures before and after.
