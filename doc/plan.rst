Mitchella-PRX specification
===========================

Mitchella-PRX (``prx``) is the channelized POS/PPP receive engine of a 32-line OC-192 framer.
It takes eight lane streams from the SONET demapper, finds the HDLC-like frames of every path, checks them, and hands compacted 32-bit words to the packet buffer.
The block is one flat level on ASAP7, clocked at 1.4 GHz (``clk``, 0.714 ns), with an APB4 control port on its own 250 MHz clock (``apb_pclk``).
Ports and registers are given in the interface notes (doc/interface.rst). This document is the behaviour, the pipeline, and the floorplan, clock and power plan.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - lanes (``LANES``)
     - 8; accepted range 5 to 10
   * - paths per lane
     - 256 (four OC-192 lines, STS-1 to STS-48c)
   * - input and output word
     - 32 bits, at most one word per lane per cycle
   * - context memories
     - two ``fakeram_256x128`` per lane (banks A and B), 16 in all
   * - latency, input word to output word
     - at most 10 cycles for admitted traffic
   * - throughput
     - 32 bits per cycle a lane, 44.8 Gb/s at 0.714 ns, against 39.8 Gb/s of line
   * - placed cells
     - about 106,000 at eight lanes, as measured after synthesis and placement (run record 008); the estimate of about 82,000 made before synthesis was low

Receive function of one path
----------------------------

We describe the receive of one path as a byte-serial process, as the reference receiver does it (HDLC controller, Rx FCS, the ``fsm_logic`` process).
Every path's output must equal this process, however the paths of a lane interleave.
The model in ``tb/prx_model.sv`` implements it and is the scoreboard of the testbench.

Byte and bit order
~~~~~~~~~~~~~~~~~~

A lane word carries four line bytes. ``lane_data[31:24]`` is the first byte and ``lane_data[7:0]`` the last. Within a byte the most significant bit is first on the line.
Output words use the same order: the first byte of the packet is in ``pkt_data[31:24]``, and a word with fewer than four bytes holds them from the top, with the unused low bytes at zero.

Descrambler
~~~~~~~~~~~

The x^43 + 1 self-synchronous descrambler works on the line bits in their order: each output bit is the received bit XOR the received bit 43 positions earlier.
The context keeps the last 43 received (scrambled) bits, ``history[0]`` being the most recent.
The history is updated by every word of the path, whether the descrambler is on or not. With the descrambler off (configuration bit ``descramble`` at 0) the bytes pass unchanged.
A configuration write clears the history to zero.

Flags, escapes and aborts
~~~~~~~~~~~~~~~~~~~~~~~~~

After descrambling each byte is classified.

- 0x7E is a flag. Every flag closes the frame in progress and opens a new, empty one. A frame with no bytes that is closed gives no output.
- 0x7D is an escape. It is dropped, and the next byte is taken as data XOR 0x20. An escape may be the last byte of a word, and then applies to the first byte of the path's next word (the escape bit of the context).
- An escape followed by a flag is an abort. The frame in progress ends with abort status, and the flag opens a new frame.
- 0x7D 0x7D gives the data byte 0x5D.

A path in hunt discards every byte, escapes included, up to the next flag. The flag opens a new frame and ends the hunt.
A path enters hunt after a configuration write, after an over-length frame, and after a queue overflow.

Frame check
~~~~~~~~~~~

The frame check sequence stays in the frame, and the packet buffer strips it. The CRC covers every data byte of the frame after destuffing, FCS included.

.. list-table::
   :header-rows: 1

   * - configuration
     - polynomial
     - register start
     - good-frame residue
   * - ``crc32`` = 0
     - x^16 + x^12 + x^5 + 1 (0x1021)
     - 0xFFFF
     - 0x1D0F
   * - ``crc32`` = 1
     - x^32 + x^26 + x^23 + x^22 + x^16 + x^12 + x^11 + x^10 + x^8 + x^7 + x^5 + x^4 + x^2 + x + 1 (0x04C11DB7)
     - 0xFFFFFFFF
     - 0xC704DD7B

