Grado-DPD interface
===================

This manual describes what is seen at the ports and registers of ``grado_dpd``. It is complete enough to write a testbench from. Formats and arithmetic are defined in the specification, which this manual follows.

Ports
-----

All sample ports are sampled on the rising edge of ``clk``. The AHB-Lite ports and ``irq`` belong to ``hclk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - 
     - west
     - compute clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - compute reset, active low
   * - ``tx_i``, ``tx_q``
     - in
     - 16 each
     - ``clk``
     - west
     - transmit sample, two's complement Q1.15
   * - ``tx_valid``
     - in
     - 1
     - ``clk``
     - west
     - transmit sample valid
   * - ``pd_i``, ``pd_q``
     - out
     - 16 each
     - ``clk``
     - east
     - predistorted sample, Q1.15, zero when ``pd_valid`` is low
   * - ``pd_valid``
     - out
     - 1
     - ``clk``
     - east
     - predistorted sample valid
   * - ``obs_i``, ``obs_q``
     - in
     - 16 each
     - ``clk``
     - south
     - observation sample from the far-field probe, Q1.15
   * - ``obs_valid``
     - in
     - 1
     - ``clk``
     - south
     - observation sample valid
   * - ``cap_trigger``
     - in
     - 1
     - ``clk``
     - north
     - capture trigger from the radio timing unit, one cycle or longer
   * - ``hclk``
     - in
     - 1
     - 
     - north
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - north
     - slave select
   * - ``ahb_haddr``
     - in
     - 14
     - ``hclk``
     - north
     - byte address within the 16 KB map
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - north
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - north
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - north
     - transfer size, only word (2) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - north
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - north
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - north
     - slave ready
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - north
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - north
     - OKAY (0) or ERROR (1)
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - north
     - interrupt, high while an enabled status bit is set
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - north
     - scan shift enable, low in service
   * - ``scan_in``
     - in
     - 9
     - shift clock
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - shift clock
     - north
     - scan chain outputs, low in the RTL until the flow stitches the chains

``scan_en`` must be low in service. Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``hclk``.

The figures of this manual hold for ``hclk`` periods of 2.5 ns or more and ``clk`` periods of at most 1,100 ps. The wait states are those at the rated clocks.

Resets
------

``rst_n`` is taken through a two-stage synchroniser and one distribution stage into a synchronous reset of the compute domain. Let R be the first rising edge of ``clk`` at which ``rst_n`` is sampled high. Samples, ``obs_valid`` and ``cap_trigger`` at edges R, R+1 and R+2 are ignored, and the first sample taken is the one at edge R+3. ``pd_valid`` is low from the fourth edge at which ``rst_n`` is sampled low until the first output of a sample taken after release. ``rst_n`` must stay low for at least 8 cycles of ``clk``.

A compute reset returns every register of the compute domain to its reset value: bypass on, gain bank 0 active with no valid build, coefficients at the identity, P-valid, beam-valid and g-valid clear, the sequencer idle, and every status and interrupt bit clear. Memory contents are kept but not trusted. While the compute domain is in reset, the AHB slave answers every transfer with ERROR.

``hresetn`` is used directly as the synchronous reset of the ``hclk`` domain, and its synchronised copy resets the ``clk`` half of the bridge. ``hresetn`` must stay low for at least 6 cycles of ``hclk``. The slave takes an address phase in the first ``hclk`` cycle after release. A fabric reset alone leaves the compute domain running, and the forward path, capture and any pass in progress go on. A write that is in flight when ``hresetn`` asserts may or may not land, and no other register or memory word changes. The two resets may be asserted in either order or together.

AHB-Lite transfers
------------------

The slave takes a transfer in the address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY. Every register and memory lives in the ``clk`` domain, so each transfer crosses the bridge: ``ahb_hreadyout`` is low from the first data-phase cycle until the access has completed in ``clk`` and the answer has returned. At the rated clocks this takes 5 to 8 ``hclk`` cycles, the most for a memory-window read whose address phase is taken in the last data-phase cycle of the transfer before. The next address phase may be presented in the last cycle of the data phase, as AHB-Lite allows.

A transfer ends with the two-cycle ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high) in these cases:

- ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0,
- the address is not in the map below,
- a write to a read-only register, or a read of ``CMD``,
- the memory behind a window is busy, as given for each window,
- a command that is refused, as given under ``CMD``, or a write that clears bypass while no bank holds a complete build,
- the compute domain is in reset.

