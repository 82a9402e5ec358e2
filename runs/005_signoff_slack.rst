Sign-off slack and electrical checks on the routed design
=========================================================

We ran ``signoff run signoff/prx.toml --only slack,electrical`` on the routed design of record 004 (RTL 8e53296), with ``-D layout=../pnr/final`` so that it read ``build/pnr/final.def``, and ``--out build/signoff/pnr-slack``. It took 19.5 minutes with ``-j 4``.

Findings
--------

.. list-table::
   :header-rows: 1

   * - check
     - flow (own extraction)
     - sign-off
   * - setup, func, SS
     - +4.3 ps
     - +10.9 ps
   * - hold, func, FF
     - +3.8 ps
     - +3.8 ps
   * - hold, func, TT
     - not timed
     - +3.9 ps
   * - hold, shift, SS / TT / FF
     - not timed
     - -24.7 / -22.0 / -17.8 ps, three ends each
   * - setup, shift and bist
     - not timed
     - met (shift +2.18 ns at SS, bist as func)
   * - port buffers
     - not checked
     - seven inputs meet logic with no buffer

The three shift ends are ``test_bist_en`` into ``u_shared.bist_enable``, ``apb_presetn`` into the first stage of the APB reset synchronizer, and an ``apb_pwdata`` bit into ``bus_wdata``. Shift times these tester inputs against the mean clock arrival, and the flow's functional SDC holds ``test_bist_en`` constant and takes hold off ``apb_presetn``, so no repair saw them.
The seven unbuffered inputs were ``apb_penable``, ``apb_presetn``, ``apb_psel``, ``lane_valid[2]``, ``lane_valid[5]`` and two more. Repair had left a buffer on the others.

Fixes
-----

- ``buffer_ports -inputs -outputs`` runs in the place stage ahead of ``repair_design`` (310 input and 446 output buffers).
- A stage in shift mode (``flow/shift_hold.tcl``, target ``shift_hold``) runs between global and detailed route. It gives each register input that misses hold in shift a buffer of its own. Four buffers were needed, and the stage's own estimate left one end 0.8 ps short.
  A plain ``repair_timing -hold`` in shift mode was tried first. With a margin of 5 ps and again with none, it added 345 and 354 buffers (of the 354, 81 drove bank pins), and setup at the bank addresses then missed by 49 and 46 ps in func after routing.

Result of the fixed flow
------------------------

.. list-table:: Routed and extracted, flow figures (RTL 8e53296)
   :header-rows: 1

   * - item
     - record 004
     - with port buffers and the shift step
   * - setup WNS, func, SS, clock groups
     - +4.3 ps
     - -6.6 ps (PRE to EX, lane 6)
   * - setup WNS, func, SS, ``rst_n`` group
     - met
     - -32.2 ps
   * - setup TNS, func, SS
     - 0
     - -287 ps
   * - hold WNS, func, FF
     - +3.8 ps
     - +3.7 ps
   * - insertion at SS, skew
     - 336.5 to 368.5 ps, 32.0 ps
     - 341.9 to 378.5 ps, 36.6 ps
   * - port registers below / above their mean
     - 13.2 / 8.7 ps
     - 12.9 / 12.6 ps
   * - router violations
     - 0
     - 0
   * - utilization
     - 66%
     - 66%

The input buffer on ``rst_n`` adds 21 ps to the paths that the timer finds from ``rst_n`` into the command unit, and global route ends 51 ps short on them, so the detailed route was started with ``ROUTE_ANYWAY``.
These paths pass ``_120373_``, the synthesized bypass of the core reset synchronizer, an OA222 with ``test_mode`` on B1, ``rst_n`` on A2 and C1, the inverse of ``test_mode`` on A1 and the synchronized reset on B2. With ``test_mode`` at 0 the output equals B2, but the C term is a consensus term that the timer cannot rule out, and the ``set_max_delay`` of one period from the pin is counted from the mean clock arrival once the tree is built.
They are not real paths in func. A mux cell kept through synthesis, or an exception in the constraints, would remove them.

