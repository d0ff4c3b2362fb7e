route-33: stopped at the route step's first global route
=========================================================

Commit 600f845: route-32 with three trunk stages of 480 um again (cts-06 J),
and the ECO step's second trim free to set either way a branch that the first
trim edited. Built by ``make gds`` at 8 threads. The tree step's balance
target was 4.025 ns. The route step stopped at its first global route, 38
gcell edges short of free tracks (7,030 tracks over 115%), with the router's
own overflow left (GRT-0116)::

    [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill, up to 141% near (1863.0, 979.8) um. With 7030 tracks over 115% and 38 gcell edges short of free tracks ...
    [ERROR GRT-0116] Global routing finished with congestion.

The tree step still moved the held cells back after legalisation, as in
route-32. cts-06 H4 legalises again from the start with them held, and its
first global route (probe, congestion allowed) was 19 edges short. route-34
is built from that.
