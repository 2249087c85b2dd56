full-7: main's flow to the end, with the record renewed
=======================================================

``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` in a clone of main at commit d893a89, the tree stage of full-6 with the hold ECO's retry. Synthesis, floorplan and placement were taken from full-6's build folder (the stages' hashes are of their inputs' content, so make reran from the tree stage). It ran beside the first call of run release-1.1 and took 3 hours 32 minutes from the tree stage to the end of the second sign-off run.

Its tree stage read the figures of full-6 (311.0 / 340.7 / 371.0 ps at SS, a spread of 60.1 ps, 540 hold buffers), and its hold ECO stopped at the same pin without an access point (``DRT-1231``, 26,228 markers after the retry's first pass, none at the end). The finished block's DEF (``6_final.def``) is the same, line for line, as that of the first release call at 8 threads from an empty build folder, so the flow gave the same layout at 6 and 8 threads and from copied or rebuilt placement.

.. code-block:: text

   SIGNOFF PASS grado_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grado_dpd_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock check of ``grado_dpd`` had nothing to compare, because the clone was not beside the specification's limits when that run started; they were placed beside it before the run of ``grado_dpd_vt``, whose lock check passed. The record check writes rather than compares under ``--record``. The run renewed ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - full-5
     - full-7
   * - setup / hold, ``grado_dpd``
     - +20.04 / +10.88 ps
     - +20.90 / +9.84 ps
   * - setup / hold, ``grado_dpd_vt``
     - +20.59 / +10.92 ps
     - +22.93 / +10.83 ps
   * - power, ``grado_dpd`` / ``grado_dpd_vt``
     - 75.81 / 75.04 mW
     - 75.77 / 75.00 mW
   * - cell area
     - 12,796.1 um2
     - 12,759.9 um2
   * - wire length
     - 561,640 um
     - 561,717 um

Every other figure, the clock reports and the power by group are those of run record release-1.1.