The register shifts left and takes each byte most significant bit first, as the reference receiver's ``nextCRC16_D8`` does, and a frame is good when the register holds the residue after its last byte.
The transmitter sends the ones' complement of its register, most significant byte first. The CRC-16 residue is the one that the reference receiver tests in its EOF state.
For CRC-16 the residue is held in the low 16 bits of the context's CRC field.

Length
~~~~~~

The length of a frame is its count of data bytes after destuffing, FCS included, held in 14 bits and saturating at 16383.
Each lane has a minimum length and four maximum lengths, and each path selects one maximum by its configuration (``max_select``).

- A frame that closes with a length below the minimum is delivered as usual, with the length-violation status on its last word.
- The maximum is checked at word granularity. The maximum in force at each word applies, so a frame whose length is already above a lowered maximum ends at its next word as if that word had taken it over. When the bytes that an input word adds to a frame take its length above the maximum, the frame ends at that word: those bytes are discarded, the end word carries the bytes already held and the length-violation status, and the path hunts for the next flag. When no byte is held and no word of the frame has been sent, no word is sent at all, since the packet buffer has seen nothing of that frame. A flag later in the same word ends the hunt there.

A maximum of 16383 never ends a frame, since the length saturates.

Compaction
~~~~~~~~~~

Data bytes are packed into output words of four. The context holds a partial word of at most three bytes with its count.

- A word is sent as soon as its fourth byte arrives. The first word sent for a frame carries ``pkt_sop``.
- When a frame closes, its last word carries ``pkt_eop``, the byte count (``pkt_bytes``, 0 to 4) and the status. If the bytes held make a word, it is that word. If the frame's last byte completed a full word in the same input word as the closing flag, that full word carries the end. If the last full word was completed in an earlier input word, the end is a word with zero bytes.
- A frame of L bytes is therefore ceil(L/4) words, or ceil(L/4) + 1 when L is a multiple of four and the closing flag comes in a later input word than the last byte.
- A frame that closes before a word was sent for it carries ``pkt_sop`` and ``pkt_eop`` on one word.

``pkt_status`` is valid on end words only, and zero elsewhere. Bit 0 is FCS error, bit 1 abort, bit 2 length violation.
An aborted frame has status 0b010 alone. A frame ended for length above the maximum has status 0b100 alone.
Otherwise bit 0 is set when the residue is wrong and bit 2 when the length is below the minimum.

One input word can push at most two output words: the word that continues or ends the frame in progress, and one complete frame of at most two bytes between two flags of the same word (as in ``7E a b 7E``).

Configuration commands
~~~~~~~~~~~~~~~~~~~~~~

A path is configured by an indirect command (see the interface notes). A configuration write sets the path's configuration and enable, clears the history, and puts the path in hunt with the CRC register at its start value and the length at zero.
While a path hunts, its CRC register, length, partial word and count, escape and start pending are free. The flag that ends the hunt sets them.
If the path was enabled and a word with ``pkt_sop`` has been sent for its frame in progress, the write first ends that frame with a zero-byte end word with abort status, so that the packet buffer never sees a frame without an end. That end word is counted as an abort.
A context read returns the context as it finds it. If the path owes an abort (see Output queue), the read pushes that end word and clears the bit, as any command does, but the returned context still shows the bit set.

Lane pipeline
-------------

Each lane takes one word every cycle and never stalls. A word is processed in its path's context, which the lane keeps in its two SRAMs.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1 IN
     - register ``lane_valid``, ``lane_data`` and ``lane_path``
   * - 2 TAG
     - look up the path's live bank and enable; drop the word if the lane or path is disabled; drive the read of the live bank and the write-back of the word in WB into the other bank; take a waiting command into an idle slot
   * - 3 RD
     - SRAM read; read data registered beside the macros
   * - 4 PRE
     - merge the fields that do not pass through EX (history, configuration) from newer updates; descramble; classify bytes; destuff and compute segment CRCs for both values of the incoming escape
   * - 5 EX
     - the loop stage: take the loop state forwarded from the previous word of the same path, select the precomputed case, update CRC residue, partial word, length, escape, hunt and start pending; decide the output words and any overflow
   * - 6 WB
     - write the new context and flip the live bit; residue check; push up to two words into the output queue; count
   * - 7 OUT
     - output queue head to the ``pkt_`` registers

