Mitchella-PRX interface
=======================

These notes give what is seen at the ports and registers of ``prx``, with enough detail to verify the block from them.
The receive function itself (framing, CRC, compaction, status) is in the specification (doc/plan.rst).
``L`` is the number of lanes (``LANES``, 8) and lane ``l`` uses bits ``[l*W +: W]`` of each lane bus of width ``W`` a lane.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 0.714 ns
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``lane_valid``
     - L
     - in
     - ``clk``
     - a word is offered on the lane this cycle; never stalled
   * - ``lane_data``
     - 32 L
     - in
     - ``clk``
     - four line bytes, first byte in the top bits
   * - ``lane_path``
     - 8 L
     - in
     - ``clk``
     - path number of the word
   * - ``pkt_valid``
     - L
     - out
     - ``clk``
     - an output word this cycle
   * - ``pkt_data``
     - 32 L
     - out
     - ``clk``
     - packet bytes, first in the top bits, unused bytes zero
   * - ``pkt_path``
     - 8 L
     - out
     - ``clk``
     - path of the word
   * - ``pkt_sop``
     - L
     - out
     - ``clk``
     - first word of a frame
   * - ``pkt_eop``
     - L
     - out
     - ``clk``
     - last word of a frame
   * - ``pkt_bytes``
     - 3 L
     - out
     - ``clk``
     - valid bytes, 0 to 4; 0 only on an end word
   * - ``pkt_status``
     - 3 L
     - out
     - ``clk``
     - on end words: bit 0 FCS error, bit 1 abort, bit 2 length violation; zero otherwise
   * - ``apb_pclk``
     - 1
     - in
     -
     - APB clock, 4.0 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - 1
     - in
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - 12
     - in
     - ``apb_pclk``
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - ``apb_pclk``
     - APB4 controls
   * - ``apb_pwdata``
     - 32
     - in
     - ``apb_pclk``
     - write data
   * - ``apb_pstrb``
     - 4
     - in
     - ``apb_pclk``
     - byte strobes of a write
   * - ``apb_pprot``
     - 3
     - in
     - ``apb_pclk``
     - ignored
   * - ``apb_prdata``
     - 32
     - out
     - ``apb_pclk``
     - read data
   * - ``apb_pready``
     - 1
     - out
     - ``apb_pclk``
     - transfer complete
   * - ``apb_pslverr``
     - 1
     - out
     - ``apb_pclk``
     - transfer error
   * - ``test_mode``
     - 1
     - in
     - static
     - scan mode: bypasses the reset synchronizers
   * - ``test_scan_en``
     - 1
     - in
     - static in ``func``
     - scan shift enable, also the clock gates' test enable; while it is high no bank is enabled or written (ECO 1)
   * - ``test_scan_in``, ``test_scan_out``
     - 2 L + 2 each
     - in, out
     - chain's clock
     - scan chains: ``2l`` and ``2l+1`` for lane ``l``, ``2L`` the shared core logic, ``2L+1`` the APB logic
   * - ``test_bist_en``
     - 1
     - in
     - ``clk``
     - hold high to run memory BIST
   * - ``test_bist_done``, ``test_bist_fail``
     - 1 each
     - out
     - ``clk``
     - BIST finished; a read missed

While ``pkt_valid`` is low, the other ``pkt_`` outputs of the lane hold the last word sent (zero after a core reset).

Every port is registered inside the block. Outputs leave a flip-flop through buffers only. Inputs reach their first flip-flop through buffers only, except ``lane_valid``, which also enables the clock gate of the IN data registers.
In the RTL the scan outputs are driven low; scan chains are stitched after placement.

Resets
------

``rst_n`` and ``apb_presetn`` may fall and rise at any time, and each is taken into its own clock domain by a two-stage synchronizer.
A reset is seen only if a rising edge of its clock samples it low, so a pulse with no rising edge in it is lost.
To be seen whatever its phase, a reset must stay low for at least two cycles of its own clock: 1.428 ns for ``rst_n`` (two ``clk`` cycles) and 8 ns for ``apb_presetn`` (two ``apb_pclk`` cycles).
A shorter pulse may be seen or lost, and the block treats it as one or the other, never as half a reset.
A seen reset acts from the edge at which the synchronizer's second stage first shows the pin low, and is held inside for at least four cycles after the pin rises, whatever the pulse width.
With ``test_mode`` high both resets bypass their synchronizers and act at once, for as long as the pin is low.
After ``apb_presetn``, the APB side leaves reset only once the core side has confirmed it, so while ``clk`` is stopped every APB transfer waits with ``apb_pready`` low.