Second sign-off check
---------------------

The same two checks on the fixed layout (18.6 minutes):

.. list-table::
   :header-rows: 1

   * - check
     - sign-off
   * - setup, func and bist, SS, clock groups
     - -0.6 ps (PRE to EX, lane 6)
   * - setup, func and bist, SS, ``rst_n`` group
     - -29.6 ps, 32 ends
   * - hold, func, FF / TT / SS
     - +0.9 / +6.2 / +10.8 ps
   * - hold, shift, FF
     - -3.5 ps, two ends (``test_bist_en`` into ``u_shared.bist_enable``)
   * - port buffers
     - ``test_bist_en`` alone without a buffer

``buffer_ports`` passes over inputs under case analysis, and ``test_bist_en`` is held at 0 in func. The place stage now gives every input that still meets logic straight from its pin a buffer by ``insert_buffer``, and the shift step aims at 5 ps of hold instead of 0.

Third layout
------------

.. list-table:: Stages of the run with both fixes (RTL 8e53296, 8 threads, 5 min 40 s in all)
   :header-rows: 1

   * - stage
     - wall time
     - setup WNS / TNS (SS)
     - hold WNS (FF)
   * - synthesis
     - 33 s
     -
     -
   * - floorplan, power grid, scan swap
     - 6 s
     -
     -
   * - placement
     - 65 s
     - -96 ps / -2.2 ns
     - not timed
   * - clock tree and repair
     - 59 s
     - -95 ps / -15.9 ns
     - +2.7 ps
   * - global route, before and after repair
     - 48 s
     - -100 ps / -18.1 ns, then +1.8 ps / 0
     - -10.2 ps, then +5.6 ps
   * - hold in shift (six buffers)
     - 13 s
     - not timed
     - shift: -34.1 ps, then +5.5 ps
   * - detailed route
     - 27 s
     -
     -
   * - fill, checks, extraction
     - about 20 s
     - +0.8 ps / 0
     - +2.3 ps
   * - GDS merge
     - about 20 s
     -
     -

On extracted wires the clock groups meet setup by 0.8 ps (PRE to EX, lane 3) and the ``rst_n`` group by 10.7 ps. The core clock arrives at 340.4 to 375.4 ps at SS with 35.0 ps of skew (32.1 ps in lane 3, the worst tile), and the port registers lie 13.9 ps below and 15.9 ps above their mean.
Global route left no overflow (63 gcell edges over their adjusted capacity, all with free tracks), the router no violation, and utilization is 66%. The scan trace finds all 18 chains complete.

Third sign-off check
--------------------

On the third layout sign-off's slack check passed in every mode and corner: setup +10.2 ps and hold +2.5 ps at worst (21 minutes).
The electrical check still found ``test_bist_en`` without a buffer. The buffer that the place stage had given it was remapped by a later repair, and the one on ``test_mode`` was taken out.
The place stage now gives a buffer to every input that ``buffer_ports`` left without one of its own, and keeps these buffers with ``set_dont_touch``. That reached 95 inputs (67 ``lane_data`` bits among them), since those whose first load was shared had been left with it.

The fourth layout, from the flow as committed, has a buffer of its own on every input but the three unread ``apb_pprot`` bits, no router violation and complete scan chains.
On the flow's extraction it misses setup by 16.6 ps in the clock groups (``in_path`` into the address of lane 5's bank B) and by 19.9 ps in the ``rst_n`` group, TNS -238 ps, with hold +3.1 ps at FF.
The core clock arrives at 345.8 to 376.5 ps at SS with 30.6 ps of skew, and the port registers lie 13.4 ps below and 12.8 ps above their mean.
Sign-off was not run on this layout. On the earlier three it read setup 6 to 9 ps better than the flow.

Not checked
-----------

- The flow has no repair after the detailed route, so a few picoseconds lost in routing stay lost.
- The ``rst_n`` paths met in the third layout by chance of placement; the cause is unchanged.
