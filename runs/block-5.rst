block-5: the same call at the head of the flow
==============================================

``make signoff BUILD=build/block5 NUM_CORES=10 SIGNOFF_ARGS=--record`` in a fresh clone of commit ea26b27, with no build folder, run once to the end: 138.5 minutes, exit status 0. Commit ea26b27 differs from block-4's 3494bfe in the flow only by the hold ECO's count of its new instances, which reruns that stage and those after it.

.. code-block:: text

   SIGNOFF PASS grado_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grado_dpd_vt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The run repeated block-4: the DEF of the finished block is the same line for line, ``runs/signoff.csv`` was rewritten with the same figures, and the block report and the leakage report of the ECO are the same. The two GDS files differ in 1,360 bytes, which were not examined; the DEF that each was streamed from is the same. The hold ECO now prints ``477 cells added or resized, 477 of them added`` and ``hold buffers added: 477``. As in block-4, the lock check was not applicable in the clone, which has no copy of the specification's limits beside it.

The figures are those of block-4; its record gives them.