Lane stream
-----------

The demapper may offer a word on every cycle, on any path, in any order, including one path on consecutive cycles. The lane never stalls.
A word is dropped, with no output and no SRAM access, when its path is disabled, when the lane is disabled, while the core is in reset, and around a pulse of ``test_bist_en`` (see Where requests meet).

Output words of one path leave in their order. Words of different paths on one lane leave in the order that their input words arrived.
For admitted traffic (at most w + 3 output words in every window of w cycles, per lane) no word is lost and each word leaves at most 10 cycles after the input word that supplied its last byte or its closing flag. Beyond that bound the rules of the specification's section on the output queue apply.

APB registers
-------------

The completer registers the APB inputs first, so every transfer has exactly one wait state. ``apb_pready`` is low in the first cycle of the access phase and high in the second, and ``apb_prdata`` and ``apb_pslverr`` are registered and valid with it.
While the APB side is in reset, or still leaving it, ``apb_pready`` is low, so a transfer that starts then waits until the reset has ended and then completes normally.
A write applies the bytes that ``apb_pstrb`` enables. An address that is not in the table reads zero and ends with PSLVERR. Bits outside a register's fields read as zero, and ``CMD_OP`` reads as zero without PSLVERR. A lane setting keeps only the bits of its field. Writes to read-only registers are ignored without error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 31:16 0x5052, 7:0 ``LANES``
   * - 0x004
     - ``STATUS``
     - RO
     - 0 ``busy``, 1 ``core_reset`` (the core is in reset or has not yet confirmed leaving it), 2 ``error`` (the last command had a bad operation, lane or index), 4 ``bist_done``, 5 ``bist_fail`` (they follow ``test_bist_done`` and ``test_bist_fail`` through a synchronizer, so they read 0 once ``test_bist_en`` has fallen; they change in the same cycle as ``BIST_MAP``)
   * - 0x008
     - ``BIST_MAP``
     - RO
     - bit ``2l`` lane ``l`` bank A, bit ``2l+1`` bank B failed; keeps the map until the next BIST ends or a core or APB reset
   * - 0x010
     - ``CMD_TARGET``
     - RW
     - 7:0 path or index, 11:8 lane
   * - 0x014
     - ``CMD_WDATA``
     - RW
     - write data of the command
   * - 0x018
     - ``CMD_OP``
     - WO
     - 2:0 operation; the write starts the command. A write that leaves byte 0 out of ``apb_pstrb`` starts nothing
   * - 0x020 to 0x02C
     - ``RESULT0`` to ``RESULT3``
     - RO
     - result of the last command; ``RESULT0`` holds bits 31:0

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - operation
     - name
     - target
     - write data
     - result
   * - 0
     - path configuration write
     - lane, path
     - 0 ``crc32``, 1 ``descramble``, 3:2 ``max_select``, 4 enable
     - none
   * - 1
     - path context read
     - lane, path
     -
     - 128-bit context in ``RESULT0`` to ``RESULT3``
   * - 2
     - lane setting write
     - lane, index
     - value
     - none
   * - 3
     - lane setting read
     - lane, index
     -
     - value in ``RESULT0``
   * - 4
     - lane counter read
     - lane, index
     -
     - value in ``RESULT0``

.. list-table:: Lane settings (operations 2 and 3)
   :header-rows: 1

   * - index
     - setting
     - reset value
   * - 0
     - lane enable (bit 0)
     - 1
   * - 1
     - minimum length (13:0)
     - 4
   * - 2 to 5
     - maximum length 0 to 3 (13:0)
     - 1600, 4096, 9600, 16383