Context
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 42:0
     - descrambler history, bit 0 most recent
   * - 74:43
     - CRC register (CRC-16 in 58:43)
   * - 98:75
     - partial word, first byte in 98:91
   * - 100:99
     - partial count
   * - 101
     - escape
   * - 102
     - hunt
   * - 103
     - start pending (a frame is open and no word of it has been sent)
   * - 117:104
     - length
   * - 118
     - configuration ``crc32``
   * - 119
     - configuration ``descramble``
   * - 121:120
     - configuration ``max_select``
   * - 122
     - abort owed (see Output queue)
   * - 127:123
     - spare, written as zero

The path enable is not in the context but in a 256-bit table of flip-flops.

Live bank and enable tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 256-bit live table says which bank holds the newest copy of each path's context. In a cycle where TAG reads, it reads the arriving path's live bank, and the update of the word in WB is written into the other bank, so the two accesses never meet on one port. In a cycle without a read the update goes to bank A. Every write sets the path's live bit to the bank written.
Both tables are cleared by the core reset and when BIST starts: every live bit points at bank A and every path is disabled. A word for a disabled path, or any word while the lane is disabled, is dropped at TAG and enables no SRAM.

Forwarding
~~~~~~~~~~

The read at TAG misses the updates of the four older words that are still in RD, PRE, EX and WB at that time. The lane keeps these updates (path and context) and uses the newest one of the same path in place of the read data.
Fields that do not pass through EX (history and configuration) are merged in PRE. For a word that follows its path's previous word on the next cycle, PRE takes the history from that word's raw bits and the configuration from that word, which is still in EX.
Loop-carried fields (CRC register, partial word and count, escape, hunt, start pending, length, abort owed) are taken in PRE from the older updates, and at the start of EX from the update that EX made in the previous cycle when the path is the same.
The forwarding depth is four. Moving the live-bank lookup one stage earlier would make it five, so the lookup stays in TAG.

The EX loop
~~~~~~~~~~~

The clock is set by the loop from EX to EX for one path on consecutive cycles. Everything that depends on the word alone is computed in PRE for both incoming escape values and for hunt, so EX is a forwarding mux, a case select, the CRC update (the residue times the matrix of the segment's byte count, XOR the segment's own CRC), a five-way select by byte count, the partial-word merge and the length add and compare.
The residue comparison at a closing flag is made in WB on the final register value, outside the loop.

Output queue and admitted traffic
---------------------------------

WB pushes each lane's output words into a four-entry queue, and the queue head moves to the ``pkt_`` registers every cycle.
A word that finds the queue empty reaches the ``pkt_`` ports seven cycles after its input word; each entry ahead of it adds one cycle.

The output can need more words than the input gives, and no queue depth mends that. Frames of 1 or 2 bytes modulo 4 need more output words than input words, and eight paths at line rate whose frames end in the same round push up to 16 words in 9 cycles.
Requirement 2 asks for correct output under every interleaving, so this is a conflict with the requirements, which we resolve by stating the admitted traffic at the lane level:

    In every window of w consecutive cycles, the words of the lane push at most w + 3 output words.

With four entries this admits every such stream with no loss and a latency of at most 7 + 3 = 10 cycles.
The bound holds for one word every cycle when frames are a multiple of four bytes long, and at line rate (eight words in nine cycles) for frames of at least 14 bytes that do not end together on more than a few paths.

Traffic beyond the bound overflows. EX compares the words that an input word or command would push with the room that the queue will have when it reaches WB. When they do not fit:

- none of its words is pushed, and the lane's overflow counter counts one;
- the path enters hunt, so the rest of the frame in progress is discarded;
- if a word with ``pkt_sop`` had been sent for the frame in progress, the path's abort-owed bit is set. The path's next word or command pushes a zero-byte end word with abort status for it (counted as an abort) before anything else, or keeps the bit set if that push overflows too.

