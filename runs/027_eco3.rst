ECO 3: TAG updates kept across a short BIST pulse
=================================================

A defect of the released function was found after release 1.4: a short pulse of ``test_bist_en`` lost the context update of a word or command that TAG had taken just before it.
Every release from 1.0 to 1.4 carries it, since the RTL frozen at 119993e holds it and no earlier ECO touched the TAG stage.
This record covers the test, the mend, the change of ECO 2's routed layout and its checks. The sign-off of the result as ``prx_eco3`` is record 028.

Defect and test
---------------

The specification (Memory BIST) says that a pulse of ``test_bist_en`` too short to start BIST only drops words, so a word or command taken before the pulse must leave its context for the path's next word.
TAG wrote the update from WB only while ``bist_active`` was low (``write = write_valid & ~bist_active & ~rst``), and the live table's flip with it. ``bist_active`` follows the lane's registered copy of ``test_bist_en``, which rises a few cycles after TAG has taken the last words before the window, while their updates are still in RD, PRE, EX and WB. Those updates were dropped, so the path's next word after the window read the context from before the lost word.

The test is a new task at the end of the ``bist`` run of a copy of the locked bench (``eco/eco3_tb.patch``), so the bench keeps its twelve runs:

- the case of the defect report: lane 0, path 5 configured with ``0x1C``, words ``0x7E112233`` in cycle c, ``0x44556677`` in c + 7 and ``0x7E000000`` in c + 11, and ``test_bist_en`` high from the fall of c + 2 to the fall of c + 3. Lane 0 must give ``0x11223344`` with ``pkt_sop`` (4 bytes) and ``0x55667700`` with ``pkt_eop`` (3 bytes, status 1), and a context read must then match the model.
- one pulse of each length from one to eight cycles, with the tested path's word on each lane zero to six cycles ahead of it (56 cases, every start with every length), and the lane's other two paths in every other slot, inside the window too. The scoreboard drops exactly the words of the window that the specification gives. After the window a context read of the tested path and its next words must match the model.
- four configuration writes in mid-frame and three context reads of paths that owe an abort, each in the slot one to four cycles before a pulse of one to eight cycles. One write (start 4, eight cycles) and one read (start 1, one cycle) fall outside the loss and serve as controls.

The bench's scoreboard stops a run at 25 errors. ``+max_errors`` raises that limit, so that a run on a faulty design reaches every case.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``bist`` run
     - failing cases
   * - release 1.4 (ECO 2's sources)
     - BENCH FAIL (with ``+max_errors=100000``: 614 errors)
     - the fixed case (``BIST pulse at word + 2, lane 0 path 5: 0 words out, expected 2``); 29 of 56 word cases, those whose window covers the third cycle after the word (start at most 3, start plus length at least 3); three of four writes (``BIST pulse length 2 start 1 after a configuration write, lane 1 path 111 context ...``); two of three reads; no control
   * - ECO 3
     - BENCH PASS
     - none; the eleven other runs give the same output as on ECO 2's bench

On release 1.4's RTL the other eleven runs pass, so only the new test fails.
``make eco3_bench_released`` repeats the failing run and requires one message of each kind of case (CI step ``eco3-bench-released``).
The ``bist`` run grew from 21,929 to 36,904 cycles (14,995 for the new task) and takes about 1.3 s in the simulator.

Mend
----

``eco/eco3_rtl.patch`` changes one line of ``prx_lane_tag``: the write is ``write_valid & ~rst``, so updates of words and commands taken before BIST are written while the engine drains.
The engine drives the banks only from RUN, nine cycles after ``bist_active`` rises, and the last update of a word taken before the window reaches WB four cycles after TAG, so the update never meets the engine at the bank multiplexer.
The assertion that no bank is enabled under ``bist_active`` now allows the update from WB alone, and the multiplexer's assertion that no TAG access reaches a bank while the engine drives it is unchanged.
The simulator prints a failed assertion as an error line and still ends the run with BENCH PASS, so the twelve runs on ECO 3's sources were searched for such lines: none. With the old assertion kept beside the mend, the ``bist`` run printed 239 of them, and sign-off's bench check failed that copy on the first (``Assertion failed in prx_tb.dut.gen_lane[0].u_lane.u_tag``).

Layout change
-------------

``flow/eco3.tcl`` runs on a copy of ECO 2's routed ``final.odb``. In each lane it starts at the live table's flip gate, whose enable is the write, and takes the gate that drives it behind any repeater.
It classifies each input by the registers that it reaches through at most four gates (BIST engine state and request, the TAG reset copy, WB's valid). Synthesis made the write in two ways, and the script moves one pin in each lane to the no-reset net that already reaches the gate:

.. list-table::
   :header-rows: 1

   * - lanes
     - write gate
     - change
   * - 0, 2, 3, 4, 5, 6
     - AND3 of no BIST, no reset and WB's valid
     - the no-BIST input moves to the no-reset net, so the gate gives the AND of no reset and the valid
   * - 1, 7
     - AND2 of WB's valid and an AND2 of no BIST and no reset, which the reads share
     - the outer gate's input moves from the inner AND2 to the no-reset net; the reads keep the inner gate

No spare cell is needed: every cell keeps its master and place, and the fill stays. The eight moved pins' old and new nets lose their wires and are routed again (16 nets).

.. code-block:: text

   ECO 3 on ECO 2's routed layout (start.odb)

   scene      setup before  setup after  hold before   hold after
   SS                 12.2         12.2         22.1         22.1
   FF                207.4        207.4          7.7          7.7
   shift_FF         2477.1       2477.1          7.7          7.7
   bist_SS            12.2         12.2         22.1         22.1

   cells added             0
   cells removed           0
   cells resized or moved  0
   pins moved              8
   nets routed anew        16
   router markers          0
   ends failing            0

The worst ends stay on the core reset's paths to lane 4's reset copies, as in ECO 2. The no-reset nets gain one load each, and no figure of the four scenes moves by 0.1 ps.
``build/prx_eco3/final.def`` has MD5 ``6c236d5b632e28afc3277fb67cf4c317`` at 8 threads.

Checks on the routed layout
---------------------------

- ``make eco3_equivalence``: eqcheck proves the routed netlist equal to ECO 3's RTL, with ``test_scan_en`` held low. The same script run on ECO 2's routed netlist against ECO 3's RTL ended inconclusive at its 600 s budget (880 registers without a partner), so the proof was not seen to find the difference; the bench, which fails on ECO 2's RTL, is what tells the two apart.
- ``make eco3_checks``: SLVT 5.8% (6,436 of 111,467), gating 95.0%, core clock insertion 333.9 ps with 33.4 ps of skew, port registers within 14.3 ps of their mean, as ECO 2. The scan check passes with the 400 unused spare flops, and no bank is enabled or written in shift. The reset check passes.
- ``make eco3_views``: 12 of 12 view items pass.
- ``signoff run signoff/prx_eco3.toml --only lock,design,bench``: 3 of 3 groups pass, with the bench figures of ECO 2.

Not done: the mend was not tried at other core periods than 714 ps, and the new test runs with seed 1 only.
