The control unit is split by clock. The AHB-Lite slave (``dpd_ahb_slave``) runs on ``hclk`` and holds its half of the bridge. Everything else runs on ``clk``: the other half of the bridge, the registers, the window decode and the muxes into the units (``dpd_control``), and the sequencer (``dpd_sequencer``). ``dpd_reset`` derives the two ``clk`` resets. Only the request and the acknowledge of the bridge, the interrupt level and the two reset inputs pass through synchronisers (``dpd_sync``, two stages).

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - resets
   * - ``rst``
     - ``rst_n`` through ``dpd_sync`` and one distribution register in ``clk``
     - every unit, the registers and the sequencer
   * - ``bridge_rst``
     - ``hresetn`` through one ``hclk`` register and ``dpd_sync`` in ``clk``
     - the ``clk`` half of the bridge only
   * - ``hresetn``
     - the port, used directly as a synchronous reset
     - the ``hclk`` half of the bridge and the slave

Let A be the first rising edge of ``clk`` that samples ``rst_n`` low. The first synchroniser stage takes the low level at A, the second at A + 1, and the distribution register raises ``rst`` at A + 2, so registers are reset from edge A + 3. On release the same three edges apply, and ``rst`` falls after edge R + 2. This gives the dead time of the interface manual, and ``rst`` stays high for exactly as many edges as ``rst_n`` was sampled low. The minimum of 8 cycles is set by the forward path. Its datapath registers have no reset, and 8 edges of ``rst`` with the input register held invalid flush all 8 stages, so no sample taken before the reset reaches ``pd_i`` and ``pd_q``. One edge of ``rst`` is enough for every register that has a reset.

The ``clk`` half of the bridge is reset as well as the ``hclk`` half, so that it starts from a known state after power-up and drops a transfer that it has not yet carried out. In normal operation the handshake alone returns it to idle within about six ``clk`` cycles of ``req`` falling, so the bridge reset decides only whether a write in flight lands, which the interface manual leaves open. Because ``hresetn`` is an input timed on ``hclk``, the crossing is launched from ``hresetn_held``, an ``hclk`` register, and not from the port.

Let H0 be the first ``hclk`` edge that samples ``hresetn`` low, and H1, H2 and so on the edges after it. The latest times below allow one metastable stage in each synchroniser.

.. list-table::
   :header-rows: 1

   * - event
     - latest
   * - ``req`` falls and ``hresetn_held`` takes the low level
     - H0
   * - ``bridge_rst`` rises
     - H0 + 2.8 ns (three ``clk`` periods)
   * - ``ack`` is cleared
     - H0 + 3.8 ns (four ``clk`` periods)
   * - the ``hclk`` synchroniser first takes the low ``ack``
     - H2
   * - ``ack_sync`` is low
     - H4

A reset of N cycles is sampled low at H0 to H(N-1). The slave can take an address phase at HN, and at H(N+1) it raises ``req`` only if the ``ack_sync`` taken at HN is low. This holds for N of 4 or more, and the minimum of 6 cycles in the interface manual leaves two cycles of margin.

On release, ``hresetn_held`` rises at HN and ``bridge_rst`` falls by HN + 2.8 ns. The first request after release rises at H(N+1), and the ``clk`` half acts on it at the third ``clk`` edge after that, no earlier than HN + 4.4 ns. The ``clk`` half is therefore always out of reset when the request reaches it. ``req`` has been low since H0, and no request from before the reset is left in its synchroniser when ``bridge_rst`` falls.

A transfer that is in its data phase at H0 gets no response. A write cut this way may still be carried out by the ``clk`` half before ``bridge_rst`` rises, which is why it may or may not land. A read cut this way has no effect.

Bridge
~~~~~~

The bridge is a four-phase handshake. The ``hclk`` half raises ``req`` with the payload already in registers without reset, and holds the payload until ``req`` has fallen. The ``clk`` half takes the payload into its own registers once the synchronised ``req`` is seen, and raises ``ack`` with the answer held in registers without reset until ``ack`` has fallen. A new request waits until the previous acknowledge has fallen.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - held while
     - content
   * - ``req``
     - ``hclk``
     - 
     - request, through ``dpd_sync`` in ``clk``
   * - ``req_addr[13:2]``, ``req_write``, ``req_wdata[31:0]``
     - ``hclk``
     - ``req`` is high
     - word address, direction and write data
   * - ``ack``
     - ``clk``
     - 
     - acknowledge, through ``dpd_sync`` in ``hclk``
   * - ``ack_rdata[31:0]``, ``ack_error``
     - ``clk``
     - ``ack`` is high
     - read data and the ERROR flag

The slave in ``hclk`` moves through these states. ``ahb_hreadyout`` and ``ahb_hresp`` are registered with the state, and ``ahb_hrdata`` is loaded from ``ack_rdata`` when the acknowledge is taken.

.. list-table::
   :header-rows: 1

   * - state
     - ``ahb_hreadyout``
     - ``ahb_hresp``
     - action
   * - idle
     - 1
     - 0
     - takes an address phase, or refuses a size other than a word or an unaligned address without crossing
   * - take data
     - 0
     - 0
     - loads ``ahb_hwdata`` into ``req_wdata`` and raises ``req`` if ``ack`` is low
   * - wait
     - 0
     - 0
     - raises ``req`` once ``ack`` is low, and lowers it when ``ack`` is seen
   * - done
     - 1
     - 0
     - last cycle of an OKAY, may take the next address phase
   * - first error
     - 0
     - 1
     - first cycle of the ERROR response
   * - last error
     - 1
     - 1
     - last cycle of the ERROR response, may take the next address phase