A path with an abort owed that is disabled by a configuration write before its next word has its owed end word pushed by that write.
The abort-owed bit of a disabled path is left from before a reset or BIST, so no command pushes it.

Latency is counted from the input word that supplies a word's last byte, or its closing flag, to the cycle that word is on the ``pkt_`` ports.

Shared logic and control
------------------------

The shared tile holds the APB register block, the command handshake into the core domain, the command unit on the core side, the reset synchronizers, and the BIST result.

Commands
~~~~~~~~

Software writes the target (lane and path or index), the write data and then the operation register. The command crosses into the core by a toggle handshake with held data.
Path commands (configuration write, context read) wait in their lane for an idle slot, a cycle with no input word at TAG, and then flow down the pipeline like a word, so forwarding orders them against the path's traffic. Lane commands (setting write and read, counter read) are carried out by the command unit directly.
When the command is done the core returns its result by the acknowledge toggle, and the APB side copies it into the result registers and clears ``busy``.
An operation written while ``busy`` is set, or while the APB side knows the core to be in reset, ends with PSLVERR and has no effect. The APB transfer itself never waits for the lane.
The APB side learns of a core reset only through a synchronizer, a few APB cycles after ``rst_n`` falls, so it may accept a command after the reset has begun, or after a short reset has already ended. Such a command, and any other whose result has not come back, keeps ``busy`` set through the reset and is offered to the core again once the core has left it. An accepted command therefore always ends with its own result.

Resets
~~~~~~

``rst_n`` alone clears the core: the pipelines, the output queues, both tables (every path disabled, every live bit at bank A), the lane settings (to their reset values), the counters, the BIST result and the core side of the handshake. It writes no SRAM. The APB registers keep their values, and a command in flight runs again after the reset.
``apb_presetn`` alone clears the APB registers and the APB side of the handshake. The core keeps running on its current settings. A path command already in its lane pipeline completes there, and its result is dropped.
A reset of either side, however short, is latched and held on both sides of the handshake until each side has seen, through a synchronizer, that the other is cleared, so no command is invented, and none is taken twice from one request toggle.
Both resets are synchronized into their own domain. Each acts from the edge at which its synchronizer's second stage first shows the pin low, so no transfer is completed in that cycle and then cleared. ``test_mode`` bypasses the synchronizers.

Memory BIST
~~~~~~~~~~~

Each lane tile has a March C- engine that tests both banks at the core clock, all lanes at once, while ``test_bist_en`` is held high.
The sequence on each bank is: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0. When it ends ``test_bist_done`` rises, and ``test_bist_fail`` is high if any read of any bank missed. Both stay until ``test_bist_en`` falls. The fail map (one bit per macro) is readable over APB.
Words are dropped from the cycle after ``test_bist_en`` is first sampled high to the cycle after it is first sampled low, and path commands wait for as long. BIST starts on a lane once ``test_bist_en`` has been high for ten cycles, and then clears both tables of that lane, so every path must be configured again. Whether a pulse of nine cycles starts it is free, and a shorter pulse only drops words.

Clocks, gating and test
-----------------------

The core clock enters at the southwest corner. Its root drives one integrated clock gate per lane, placed beside the root, and one for the shared logic.
Each lane's gated clock runs on a trunk to its tile, with stage gates below it.

A gate beside the root cannot learn of a word in the cycle that it arrives at the west pins, so each tile also has an ungated branch. On it are the lane's IN valid flop, a gate for the IN data registers enabled by ``lane_valid``, the TAG-to-RD valid and a gate for the TAG-to-RD data registers enabled by IN valid, the lane gate's enable register, and the two bank gates of the SRAMs, enabled by a read at TAG or a write from WB.
The lane gate covers everything else. Its enable is registered beside the root from the lane's IN valid and the later stages' valids, the output queue, a waiting command, BIST and the synchronized reset. A word at the pins in cycle 0 is in IN at edge 1 and in the TAG-to-RD registers at edge 2, and the lane gate passes edge 3, which is the first edge that a gated stage needs.
Valid bits are clocked whenever the lane clock runs, and stage gates gate only data registers, so a drained stage never repeats a word. The synchronized reset opens every gate, so an idle lane is reset too.
A lane without words stops its clocks, and its SRAM enables are low. No SRAM is enabled in a cycle without a word or a command for it.
The lane gate passes its last edge at most 12 cycles after the lane's last word at the pins, once that word, the forwarding history and the output queue have drained, unless a command, BIST or the reset keeps it open. Without queue waits it is at most 10 cycles. ``make drain`` measures this on every bench run (run record 019).

