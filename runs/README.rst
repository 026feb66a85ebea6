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
names, and commit 0bc9319, which holds the flow that they led to. Trials f10 to f12, c10
to c11h, r51 to r55 ran on the working tree around the commit that their row names and say
so in their note; the gcell column of f10 to f12 counts the gcell edges over the derated
capacity, which on this machine reads far higher than in the earlier runs. Runs r57, r59
and r60 and the sign-offs s06 and s07 were made from clean clones with an empty build.
Records d05 and m01 hold the probe of the rtl check and the mutant benches. Runs r69, r70, c14a
and c14b were built from the placement or clock stage on the scan databases of r67 and r68,
on the working tree of commit 988f845 (c14a and c14b with the changes that their notes
give); runs r71, r72 and s12 were made from a clean clone of commit 4d1cf35 with an empty
build. Trials r73 to r82 ran the ECO stage, or the route and ECO stages, on the databases
of r71 and r72 with the working tree's files, whose commit their row names (r81 and r82
with the files of that commit); runs r83, r84 and the sign-offs that follow them were made
from a clean clone of commit 0eb4efc with an empty build (s13 and s15 with ``--record``,
s16 and s17 with ``--release``). Profile g01 and probe g02 used the final revision's
gate-level model of s15 and the netlists of r84, and the mutant answers of run m02 ran on
the working tree of commit 641f37c. Probe g03 used sign-off's gate-level model of s15.
Trials c15a to c15e ran the clock stage on r84's placement with the working tree after
commit 5437c11. Runs r85 to r89 were built in the working build from the placements of r83
and r84, from the clock stage on (r89 from the ECO stage, on r87's route), with the files
of the commit that their row names; the sign-offs s18 and s19 judged r88 and r89 there. Run
b01 and runs r90 and r91 ran on the working tree after commit 3384c22, with the first form
of the decoder's load; r91's floorplan change followed in commit 5942805. Run r92 ran on
commit e478bf4 with the load of c875a5b, and run r93 on the working tree after commit
bde2531 with the second form of the load and the clamped mode index, which commit abfa427
holds. Runs r94 and r95 were made from a clean clone of commit 38ee257 with an empty build;
trials r96 and r97 ran the route and ECO stages of commit 7a549a3's route script (with a
margin of 0.10 ns) on their tree databases in scratch folders. Runs r98 and r99 were made
from a clean clone of commit 7a549a3, and trials r100 to r103 ran the tree, route and ECO
stages of the working tree after that commit on their placements in scratch folders (r102
and r103 with the leaf pads of commit e1c5fb4). Runs r104 and r105 were made from a clean
clone of commit e1c5fb4 with an empty build, and the sign-offs s20 and s21 judged them
there. Runs r106 and r107 are the final revision's slew and load rounds on sign-off's
extraction, made in the same build by ``make signoff_eco`` of commits a1e8d4b (r106) and
10671e6 (r107), and sign-off s22 judged r107 there (``runs/s20_signoff.rst``). Run b02
built the bench in the working tree after commit 4e6551e, and the RTL of commit 152c661 in
a worktree of it. Trials c16a to c16f ran the tree stage, and c16b, c16e and c16f also the
route stage, of the working tree after commit 152c661 on fresh placements of that commit in
a worktree. Runs r108 and r109 were made from a clean clone of commit 159f281 with an empty
build; the base's slew and load rounds 6 and 7 ran after the clone was brought to commit
990b32e, and the sign-offs s23 and s24 judged both layouts there (``runs/s23_signoff.rst``).

Each run that decided something has a record here, named after the run. A record gives the
cause, the fix that followed, report lines, and the figures before and after.
