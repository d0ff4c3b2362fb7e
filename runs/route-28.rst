route-28: stopped at the route step's overflow record
======================================================

Commit 7e3de2c: route-27 with release 1.2's pins restored, the root and gates
at 0.85 of the centre region, 750 um clock stages (cts-05) and the APB clock
given to one island. Its tree step's latest tap was 4.036 ns, and the tree
step's global route was 5 gcell edges short (place-17, V).

The route step stopped after its first global route::

    Error: route.tcl, 48 no GRT-9012 line in build/odusar/route/log.txt, so the overflow cannot be read

The line was in the log afterwards, ahead of the hook's own line: the
router's output reaches the log through a pipe, and the hook read the log
before the line was written. Running the router line buffered did not cure
it (the next layout stopped the same way), so the overflow is now read after
the step from its whole log (``make route_overflow``), at the step's own
markers ahead and behind the repairs. The hook's refusal to take a missing
line as no overflow is what caught it.