A transfer that ends with ERROR has no effect, and a read that ends with ERROR returns 0.

Register map
------------

Registers are 32 bits wide. Unused bits read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x47445044
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] bypass, [1] active page of the path table
   * - 0x008
     - ``CMD``
     - WO
     - 
     - [0] arm a pass, [1] abort, [2] initialise P, [3] compute beam factors
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x00000000
     - [3:0] sequencer state, [4] busy, [5] P-valid, [6] beam-valid, [7] g-valid, [8] active gain bank, [9] build-valid, [10] last capture ran in bypass, [15:12] last error code
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0x00000000
     - [0] pass done, [1] pass or command ended with an error, [2] command done
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - same bits as ``IRQ_STATUS``
   * - 0x018
     - ``CAPTURE_CFG``
     - RW
     - 0x00000000
     - [5:0] loop delay L in ``clk`` cycles, [31:16] capture time-out in units of 1024 ``clk`` cycles, 0 for none
   * - 0x01C
     - ``SNAPSHOT_CFG``
     - RW
     - 0x00190102
     - [7:0] first capture word, [15:8] stride, [20:16] snapshot count
   * - 0x020
     - ``RLS_CFG``
     - RW
     - 0x00000406
     - [3:0] s (1 to 15), [7:4] mu (0 to 15), [10:8] delta exponent e (0 to 6)
   * - 0x024
     - ``ERROR_GAIN``
     - RW
     - 0x00000000
     - [31:16] real part of g, [15:0] imaginary part, Q4.12
   * - 0x028
     - ``TRIGGER_IGNORED``
     - RO
     - 0x00000000
     - [15:0] triggers ignored since reset, saturating
   * - 0x02C
     - ``UPDATE_CYCLES``
     - RO
     - 0x00000000
     - [8:0] longest rank-one update completed in the last pass that reached its RLS run, in ``clk`` cycles
   * - 0x030
     - ``SATURATED``
     - RO
     - 0x00000000
     - [15:0] regressor and error components saturated in the last pass that reached its snapshots
   * - 0x040 to 0x054
     - ``BEAM``
     - RO
     - 0
     - b1, b3, b5, real then imaginary part of each, Q6.18 sign-extended to 32 bits
   * - 0x080 to 0x0C4
     - ``COEF``
     - RO
     - identity
     - a(c) for c = 0 to 8, real then imaginary part, Q4.20 sign-extended to 32 bits

The coefficient index is c = 3 j + m, where j = 0, 1, 2 stands for the orders 1, 3 and 5 and m is the memory tap. A bit of ``IRQ_STATUS`` that is set in the cycle in which a write of 1 clears it stays set.

Memory windows
--------------

Each 64-bit memory word takes two 32-bit words of the map: bits [31:0] at the even word address and bits [63:32] at the next. A write to the low half is held in the bridge, and the write to the high half writes the whole word, so software writes the low half first. A read of either half reads the memory.

.. list-table::
   :header-rows: 1

   * - offset
     - memory
     - words
     - busy while
   * - 0x0800 to 0x0FFF
     - capture memory
     - 256 x 64
     - a pass is running
   * - 0x1000 to 0x17FF
     - snapshot memory
     - 256 x 64
     - a pass, a beam-factor command or a P initialisation is running
   * - 0x1800 to 0x19FF
     - idle page of the path table
     - 64 x 64
     - a pass or a beam-factor command is running
   * - 0x1C00 to 0x1FFF
     - matrix memory
     - 128 x 64
     - a pass or a P initialisation is running
   * - 0x2000 to 0x22FF
     - idle bank of the gain tables, tap t at 0x2000 + 0x100 t
     - 3 x 64 x 28
     - a pass is running

A gain-table entry is one 32-bit word holding the real part of the gain in [27:14] and the imaginary part in [13:0], each Q2.12. Writes through this window do not make a bank valid, because only the table builder completes a build.

Memory word layouts
-------------------

.. list-table::
   :header-rows: 1

   * - memory
     - bits [63:32]
     - bits [31:0]
   * - capture, word n
     - ``tx_i`` in [63:48], ``tx_q`` in [47:32] of transmit sample n
     - ``obs_i`` in [31:16], ``obs_q`` in [15:0] of the observation paired with it
   * - snapshot, word 10 j + c
     - real part, sign-extended
     - imaginary part, sign-extended
   * - path table, word 64 page + e
     - weight w_e, real in [63:48], imaginary in [47:32], Q1.15
     - coupling c_e, real in [31:16], imaginary in [15:0], Q1.15
   * - matrix, word of entry (i, j)
     - real part, sign-extended from 30 bits
     - imaginary part, sign-extended from 30 bits

