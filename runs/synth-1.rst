synth-1: first full-size synthesis
==================================

The first synthesis of the whole RTL, with three memory taps, mapped at SS to LVT cells with the adders left to ABC:

.. code-block:: text

       89859 1.46E+04 cells
       12337  3.6E+03   DFFHQNx1_ASAP7_75t_L
          71   18.633   ICGx1_ASAP7_75t_R
   Chip area for module '\grado_dpd': 14584.178540
     of which used for sequential elements: 3597.469200 (24.67%)

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - synthesis
   * - cells before scan
     - about 39,000
     - 89,859
   * - flip-flops
     - about 9,000
     - 12,337
   * - standard-cell area
     - about 5,200 um2
     - 11,931 um2
   * - core at 56%, macros included
     - about 14,000 um2
     - 26,040 um2

The flip-flops by unit were: RLS engine 4,754 (of which the lane 1,796 and the coefficient store 968), capture 2,410 (the 64-entry transmit buffer alone 2,048), forward path 2,188, regressor unit 1,965, table builder 542, control 372, AHB-Lite slave 90 and the reset synchronisers 5.

The cell count is within the specification's ceiling of 100,000 and the 1.5-times allowance on files.synth, but the area is 2.3 times the plan's. The floorplan follows the synthesised area, so the core grew to about 229 x 115 um instead of 167 x 84 um, and the macro positions, which the script derives from the core, moved with it. The tap count stays at 3, as ten macros need. Whether the area is acceptable against the die cost across four instances is for the architects to decide.