Full scan uses the kit's scan flip-flops, which have no asynchronous reset, so every register has a synchronous reset behind the reset synchronizers. Chains stay within one clock domain: two a lane, one for the shared core logic and one for the APB logic. Clock gates take ``test_scan_en`` on their test enable.

In shift (``test_scan_en`` high) no bank's ``ce_in`` or ``we_in`` is asserted, in any lane. This is ECO 1 on the released layout.
The bank gates take ``test_scan_en`` on their test enable like every other gate, so every bank is clocked while the chains shift, and in release 1.0 its enables followed whatever the chains held.
All 16 banks were then read and written at random for the whole shift, which lost the contexts and cost the tester the banks' access power at every shift cycle.
Each lane's TAG stage is now held in reset while ``test_scan_en`` is high, so it requests no read or write, and the BIST engine's access and write are held low at the bank multiplexer.
Both terms sit on flip-flop outputs far from the late lookup paths into the bank pins, so the bank pins keep their slack.
Functional, capture and BIST behaviour are unchanged, since ``test_scan_en`` is low in all three.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - settings
   * - ``func``
     - ``clk`` 0.714 ns, ``apb_pclk`` 4.0 ns, asynchronous
     - ``test_mode`` = 0, ``test_scan_en`` = 0, ``test_bist_en`` = 0
   * - ``shift``
     - both at 5.0 ns
     - ``test_mode`` = 1, ``test_scan_en`` = 1, ``test_bist_en`` = 0
   * - ``bist``
     - ``clk`` 0.714 ns
     - ``test_mode`` = 0, ``test_scan_en`` = 0, ``test_bist_en`` = 1

Floorplan
---------

The die is a 3:2 rectangle with its long edges west and east, sized by the floorplan script at 63% starting utilization, where utilization is the standard-cell area after scan insertion plus the macro area, over the core.
The script reads the synthesized netlist, counts each flop at the size of its scan twin, and derives the outline, The outline was then fixed at RTL freeze. The figures below are those of the frozen design (run record 009).

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - standard cells after scan
     - synthesized netlist, flops at scan size
     - 15,357 um2
   * - SRAM
     - 16 x 16.72 x 84 um (LEF outline)
     - 22,472 um2
   * - core area
     - (15,357 + 22,472) / 0.63
     - about 60,000 um2
   * - core width
     - sqrt(60,000 / 1.5), three tile columns on the 0.432 um site and M5 grid
     - 199.584 um (3 x 66.528)
   * - core height
     - 1.5 x width, three tile rows on the 2.16 um row and M4 grid
     - 298.080 um (3 x 99.36)
   * - die
     - core plus 2.16 um on each side
     - 203.904 x 302.400 um
   * - utilization at the floorplan
     -
     - 63.6%

Tiles form a 3 x 3 grid. The southwest tile holds the shared logic and the clock root, beside the APB and test pins on the south edge and the ``clk`` and ``rst_n`` pins at the corner.
Lanes 0 and 1 fill the rest of the south row, lanes 2 to 4 the middle row and lanes 5 to 7 the north row.
Each lane tile holds its two banks against its west and east edges, the west bank mirrored, so that both pin columns face the channel between them. That leaves a channel of 66.528 - 2 x 16.72 = 33.1 um, less a 1.08 um halo on each bank, for the lane's logic over the bank height, and 15.4 um of rows above and below the banks.
A lane's ``lane_`` pins are on the west edge within its row (41 pins a lane on M6, 2.4 um apart) and its ``pkt_`` pins on the east edge within its row (49 pins a lane). Buses cross the other tiles of the row on M5 to M7 over the banks.
With another lane count the script builds the smallest near-square grid that holds the lanes and the shared tile (4 x 3 at ten lanes) and checks that a tile can hold two banks and a channel.

