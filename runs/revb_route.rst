Revision B: repair on the global routes, and the first routed layout
====================================================================

In the clean build of 8765a1d, revision B's route stage stopped at its gate with this line::

   global route: overflow 151015, setup WNS -31.702 ns, hold WNS -0.141 ns

Its first global route, on the tree stage's layout, had 1,694 tracks of overflow, with at most 4 tracks over on any gcell edge. The runs below find where the rest came from, and reach revision B's first routed layout. They start from revision B's placement of the netlist with hash ``1c03c14e`` (layout tool on 6 threads) and have their own layout folders ``build/exp/b1`` to ``b6``, which are not kept.

Cause
-----

A scratch session read the tree stage's layout, ran a global route and timed it with global-route parasitics, then ran the route stage's first ``repair_design`` alone. The path from ``u_decoder.g_lane[4].u_lane.value_step[1]`` to ``product[23]`` went from +0.289 ns to -7.953 ns. The repair had put 2,020 buffers into 1,966 nets, chains of one to three ``load_slew`` buffers on single-fanout nets of the lane's adders, each a detour that the congested global route took and the incremental route then took away. The setup repair that followed was taken back (RSZ-9930: it ended worse than it began), hold repair added 565 buffers, and the second ``repair_design`` added 9,359 buffers. The incremental route then left 182,503 tracks of overflow.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Gate line (overflow, setup WNS)
     - Result
   * - clean build of 8765a1d
     - none
     - 151,015, -31.702 ns
     - refused
   * - b1
     - no ``repair_design`` on the global routes
     - 2,023, -1.728 ns
     - refused at the gate of 1,200 and 0.2 ns
   * - b2
     - b1, gate opened
     - 2,023, -1.728 ns
     - detailed routing ended with 5 violations after 20 rounds, and extraction refused the layout (RCX-0577, 8 shorts)
   * - b3
     - b2, clock drivers sized, up to 3 detailed-routing calls
     - 1,960, -2.402 ns
     - call 1: 8 violations, call 2: 0. Routed: 0 DRC, 0 antenna, setup -1.877 ns at ss on 79 ends (TNS -21.2 ns), 230 pins over 0.5 ns
   * - b3, ECO
     - ``repair_routed_timing`` on the routed layout
     - 
     - round 1 failed on DPL-0033 and was undone; nothing changed (79 setup ends, 230 slew pins)
   * - b4
     - revision A's tree bound (``-distance_between_buffers 600``)
     - 12,037, -3.990 ns
     - setup repair on the global routes resized 9,953 cells and added 1,020 buffers
   * - b5
     - b4 without setup repair on the global routes
     - 7,466, -5.317 ns
     - 1,195 hold ends; 1,447 hold buffers took setup from -1.812 to -6.838 ns (RSZ-9492)

The failing ends of b3 after routing, by register group (slow corner, the route stage's extraction):

.. code-block:: text

   34  u_line_control.state -> u_decoder.u_write_arbiter.write_data
    8  u_line_control.state -> u_decoder.u_write_arbiter.write_row
    5  u_line_control.line_count -> g_bank[*].u_port.address_row
    5  u_decoder.g_lane[*].u_lane.value_step -> product
   18  u_decoder.g_lane[*].u_lane.payload -> term
    8  u_line_control.line_count -> g_color[*].u_lane.plane
    2  u_reset_pix.sync_n -> u_decoder.g_lane[*].u_lane.u_clock_gate.u_cell/GATE
    1  u_decoder.u_write_arbiter.word_valid -> payload

The worst is the reset branch into the clock gate of decode lane 1: from the synchronizer at (1717, 19) um under the column to the gate at about (400, 1017) um in channel A west, through 28 buffers (``load_slew`` and ``rebuffer`` cells, alternating ``clkbuf_1`` and ``buf_8``) and an ``or3b_4``, 10.8 ns against a gate clock that arrives 2.7 ns after the pin.

Fix now in the flow
-------------------

- Revision B makes no ``repair_design`` on its global routes (``ROUTE_REPAIR_DESIGN`` = 0 in ``flow/flow.mk``), and keeps the unbounded tree (``tools/pnr.mk``).
- Detailed routing is called again from its own wires while violations remain, up to ``DROUTE_CALLS`` (3).
- Revision B's gate takes up to 2,500 tracks and 3.0 ns of setup, because detailed routing clears the overflow and the extracted setup is better than the global-route estimate (-1.877 against -2.402 ns).

Open
----

Revision B's routed layout misses setup by about 1.9 ns and has about 230 pins over 0.5 ns at ss, and the ECO found no round that it could keep. The candidates are buffering the reset branches to the clock gates as lines of strong buffers, a place for ``u_line_control`` and the write arbiter that shortens the state fan-out, and room in channels A and B. The final clean build's figures are in ``runs/signoff_clean_build.rst``.