``ahb_htrans[0]`` is not read, because BUSY is treated as IDLE and SEQ as NONSEQ.

The ``clk`` half takes one cycle to take the payload, one to decode it and one to carry it out, plus one more for the read data of a memory window. The refusals of the interface manual that need ``clk`` state are all made in the decode cycle, against the registers and the sequencer state of that cycle, and a refused transfer is answered at once. In the access cycle the register writes and commands take effect, register read data are loaded, and the window's enable is driven for one cycle. The window's read data are loaded in the following cycle, because the memories return data after the edge that follows the read. A transfer is answered with ERROR if ``rst`` is high in its access or data cycle. Register writes give way to ``rst``, and the window enables are gated by it, so nothing is written while the compute domain is in reset.

Transfers are carried out one at a time and in bus order, so two requests never meet on one register inside the block. The held low half of the 64-bit windows is a single register shared by all of them. A low half written to one window and a high half written to another write the second window with the first one's low half. The held low half has no reset and is kept through both resets.

The forward path's idle port is shared by the table builder and the bridge. The builder owns it while its ``busy`` is high and the bridge otherwise, and the gain window is refused while a pass runs or the builder is busy, so the two never meet. Each other window is also refused while the unit behind it reports activity (``armed`` or ``capturing`` of the capture unit, ``busy`` of the regressor unit or the RLS engine), which covers the cycles in which a unit winds down after an abort.

``irq_level`` is registered in ``clk`` as the OR of ``IRQ_STATUS & IRQ_ENABLE``, and ``irq`` is its copy through ``dpd_sync`` in ``hclk``. ``irq`` follows a change of status one ``clk`` cycle and two to three ``hclk`` cycles later.

Sequencer transitions
~~~~~~~~~~~~~~~~~~~~~

Accepted commands reach the sequencer as one-cycle pulses from the access cycle. The starts of the units (``arm``, ``beam_start``, ``snap_start``, ``p_init``, ``run_start``, ``start``) and ``abort`` are one-cycle pulses from registers. A unit's done, error or ``capturing`` output is not looked at in the cycle of its own start pulse, so a level left from an earlier run cannot end a new one.

.. list-table::
   :header-rows: 1

   * - state
     - entered when
     - left when
     - next
   * - 0 idle
     - reset, a pass or command ends
     - arm, P-init or beam-factor command
     - 1, 9 or 8
   * - 1 armed
     - arm command, capture ``arm`` pulse
     - capture reports ``capturing``, and the bypass bit is recorded
     - 2
   * - 2 capturing
     - capture started
     - capture ``done``, regressor ``snap_start`` pulse
     - 3
   * - 3 snapshots
     - capture done
     - regressor ``snap_done``, RLS ``run_start`` pulse with the snapshot count
     - 4
   * - 4 RLS
     - snapshots written
     - RLS ``run_done``, builder ``start`` pulse
     - 6
   * - 6 table build
     - RLS run done
     - builder ``swap``
     - 0, with ``IRQ_STATUS[0]``
   * - 8 beam factors
     - beam-factor command, regressor ``beam_start`` pulse with ``CTRL[1]``
     - regressor ``beam_done``, beam-valid set
     - 0, with ``IRQ_STATUS[2]``
   * - 9 P-init
     - P-init command, RLS ``p_init`` pulse, P-valid cleared
     - RLS ``p_init_done``, P-valid set
     - 0, with ``IRQ_STATUS[2]``

State 5 is never entered, because the RLS engine computes a' and checks it for code 6 before it reports ``run_done``. State 7 is never entered either. The builder's ``swap`` goes straight to the forward path's ``swap`` and to the RLS engine's ``commit`` in the cycle in which the sequencer leaves state 6, and build-valid is set at the same edge. The recorded bypass bit drives ``base_identity`` and ``STATUS[10]``.

A pass ends early in the cases below. When several meet in one cycle, the first in the table wins. A pass that ends early sends ``abort`` to every unit in the next cycle, returns to idle, stores its code and sets ``IRQ_STATUS[1]``.

.. list-table::
   :header-rows: 1

   * - order
     - condition
     - states
     - code
   * - 1
     - abort command
     - any but idle
     - 7
   * - 2
     - capture ``slip``
     - 1, 2
     - 1
   * - 3
     - bypass bit differs from the recorded one
     - 2
     - 8
   * - 4
     - time-out
     - 1, 2
     - 2
   * - 5
     - RLS ``error``, with its ``error_code``
     - 4
     - 3 to 6

An end condition in the cycle of the capture's done wins over it. Codes 3 to 5 also clear P-valid. An abort of a beam-factor or P-init command ends it the same way, with code 7 and ``IRQ_STATUS[1]``. An abort command while idle still sends ``abort`` to the units, and changes no status. An abort that arrives in the cycle of the builder's ``swap`` wins, and the swap and the commit are held back, so ``a`` always matches the active bank. An abort in state 4 clears P-valid whatever the phase of the update, so the outcome does not depend on bus timing. P-valid is also cleared when ``p_writing`` is high in the cycle of any ``abort`` pulse, because the engine then stops with P partly written.

The time-out counter is loaded by the arm command with 1024 T, where T is ``CAPTURE_CFG[31:16]``, and counts down once a cycle in states 1 and 2. A load of 0 disables it. When it reaches 0 the pass ends with code 2, 1024 T + 1 cycles after the arm command reaches the sequencer.

The settings that the units take from the registers (L, first word, stride, count, g, s, mu and e) are copied into holding registers in every cycle that follows an idle cycle of the sequencer, and are held from the second cycle of a pass or command until it ends. No transfer can change a register in the cycle between, so the units see the values that stood at the command. The beam-factor command takes ``CTRL[1]`` into its own register when it starts.
