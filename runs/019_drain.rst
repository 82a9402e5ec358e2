Drain time of the lane gate
===========================

Each lane's clock passes a gate beside the root whose enable, ``lane_gate_enable`` in the ``gen_lane`` block of the top, is registered from the lane's wake term and its command request.
The specification (Clocks, gating and test) states that the gate passes its last edge at most 12 cycles after the lane's last word at the pins, unless a command, BIST or the reset keeps it open.
That bound came from a probe of the twelve bench runs that was never committed (record 018).
This record covers the committed probe, its runs on the 1.1 RTL at 714 and 625 ps, and the bad inputs that it must fail on.
No RTL, bench or layout file changed.

Probe
-----

The bench may not reach inside the design, so the probe is a top of its own (``tests/drain_probe.sv``) that instantiates the bench and watches each lane from outside it.
``scripts/check_drain.py`` runs it once for every bench run of a design description, with the core period and the limit as plusargs.

We count edges, not the enable.
A word driven in cycle c is taken by IN at edge c + 1 and reaches the enable register at edge c + 2.
The enable of cycle c is latched while the clock is low and decides whether the gate passes edge c + 1, so the gate's last edge is the edge at which the enable register falls.
The drain is the number of that edge less the cycle of the word. A single word in cycle 0 opens the gate for edge 3, as the specification states.
The enable is therefore last high one cycle before the figures given here, and the 11 cycles of record 018 correspond to 12.

A closing is charged to the last word that could have reached the enable, that is, the last word at least two cycles before it.
A word in the closing cycle or the one before has not reached the enable yet. It reopens the gate after a gap of one or two edges and starts a drain of its own.
A closing is skipped when the core or lane reset, the lane's command request, the BIST enable or the lane's BIST request or activity, or scan enable was high between that word and the cycle before the closing.

Each run fails when a lane took words and no closing of it was measured, when no closing was measured on any lane, when a lane's enable was unknown outside a hold, or when the longest drain is over the limit (12 cycles by default).
The script also fails a run that crashes, times out, lacks a lane's line or the verdict, or whose bench does not pass, and it holds the lane lines to the same rules as the probe.

The runs start every register at zero.
From an unknown start the flops of the reset handshake between the APB and core clocks (``apb_reset_held`` and the flags that it waits for) have no reset and stay unknown, so no APB transfer completes and all twelve runs end in ``BENCH FAIL``.
The check then fails every run, as it must.

Results
-------

Bench and 1.1 RTL of 662c66d. Every run ends in ``BENCH PASS`` and ``DRAIN PASS`` at both periods.
Skipped closings are those under a command, BIST or reset.

.. list-table:: Longest drain in cycles, with the closings measured and skipped
   :header-rows: 1

   * - run
     - 714 ps max
     - 714 ps closings / skipped
     - 625 ps max
     - 625 ps closings / skipped
   * - ``test=workload``
     - 9
     - 8 / 0
     - 9
     - 8 / 0
   * - ``test=full``
     - 9
     - 836 / 7
     - 9
     - 926 / 7
   * - ``test=partial``
     - 9
     - 854 / 5
     - 9
     - 909 / 8
   * - ``test=idle``
     - 10
     - 10 / 0
     - 10
     - 10 / 0
   * - ``test=random +seed=1``
     - 10
     - 921 / 5
     - 9
     - 956 / 8
   * - ``test=random +seed=2``
     - 10
     - 884 / 7
     - 9
     - 893 / 6
   * - ``test=commands``
     - 9
     - 888 / 8
     - 9
     - 945 / 8
   * - ``test=resets``
     - 9
     - 918 / 17
     - 9
     - 888 / 17
   * - ``test=bist``
     - 10
     - 79 / 8
     - 10
     - 75 / 8
   * - ``test=overflow``
     - 12
     - 910 / 8
     - 12
     - 904 / 9
   * - ``test=wake``
     - 10
     - 1,433 / 7
     - 10
     - 1,451 / 6
   * - ``test=directed``
     - 10
     - 6 / 0
     - 10
     - 6 / 0
   * - all runs
     - 12
     - 7,747 / 72
     - 12
     - 7,971 / 77

The maximum is 12 cycles at both periods, on all eight lanes of ``test=overflow`` and in no other run.
It comes from one event, the word of cycle 5557 at 714 ps and of cycle 5112 at 625 ps. At 714 ps lane 0's output queue emptied at edge 5567 and the gate passed its last edge at 5569.
In ``test=directed`` lanes 4 to 7 take no word and are not judged.

.. list-table:: Closings by drain, all runs
   :header-rows: 1

   * - drain (cycles)
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - 714 ps
     - 6,830
     - 62
     - 21
     - 4
     - 7
     - 18
     - 698
     - 87
     - 12
     - 8
   * - 625 ps
     - 7,062
     - 57
     - 14
     - 7
     - 6
     - 16
     - 709
     - 81
     - 9
     - 10

Most closings follow words that TAG dropped. Such a word sets only IN's valid, so the gate passes a single edge for it.
A variant of the probe that also watched the output queue (not committed) found every drain whose queue stayed empty from the word on at 9 cycles or less, and a queue entry in every drain of 10 cycles or more.
The specification gives 9 or 10 cycles with an empty output queue, so its 10 is met here only with a queue entry.

The run lengths differ from those of record 018, which come from sign-off's bench check, in 8 of 12 runs at 714 ps (by 22 to 118 cycles) and 9 of 12 at 625 ps (by 6 to 192 cycles). We did not look into why.

Bad inputs
----------

A copy of the 1.1 RTL with every lane gate's enable held high (``tests/cases/drain_gate_held.patch``) fails every run, since no gate ever closes. The bench itself still passes, because gating is invisible at the ports.

.. code-block:: text

   test=workload             -  - - - - - - - -                   0        0  FAIL, see build/checks/cases/drain_gate_held/runs/01_workload.log
       DRAIN FAIL lane 0: 1799 words, and no closing after one outside a command, BIST or reset
       ...
       DRAIN FAIL no closing measured on any lane
   FAIL drain: 12 of 12 runs at 0.714 ns, no closing measured, limit 12

A limit one below the measured maximum fails ``test=overflow`` alone:

.. code-block:: text

   test=overflow            12  12 12 12 12 12 12 12 12         910        8  FAIL, see build/checks/drain_0.714/10_overflow.log
       DRAIN FAIL max 12 cycles, over the limit of 11
   FAIL drain: 1 of 12 runs at 0.714 ns, max 12 cycles in test=overflow, limit 11

Commands
--------

.. code-block:: text

   make drain                        # 0.714 ns, 16 s
   make drain DRAIN_PERIOD=0.625     # 16 s
   make drain DRAIN_LIMIT=11         # must fail on test=overflow
   make drain_bad_case               # the held gate, must fail all twelve runs

Not checked
-----------

- The bound is met with no margin. The 12 cycles come from a queue wait in ``test=overflow``, and no run was made to look for a longer wait.
- The gate-level netlists were not probed. They are proved equivalent to the RTL, so the drain in cycles should not differ.
- The probe reads the gate enable register, not the gated clock. The two were compared on one closing of lane 0 in ``test=overflow`` only.
- The runs were not repeated with sign-off's simulator.
