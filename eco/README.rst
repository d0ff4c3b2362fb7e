ECO patches
===========

Each patch here is a functional change for the metal-only ECO stage, applied
by make to a copy of the sources under ``build/eco/NAME/src``; ``rtl/`` and
``tb/`` stay as the base has them. The *Tukums-ODUSAR metal-only ECO*
describes the stage, and ``eco.mk`` holds its make rules.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - patch
     - change
     - bench
   * - ``a.patch``
     - rehearsal: ``RX_JC_ERRORS`` of every path counts only frames whose
       ``Cm`` failed its CRC-8 or range check; a ``Cn`` CRC-5 failure is no
       longer counted (``jc_error_q`` of ``gmp_demapper``, all eight paths)
     - the source stops counting its ``Cn`` faults, so ``line_errors``
       checks that paths 3 and 7 count none
   * - ``b.patch``
     - rehearsal: ``LINE_STATUS`` bit 1 is set by each receive frame error
       and cleared by the read that returns it, on the ungated core clock
       (``frame_error_seen`` of ``status``)
     - ``idle`` drops a frame pulse with every regional gate off, then reads
       the bit set, reads it cleared, and checks that the gates stayed off

The rehearsals are not released: ``make eco_rehearsals`` runs both, and
``make signoff`` applies neither. Both were written for the RTL and layout of
release 1.3.1 and run at its commit, f2bcb28 (tag ``v1.3.1``). Release 1.4
changed the RTL and was laid out anew, so on later commits ``a.patch`` no
longer applies to ``gmp_demapper`` and neither rehearsal has been run.
