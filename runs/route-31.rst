route-31: stopped at the route step's first global route
=========================================================

Commit 283db3d: route-30's placement (place-17) with the tree step of cts-06
G. The spare flops join their nearest register's tap, the word gates' leads
stand beside their gates, one trunk inverter drives from the pin to the root,
and every planned cell is held FIRM before legalisation. Built by ``make gds``
at 8 threads. The tree step repeated G's figures: the balance target was
3.882 ns, the branches 3.570 to 3.962 ns, and the gates' clock arrived at
0.975 ns.

The route step stopped at its first global route::

    [WARNING GRT-9012] 13% of the die asks for more than detailed routing can fill, up to 141% near (1863.0, 952.2) um. With 7505 tracks over 115% and 47 gcell edges short of free tracks ...
    [ERROR GRT-0116] Global routing finished with congestion.

It needed 9.14 m of wire against route-30's 8.74 m, and the layers' demand
was 968,452 against 929,422. The tree step's placed wire was 5.55 m against
5.44 m: with every planned cell held, legalisation moved the other cells
instead. cts-06 (H2) holds only the cells that legalisation moves over 25 um.
route-32 is built from that.