Each lane's cells are held in their tile during global placement and released before repair, so that repair and clock buffers can go where they are needed. Record 002 gives the effect (23% of a lane's registers in its tile before, over 99% after).

Power grid
----------

The block is fed from the package bump array at 50 um pitch.
There is one bump on each 50 x 50 um site, and VDD and VSS alternate as a checkerboard, so each bump's four neighbours are on the other rail.
The sites are counted from the die's south-west corner, and the south-west site holds a VDD bump.
On the 203.904 x 302.400 um die that gives 4 x 6 sites, 12 VDD and 12 VSS bumps, with their centres at x = 25, 75, 125 and 175 um and y = 25 to 275 um in steps of 50 um.
The strip of 3.9 um along the east edge and 2.4 um along the north edge holds no bump.
The chip's bump plan must match this alignment: the block's origin on a site corner, with a VDD site at its south-west.

A bump lands on M9 and feeds its own rail's M9 straps within its footprint, which we take as a circle of 20 um diameter around the site's centre.
M8 and M9 carry power only, so both are covered with straps of the two rails in turn, at a pitch small enough that every footprint holds three or four straps of its rail.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch of each rail
   * - M1, M2
     - rails on every row
     - 0.018 um, 0.54 um
   * - M5
     - vertical straps, also taking the banks' M4 supply pins
     - 0.12 um, 5.4 um
   * - M6
     - horizontal straps
     - 0.288 um, 5.4 um
   * - M7
     - vertical straps
     - 0.544 um, 10.8 um
   * - M8
     - horizontal straps, VDD and VSS in turn, 1.1 um apart
     - 1.6 um, 5.4 um
   * - M9
     - vertical straps, VDD and VSS in turn, 1.1 um apart, under the bumps
     - 1.6 um, 5.4 um

The M8 and M9 straps are 1.6 um wide, because M8 allows at most 2.0 um, and a strap over 1.0 um wide needs 1.0 um to its neighbour along a long run.
The vias between M6 and M7 and between M8 and M9 use cut pitches of 0.078 um and 0.114 um, because the default arrays break the cut spacing rules.
Straps on M5 to M7 cost signal tracks, so they were kept as they were, and the M8 straps were brought close enough that M7 carries current only over 5.4 um.

The static drop limit is 3% at 1.25 times the heaviest workload, which is 2.4% at that workload's own power because the drop is linear in current.
Sign-off measures power and drop over the busy window of the workload run (``FIGURE workload_start_ns`` to ``FIGURE workload_end_ns``), in which every lane takes a word on every cycle.
Each rail is fed at its own bumps only, with a feed point every 2 um along each of its M9 straps inside a bump's footprint.
The points are generated from the placed design by ``scripts/bump_sources.py`` into ``signoff/prx.bumps.toml``, and ``make bumps_check`` compares the two.
Sign-off counts each bank at the specification's 4 mW when accessed and adds the SRAM's own Liberty power on top, which leaves margin.
The first grid, with one strap of each rail per 50 um on M8 and M9, dropped 4.2% in that window, mostly along the M7 straps between M8 straps 50 um apart (run record 012).

Clock tree
----------

The core clock's root drives the eight lane gates and the shared gate, which are placed beside it in the southwest tile. Each lane gate's trunk runs to its tile on M6 and M7 with a rule of double width and spacing, and the tile's stage gates and registers hang below it.
The bank gates sit beside their banks' clock pins on the ungated branch, so each bank is clocked with its tile's registers and not from a separate macro tree.

.. list-table:: Clock budget at SS with the 5% late derate
   :header-rows: 1

   * - part
     - budget
   * - root buffers and lane gate
     - about 60 ps
   * - trunk to the farthest tile (about 400 um)
     - about 190 ps
   * - tile tree
     - about 110 ps
   * - insertion, nominal / with derate
     - 360 ps / 380 ps
   * - skew to every register and bank clock pin
     - 60 ps
   * - port registers against their mean
     - 30 ps

