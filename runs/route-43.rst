route-43: release 1.4, with the east pins on the die edge
==========================================================

.. image:: route-43.png
   :width: 400

Commit cad19d6, built by ``make gds`` at 4 threads on 26 December from
route-42's synthesis, floorplan and grid. CI on a fresh clone of 0a3f7fb
(route-42's inputs) had failed the floorplan check on the placed design:

.. code-block:: text

   FAIL: pin fab_tx_valid is on the inside side, not right
   ...
   floorplan check: 276 failures

The placement restores the frozen pins at release 1.2's coordinates, and the
floorplan sizes the die from the cell area, so on the repaired RTL's 2.30 um
wider die the 276 pins of the east edge stood 2.30 um inside it. No sign-off
check reads that. The place step now moves pins within 5 um of the east or
north edge onto it after placement, so the cells keep route-42's places; on
route-42's placed database the floorplan check then passed. The tree step,
route and ECO step ran again from there.

Results
-------

RESULTS_43

Route-43 did not run the whole sign-off: route-42, with the same placement
and the pins inside the edge, did (signoff-14).
