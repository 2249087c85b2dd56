Alignment
~~~~~~~~~

Every rule of the capture is stated in port edges, the edges of ``clk`` at which the block takes ``tx_*``, ``obs_*`` and ``cap_trigger``. The transmit sample reaches the capture unit from the forward path's edge-0 register and is registered once more inside the unit. The observation and the trigger are registered at the port and then once more, so that all three meet in one register stage, one edge after the port edge, and are processed together.

``arm`` and ``abort`` come from the sequencer. Either of them, when it is high at edge a, applies to the trigger, transmit sample and observation taken at port edge a and later. The loop delay L is read from ``CAPTURE_CFG`` when the arm takes effect and is held for the capture.

Trigger
~~~~~~~

A trigger is a rising edge of ``cap_trigger``: a port edge at which the input is high and was low at the previous port edge. The level before the first edge taken after a compute reset counts as low. A pulse of any length is therefore one trigger, and a level that is already high when the capture is armed is not a trigger until it falls and rises again.

The first trigger while armed is accepted. Every other trigger, whether the unit is idle or capturing, increments ``TRIGGER_IGNORED``. A trigger at the port edge of the last observation counts as one taken while capturing. The count saturates at 0xFFFF and is cleared only by the compute reset.

Marking
~~~~~~~

Each transmit sample carries a gap flag through the alignment stage. The flag is set when the sample is valid and ``tx_valid`` was low at the previous port edge. It is formed at every port edge in every state, so a gap just before the arm or the trigger counts, and ``tx_valid`` before the first port edge after a compute reset counts as low.

From the port edge that takes the trigger on, until a sample is marked, a sample is marked if its gap flag is set. No other sample is marked, so a capture whose transmit stream has no gap stays in the capturing state until the sequencer's time-out or an abort ends it.

Pairing
~~~~~~~

While the capture is armed or capturing, every valid transmit sample is written into a 64-entry circular buffer. Once the marked sample has been written, the unit counts the unpaired samples in the buffer. At each port edge the transmit sample, if one is valid, enters the buffer first, and then the observation, if one is valid and pairing has begun, takes the oldest unpaired sample. With L = 0 an observation can therefore pair with the transmit sample taken at the same edge. Observations taken after the trigger but before edge t0 + L are discarded.

The capture slips when an observation finds no unpaired transmit sample, or when more than 64 transmit samples are unpaired after an edge. Because the new sample is counted before the observation of the same edge pairs, a 65th sample that arrives together with a pairing observation does not slip.

Every observation arrives within L + 1 edges of its sample, and the observation of the sample taken at edge e - L - 1 is paired at edge e at the latest. At most L + 1 samples are therefore unpaired after any edge, and the 64 entries hold the largest loop delay of 63 cycles.

Each pair is written to the capture memory as one word (layout in the interface manual), words 0 to 255 in order. A word is written into the memory at edge p + 3, where p is the port edge that took its observation.

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``armed``
     - armed and waiting for the trigger
   * - ``capturing``
     - trigger accepted, until the last observation is paired or the capture slips
   * - ``done``
     - high for one cycle after edge p + 3, where p is the port edge of the observation of word 255
   * - ``slip``
     - high for one cycle after edge p + 2, where p is the port edge at which the capture slipped
   * - ``trigger_ignored``
     - the ``TRIGGER_IGNORED`` count

An abort returns the unit to idle without ``done`` or ``slip``. A capture that completes or slips at the port edge just before the abort takes effect still reports it, and its last word can reach the memory up to two edges after the abort is taken. An arm while armed or capturing restarts the capture.

Memory access
~~~~~~~~~~~~~

The capture unit holds the capture memory (``u_capture_mem``). A capture write has priority, then a read by the regressor unit, then the bridge. The sequencer gives the memory to one of them at a time, so they never meet. ``mem_rdata`` is the macro output for either reader and is valid after the edge that follows the read.

Clocking
~~~~~~~~

Each buffer entry has its own clock gate, enabled only when a sample is written into that entry, so the buffer is stopped while the unit is idle and needs no hold multiplexers. The read and write positions are kept one-hot, so that no pointer bit drives the whole read multiplexer. The port, alignment and control registers run on the free clock, because a trigger must be counted while the unit is idle.
