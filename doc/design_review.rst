Mitchella-PRX design review
===========================

The plan was reviewed against the requirements from three sides: normal operation, limits and mode changes, and budgets.
Each row gives the failing case, the fix that the specification now carries, and the run that covers it.
Bench runs are named as the sign-off bench check names them (``test=NAME``).
R1 to R13 are the findings of the first round. R14 to R19 were found later, and R19 is our own.

Serious findings break a requirement for admitted traffic or a sign-off bar. Minor ones cost margin or hold only in a rare case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An idle lane's gate beside the root is shut when a word arrives. ``lane_valid`` settles too late and too far away to open it in time, so the IN registers miss the word.
     - serious
     - Each tile has an ungated branch with the IN valid flop, the IN data gate enabled by ``lane_valid`` and the bank gates. The lane gate's enable is registered beside the root one cycle ahead.
     - bench run ``test=wake``; gate enables are timed with every other path in sign-off's slack check at SS on the routed design (run records 009, 010, 013 and 014)
   * - R2
     - With stage gates enabled by the previous valid, a drained stage keeps its valid high and is never clocked again, so the later stages repeat its word every cycle.
     - serious
     - Valid bits are clocked whenever the lane clock runs. Stage gates gate data registers only.
     - bench runs ``test=full`` and ``test=idle`` (each word once, ``pkt_valid`` falls after the last word); RTL assertions that a bank is enabled only for a word, a command, a write-back or BIST; bank enables per macro in the power run record (none in the idle window)
   * - R3
     - A lane whose gate is closed gets no clock edge during ``rst_n``, so its live bits and settings survive the reset and old contexts are delivered afterwards.
     - serious
     - The synchronized reset is in every gate enable.
     - bench run ``test=resets`` (high lanes configured but idle during the core reset)
   * - R4
     - A context sweep after reset enabled each bank for 256 cycles with no word or access, dropped words meanwhile and met commands on the single port.
     - serious
     - No sweep. A per-path enable table in flops is cleared by reset, and a word for a disabled path enables no SRAM.
     - bench runs ``test=idle`` and ``test=resets`` (a word on every lane and a command in the first cycle after reset)
   * - R5
     - After BIST the banks hold test patterns while the live table still points at them, so the first word reads a pattern as its context.
     - serious
     - BIST clears both flop tables when it starts. Every path is configured again afterwards.
     - bench run ``test=bist``
   * - R6
     - A word on the cycle after its path's previous word meets PRE without that word's history, configuration or start pending, so it is descrambled wrongly or loses ``pkt_sop``.
     - serious
     - PRE builds the history from the previous word's raw bits and takes the configuration from EX. Start pending is part of the EX loop state.
     - bench runs ``test=directed`` and ``test=random``
   * - R7
     - Eight paths ending 14-byte frames in one round push 16 words in 9 cycles, and short frames need more output words than input words. No queue within the latency holds this.
     - serious
     - Traffic is admitted at the lane level (at most w + 3 pushes in any w cycles). Beyond that the frame ends with abort status and the lane counts an overflow.
     - bench run ``test=overflow``
   * - R8
     - Holding a full word until the frame end is known needs 132 context bits, which do not fit.
     - serious
     - The partial word holds three bytes. A zero-byte end word carries the end when the last full word went out earlier.
     - bench run ``test=directed``
   * - R9
     - The tile grid did not fit every lane count at 63% and 3:2, and the SRAM area was taken smaller than the LEF outline.
     - serious
     - The outline comes from the LEF area and the grid is set for the lane count at the first synthesis, after halos.
     - ``scripts/check_floorplan.py`` in CI, on the placed design and the flow settings
   * - R10
     - A short frame longer than four bytes sends its first word before the closing flag, so it cannot be one marked word.
     - minor
     - A short frame is delivered as usual with the length-violation status on its end word.
     - bench runs ``test=random`` (runts of 1, 5 and 10 bytes under a minimum of 16)
   * - R11
     - After a completed command both toggles are 1. A reset of one side clears its toggle, and the other side sees an edge and runs or replays a command.
     - minor
     - Either reset clears both sides of the handshake.
     - bench run ``test=resets``
   * - R12
     - The insertion budget of 370 ps was nominal and became 388.5 ps with the 5% late derate, over the 380 ps allowed.
     - minor
     - 360 ps nominal with a 190 ps trunk.
     - the project's clock tree check at SS with the derate on the routed design (323 ps in run record 007)
   * - R13
     - The live-bank lookup to the SRAM address takes about 620 ps of 714 at SS, and hold buffers for the SRAM's 55 ps derated hold would push it over.
     - minor
     - Hold buffers stay off the live-bit select. The lookup stays in TAG (see R18).
     - sign-off's slack check at SS and FF on the routed design (run records 009, 010, 013 and 014), which times the TAG paths into the bank pins with the hold buffers in place
   * - R14
     - The lane gate opened one cycle late for the first word after idle, so that word was lost in the TAG-to-RD registers.
     - serious
     - The TAG-to-RD valid and data registers are on the ungated branch, the data behind a gate enabled by IN valid, so the lane gate need only pass the third edge.
     - bench run ``test=wake``
   * - R15
     - A configuration write in mid-frame put the path in hunt and left the packet buffer with a frame that never ended.
     - serious
     - If a word with ``pkt_sop`` was sent for the frame, the write first pushes a zero-byte end word with abort status, counted as an abort.
     - bench run ``test=commands`` (configuration write in mid-frame after the start word)
   * - R16
     - A three-entry output queue overflowed on traffic inside the admitted bound.
     - serious
     - The queue has four entries, which holds w + 3 pushes in any w cycles within 10 cycles of latency.
     - bench runs ``test=overflow`` (w + 3 pushes exactly) and ``test=workload`` (latency figure)
   * - R17
     - A reset of one side shorter than a synchronizer's delay was missed by the other side, which then replayed the last command.
     - serious
     - Either reset is latched and held on both sides of the handshake until each side has confirmed, through a synchronizer, that the other is cleared.
     - bench run ``test=resets`` (one-cycle pulses of each reset after an odd number of commands)
   * - R18
     - Moving the live-bank lookup into IN to relieve R13 makes the forwarding depth five, so a word five cycles after its path's last word reads a stale context.
     - minor
     - The lookup stays in TAG and the forwarding depth stays four.
     - bench run ``test=directed`` (every spacing from one to six cycles)
   * - R19
     - A word that completes a full word and then closes the frame with a flag, followed by a short frame between two flags, pushes three output words when the end is sent as a separate zero-byte word.
     - serious
     - A full word completed in the same input word as its closing flag carries the end itself, so one input word pushes at most two words.
     - the bench's model check of two pushes from one word, in every run, and bench run ``test=directed``