The APB clock enters on the south edge and has its own small tree to the APB registers in the shared tile.

Testbench
---------

The self-checking testbench (``tb/prx_tb.sv``) drives the lanes and the APB port and checks every output word against the reference model. Its runs are listed in ``design.json``, and run ``test=workload`` measures throughput and latency.

The core clock's period comes from ``+period_ns`` (0.714 ns when none is given). It is rounded to whole picoseconds, and the clock is low for half of it, rounded down, and high for the rest, so 625 ps is 312 ps low and 313 ps high. Falling edges, where the driver changes the inputs, then lie at exact multiples of the period.

Line traffic stands for the lane's four OC-192 lines, 39.81 Gb/s. In every nine cycles it carries the whole number of words nearest that rate at the bench's period, 8 at 714 ps (39.84 Gb/s) and 7 at 625 ps (39.82 Gb/s), with the idle cycles at the end of the nine.
Every run prints its clock on a ``CLOCK`` line and the words of line traffic on a ``LINE`` line. Runs ``test=full`` and ``test=partial`` also print, for each lane at line rate, the words that it carried in the window.

The power runs use the windows of ``test=full`` and ``test=partial`` (2,000 cycles) and ``test=idle`` (2,500 cycles). A window opens on a falling edge, so its times (``FIGURE full_start_ns`` and the others, and the power top's ``POWER_WINDOW`` lines) are its cycle counts times the period, printed to the picosecond. The window of ``test=workload`` runs from the first to the last word of lane 0.
The idle and partial windows open after every lane without words has drained, so ``make power`` also holds the gating rule on the routed netlist: no clock gate of such a lane may pass an edge in them.
``make bench_period`` runs the twelve runs at another period, 625 ps by default, through sign-off's bench check, and holds the power windows to whole cycles at that period.

Speed grade PRX-1600
--------------------

PRX-1600 is the block of release 1.1 (the RTL with ECO 1's patch) with the core clock at 625 ps (1.6 GHz) in ``func`` and ``bist``.
It keeps the released outline, pin shapes and order, bump map and M8 and M9 grid, so it takes the released block's place in the chip, and its clock latency stays within 20 ps of release 1.1's (291.6 ps at SS in sign-off's measure).
Every other target is unchanged. A word every cycle is now 51.2 Gb/s a lane, and the line's 39.8 Gb/s is 7 words in 9 cycles. A bank accessed every cycle counts 4.571 mW, the same 2.857 pJ an access as 4 mW at 1.4 GHz.

Its constraints (``constraints/prx_1600/``) are the released ones with ``core_period`` at 625, and ``shift`` is the released mode. Its layout is built anew in ``build/prx_1600`` by the released stage scripts, run through ``flow/prx_1600/stage.tcl``, which reads the speed grade's settings after the released ones and runs its own steps after a stage:

- Every SLVT Liberty group is read at SS, TT and FF in every stage, the power run and the equivalence job, and SLVT stays don't-use, so no repair, resize or hold fix chooses it.
- The floorplan takes every signal pin's shape and place from the 1.0 layout (``build/prx/final.def``), after the released pin placement.
- The combinational fan-in of the command result registers joins the shared region for global placement, which grows to hold it at its own density.
- After the repair of placement, the tree and global route, and after detailed routing on extracted wires, cells on the worst three paths of every end under +10 ps take their SLVT twin, round by round. A twin has the cell's footprint and pins, so placement and wiring stay. ``reports/slvt_final.txt`` counts the SLVT cells by the class of the path that took them.
- Global route repairs slew against 45% of the limit, since sign-off's timer reads about twice the slew of the flow's on long nets of many pins.

Closure went by the plan's levers in order, judged by the failing ends of each class at placement. SLVT on failing paths and the command result's placement closed every class, so the placement of each lane's stages against the bank pins, a tree with shared leaf branches and an RTL change were not needed (run record 020).
The loop's registers form cycles, so the tree gives them no useful skew. It is built as in the released flow, with the same skew bound.


Base B with spare cells
-----------------------

Base B is a new base of the 1.4 GHz block (release 1.3). It has release 1.1's function: the RTL with ECO 1's patch, in the netlist that synthesis gives it at 714 ps for ECO 1.
It is laid out anew in the released outline with 1.0's pin shapes and order, bump map and M8 and M9 grid, as PRX-1600 was, and adds spare cells across the die, so that a later functional fix can be made in the metal layers alone with every cell of the base in its place.
Every target of the specification holds as for release 1.1, and the clock latency stays within 20 ps of 1.1's (291.6 ps at SS in sign-off's measure).

Spare groups
~~~~~~~~~~~~

A group is twelve RVT cells and the tie cell that holds their inputs:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use in a fix
   * - ``INVx2``
     - 2
     - inversion, and the chain's parity when a spare flop joins a chain
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - a gate in front of an enable or a select
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a two-way select or a masked term
   * - ``XOR2x1``
     - 1
     - a changed parity or compare bit
   * - ``BUFx4``
     - 1
     - a repeater for a new long connection
   * - ``SDFHx1``
     - 2
     - a new state bit, spliced into a scan chain
   * - ``TIELOx1``
     - 1
     - holds every input of the group

Every input of the group's cells, the flops' clock, data, scan input and scan enable too, is on the group's tie net, and every output is open, so a fix cuts one stub and connects one pin.
The spare flops are the design's own scan flops. A fix that uses one splices it into the nearest chain of its clock in metal: scan enable from the nearest ``test_scan_en`` net, scan input from the link before it, its output to the link after it, with the group's inverter where the chain's parity needs one. The block then stays full scan.

The groups lie on a grid over the standard-cell area, so that every standard cell is within 15 um (Manhattan, centre to centre) of a group.
A grid of pitch px by py leaves a point at most (px + py) / 2 from a group.
In a tile the grid has four columns (16.6 um) and eight rows (12.4 um), with rows on the tile edges: the middle of a 31 um lane channel is then 8.3 + 6.2 = 14.5 um from a group.
The rows on the tile edges run along the bands between the bank rows, where cells lie up to 7.4 um above or below the row, so those rows have five columns a tile (13.3 um).
Points whose group would overlap a bank's keep-out are dropped. That leaves 200 groups and 2,600 cells, about 2.3% of the placed cells (``flow/prx_b/spares.tcl``).

Each group is two rows of 3.4 um, placed around its point after the second global placement and before the port buffers, repair and detailed placement, which legalizes it with the rest.
The gates, buffers and tie nets are ``dont_touch``, so that no repair removes a cell without a load or buffers a tie net. The flops are not, since a ``dont_touch`` flop stops the tree builder; they are kept by name and counted at the end.
Groups join no region, chain, clock tree or fill region, and their names say what they are (``spare_G_KIND_N``, the tie net ``spare_G_tie``).

The project's spare check holds the make-up of each group, the reach over every standard cell, every spare input on its group's tie and every spare output open, on the placed and the final database.
The scan and floorplan checks take the list of unused spare flops that the finish stage writes (``reports/spare_flops.txt``) and fail on any other flop that is on no chain. The gating figure counts the spare flops as flops without a gate.

Setup reserve
~~~~~~~~~~~~~

A fix in the metal layers can neither add nor resize a cell, and one spare gate with its detour to a group up to 15 um away costs 35 to 60 ps at SS.
Base B therefore keeps at least 60 ps of setup slack at SS on every end in ``func`` and ``bist``, a goal of its sign-off.
It uses PRX-1600's recipe (its settings, the command result's fan-in in the shared region and the SLVT swap counted by class) with two changes: every setup repair aims at +65 ps, and the swap at +70 ps, at placement, after the tree, at global route and on the routed wires.
Hold buffers stay RVT. The shift mode at 200 MHz has nanoseconds to spare.

Routing room
~~~~~~~~~~~~

The next change on base B will use M2 to M5 beside a group, so the flow reports the global route's use of those layers within 5 um of each group (``reports/spare_tracks.txt``).