Snapshot j holds the nine regressors (c = 0 to 8, in the coefficient order) and the error sample (c = 9), each 2x18 bits Q3.15. The matrix memory holds the upper triangle of P, row by row: entry (i, j) with i <= j is at word 9 i - i (i - 1) / 2 + j - i, so the 45 entries fill words 0 to 44. P entries are Q8.22.

Commands
--------

A write to ``CMD`` gives one command. Bits [31:4] are ignored, and a write is refused unless exactly one of bits [3:0] is set. A refused command ends with ERROR and has no effect.

.. list-table::
   :header-rows: 1

   * - bit
     - command
     - accepted when
     - effect
   * - 0
     - arm
     - the sequencer is idle, P-valid, beam-valid and g-valid are set, s is at least 1, and ``SNAPSHOT_CFG`` is valid: first word at least 2, stride at least 1, count 1 to 25, and first word + (count - 1) stride at most 255
     - starts a pass (see the specification)
   * - 1
     - abort
     - always
     - returns the sequencer and the adaptation units to idle, with error code 7 and ``IRQ_STATUS[1]`` if a pass or command was running
   * - 2
     - initialise P
     - the sequencer is idle and e is at most 6
     - clears P-valid, writes P = 2^e I, in 45 writes, then sets P-valid and ``IRQ_STATUS[2]``
   * - 3
     - compute beam factors
     - the sequencer is idle
     - clears beam-valid and g-valid, computes b1, b3 and b5 from the active page of the path table, then sets beam-valid and ``IRQ_STATUS[2]``

Software initialises P before every pass. P carried over from a pass grows in the directions that the captures excite weakly, by about 1.5 times a pass at s = 6, and a later pass then ends with code 4.

g-valid is set by a write to ``ERROR_GAIN`` while beam-valid is set. Software reads b1 from ``BEAM`` after the beam-factor command and then writes g = 1 / (G b1), where G is the linear gain of the array. An abort keeps the bypass bit, the active bank, the build-valid flag and the coefficients a. An abort in state 4, while the RLS engine is updating P, clears P-valid. An abort that meets the end of a pass or command either stops it, with code 7, or finds the sequencer already idle and has no effect.

A pass runs on the values of ``CAPTURE_CFG``, ``SNAPSHOT_CFG``, ``RLS_CFG`` and ``ERROR_GAIN`` that stood at its arm command, a P initialisation on the e of its command, and a beam-factor command on the page of its command. A write to these registers while a pass or command runs is accepted and takes effect at the next one.

Sequencer states
----------------

.. list-table::
   :header-rows: 1

   * - code
     - state
   * - 0
     - idle
   * - 1
     - armed, waiting for the trigger
   * - 2
     - capturing
   * - 3
     - computing snapshots
   * - 4
     - updating the coefficients by RLS
   * - 5
     - updating a into the shadow set
   * - 6
     - building tables
   * - 7
     - waiting for the bank swap
   * - 8
     - computing beam factors
   * - 9
     - initialising P

Busy (``STATUS[4]``) is set in every state but idle. States 5 and 7 are never seen in ``STATUS``, because the coefficient update ends within the RLS run and the bank swap takes place in the cycle in which the table build ends, so a pass goes from state 4 to state 6 and from state 6 to idle.

Error codes
-----------

A pass that ends with an error leaves a, the tables and the active bank unchanged, and sets ``IRQ_STATUS[1]``. A pass that ends well sets ``IRQ_STATUS[0]``. The code stays in ``STATUS[15:12]`` until the next pass or command starts, which sets it to 0.

.. list-table::
   :header-rows: 1

   * - code
     - cause
   * - 0
     - none
   * - 1
     - capture slip: an observation came with no transmit sample left to pair, or more than 64 transmit samples were unpaired after an edge
   * - 2
     - capture time-out
   * - 3
     - negative quadratic form phi^T u
   * - 4
     - overflow of s, u, k, xi, d or a P entry in the RLS engine
   * - 5
     - a diagonal entry of P written in the update is not positive
   * - 6
     - overflow of a coefficient in the update of a
   * - 7
     - aborted
   * - 8
     - bypass changed during the capture

An RLS error (codes 3 to 5) also clears P-valid. The matrix memory then holds the entries written before the error and the old values of the rest.
