place-d: setup repair at placement
==================================

place-c with repair_timing -setup after repair_design. Every clock met its
period at ss with the constraints' derates and uncertainty, the worst path
being the sigma-delta accumulator (u_gmp_mapper.g_path[7].acc[2], +0.96 ns),
and global routing left two gcell edges short of tracks.

The floorplan check on this placement failed on the scan chains: setup repair
had rebuilt logic onto the scan data pins, which are not timed in functional
mode, so that 13 of 16 chains no longer ran from flop to flop:

.. code-block:: text

   FAIL: chain 12 breaks after 83 flops
   FAIL: chain 13 breaks after 564 flops
   FAIL: 16914 scan flops are in no chain

Fix: the chains are stitched after setup repair (place-02 onward), which is
still after the first placement.

.. list-table::
   :header-rows: 1

   * - figure
     - place-c
     - place-d
   * - WNS / TNS (ns)
     - -2.407 / -102.7
     - +0.959 / 0
   * - gcell edges short of tracks
     - 828
     - 2