.. list-table:: Lane counters (operation 4), 32 bits, wrapping, cleared by the core reset
   :header-rows: 1

   * - index
     - counts
   * - 0
     - end words with status zero (good frames)
   * - 1
     - end words with the FCS error bit
   * - 2
     - end words with the abort bit, including those of configuration writes and owed aborts
   * - 3
     - end words with the length-violation bit
   * - 4
     - queue overflows (input words or commands whose words were not pushed)

A write of ``CMD_OP`` starts a command and sets ``busy``. It ends with PSLVERR, and starts nothing, when ``busy`` is already set or ``core_reset`` is 1, and also in the APB cycle before ``core_reset`` first reads 1 after a core reset.
Around a core reset, APB cycles are counted from the first fall of ``apb_pclk`` after the edge of ``rst_n`` (cycle 0) to the setup phase of the transfer. ``core_reset`` reads 1 from cycle 4 after the fall at the latest, and reads 0 again by cycle 7 after the rise or by cycle 8 after the fall, whichever comes later. A ``CMD_OP`` in cycles 0 to 3 after the fall may therefore still be accepted.
A command that was accepted always ends with ``busy`` cleared and its own result in the result registers. If a core reset comes before its result has reached the APB side, ``busy`` stays set, and the command runs again once the core has left reset, with the result of that run, so a core reset abandons no command. The reset clears whatever the command did before it. An APB reset abandons the command in flight (see Where requests meet).
An operation above 4, a lane at or above ``LANES``, or an index outside the tables sets ``error`` when the core takes the command, and the command then completes with no effect and a zero result.
``busy`` clears when the result is in the result registers. A command without a result leaves ``RESULT0`` to ``RESULT3`` at zero. ``CMD_TARGET`` and ``CMD_WDATA`` may be rewritten while ``busy`` is set without effect on the command in flight, which took a copy.
A path command waits in its lane for a cycle with no word at TAG. At line rate (8 words in 9 cycles) that is at most nine cycles; a lane with a word every cycle delays it until a gap.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a word and a command on the same path
     - the command takes the first idle slot after it reaches the lane. Words before that slot are processed with the old context and configuration, and words after it with the new. Which input words fall before the slot is not fixed from the APB side.
   * - consecutive words of one path
     - each word sees the context left by the previous one, at any spacing including the next cycle
   * - a configuration write on a path in mid-frame
     - if a word with ``pkt_sop`` was sent for the frame, a zero-byte end word with abort status is pushed, then the path hunts
   * - a command while ``busy``
     - PSLVERR; the command in flight is unchanged
   * - a command while the core is in reset
     - PSLVERR from cycle 4 after the fall of ``rst_n`` until ``core_reset`` reads 0; a command in cycles 0 to 3 after the fall may be accepted, and then runs after the reset (see Commands)
   * - ``test_bist_en`` against traffic
     - words are dropped from the cycle after ``test_bist_en`` is first sampled high to the cycle after it is first sampled low; path commands wait for as long; lane commands run
   * - ``test_bist_en`` against a path
     - BIST starts on a lane once ``test_bist_en`` has been high for ten cycles, and then clears both tables of that lane, so every path must be configured again. Whether a pulse of nine cycles starts it is free, and a shorter pulse only drops words
   * - ``rst_n`` in mid-traffic
     - words in flight and queued are lost; the output stops; no SRAM is written; after reset every path is disabled, so words in the first cycle after reset are dropped
   * - ``apb_presetn`` in mid-traffic
     - traffic continues unchanged; a command in flight is abandoned and its result dropped; ``busy`` reads 0 afterwards
   * - a reset of either side during a command
     - no command is invented. After ``rst_n`` the command ends with its own result, from a run before the reset or after it; after ``apb_presetn`` it is abandoned
   * - an APB access in the first cycle after ``apb_presetn`` rises
     - it waits with ``apb_pready`` low until the APB side is out of reset, then completes
   * - a command in the first cycle after ``rst_n`` rises
     - PSLVERR while ``core_reset`` is still 1 (at most until cycle 7 after the rise), otherwise accepted, and it runs with its own result
   * - two output words of one lane in one cycle
     - both are queued, in the order of the specification (the word of the frame in progress first)
