First whole sign-off of revision A
==================================

The routed layout of commit c86bd25 was copied to ``build/demura/signoff-a1`` and signed off as a whole with ``signoff run signoff/demura.toml -D layout=build/demura/signoff-a1 -j 8``, followed by the project's own checks. The run took 23 minutes on 8 cores. It was the first run with a layout, so most failures were rows of ``signoff/pending`` that no longer failed.

Result
------

.. code-block:: text

   PASS  bench        15 of 15 items passed
   OPEN  structure    5 of 6 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
   OPEN  electrical   10 of 19 items passed
           fail slew/func/ss_100C_1v60: 1517 pins over; worst u_decoder.g_lane[1].u_lane.u_clock_gate.u_cell/SCE 1.218 ns (at most 0.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_color[1].u_lane.u_ram.u_macro/dout1[6] 28.47 fF (at most 27.56)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[3]
   OPEN  slack        41 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.9553 ns, scan_in[7] to u_decoder.u_write_arbiter.word_data[1][54]$_DFFE_PP_/SCD; 4 of 30463 endpoints miss
           fail hold/shift/ss_100C_1v60: -3.2422 ns, u_receiver.u_fifo.write_gray[3]$_DFFE_PN0P_/Q to u_receiver.u_fifo.u_write_pointer_sync.meta[3]$_DFF_PN0_/D; 37 of 30458 endpoints miss
           fail hold/shift/ff_n40C_1v95: -1.2333 ns, same path; 37 endpoints miss
   OPEN  drc          3 of 4 items passed
           fail rule/npc.2: 30 of 'npc.2 : min. npc spacing ...'
   OPEN  record       0 of 1 items passed

Every other check passed once its stale pending row was removed: gate-level simulation of the synthesized and final netlists, equivalence with the synthesized netlist and the RTL, crossings, placement, macros, grid, routing, antennas, power, IR drop, LVS, corners, parasitics, clocks, constraints and exceptions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, ss
     - -0.955 ns (scan_in paths), clk_pix and clk_map paths met
   * - hold slack, func, ff
     - +0.065 ns
   * - hold slack, shift, ss
     - -3.242 ns
   * - clock latency, clk_pix at ss
     - 6.12 ns (clk_map 2.54 ns)
   * - clock skew (sign-off's figure)
     - 0.710 ns
   * - port skew
     - 0.333 ns
   * - power, workload
     - 124.6 mW (65.6 mW of it the SRAM macros, an estimate)
   * - static IR drop
     - 0.65 mV, 0.036%
   * - DRC
     - 30 (npc.2)
   * - die and core
     - 2546.56 x 1596.64 um, 2535.52 x 1585.76 um

The IR figure is taken at the met5 straps, which are the block's supply pins, so it leaves out the top's own drop. The SRAM power is only what the Liberty views and the specification's 3 mW and 1.5 mW state.

Diagnosis and fixes
-------------------

- The lockup latch of the chain that passes from clk_map to clk_pix registers is intended, and is now listed under ``[[allow]]``. Structure then passed.
- The four setup misses ran from ``scan_in`` across the clocks. In mode func the top holds the scan inputs, so their budget was narrowed to 2.0 ns of driver delay. A timing-only run on the same layout then gave +0.251 ns.
- All 30 npc.2 faults sit at the right edge of an ``and2_0`` that the repair steps inserted (the synthesized netlist has none). ``and2_0`` is now excluded in ``flow/setup.tcl``. This needs a new layout, which had not been signed off when this record was written.
- The hold misses in mode shift are the synchronizer inputs between the domains. Both clocks come from one source in shift, and clk_pix's tree arrives 3.6 ns after clk_map's at ss. The fix is to balance the two trees or to repair hold in mode shift without losing func setup.
- The slew misses sit on the scan-enable tree, which the layout's repair does not see while ``scan_en`` is held by case analysis.

The project's own checks on the same layout: scan shift through all eight chains passed, the four-state reset run passed, utilization read 43.01%, and clock skew of clk_pix at ss read 0.710 ns against the check's 0.625 ns (5% of the period), which failed. The skew check also reported 702 drivers without parasitics in the sign-off SPEF, which it times without wire delay.

Second whole run
----------------

The layout of commit 49bde97 (scan-enable tree repaired, shift-mode hold padded, distant SRAM outputs buffered, ``and2_0`` excluded, scan_in budget of dfd737e) was signed off as a whole with ``--record``, which wrote ``runs/signoff.csv``. It took 24 minutes.

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 18 pins over; worst clkbuf_5_3__f__00506_/A 0.6547 ns (at most 0.5)
   PASS  lvs          11 of 11 items passed
   PASS  drc          (the 30 npc.2 faults are gone)
   figures: setup_slack_ns=0.47839 hold_slack_ns=0.088659 power_mw=126.83 decode_lane_clocks=6456

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (c86bd25)
     - Second run (49bde97)
   * - setup, func, ss
     - -0.955 ns
     - +0.478 ns
   * - hold, func, ff
     - +0.065 ns
     - +0.089 ns
   * - hold, shift, ss / ff
     - -3.242 / -1.233 ns
     - +0.459 / +0.089 ns
   * - slew pins over, ss
     - 1,517
     - 18
   * - DRC
     - 30
     - 0
   * - clock skew, sign-off's figure
     - 0.710 ns
     - 0.824 ns
   * - power
     - 124.6 mW
     - 126.8 mW

Every other check passed, the RTL comparison, gate-level simulation, equivalence, LVS and IR drop among them. The remaining slew misses sit in the tree behind one decode-lane clock gate. The project's own checks on this layout: scan shift, four-state reset and utilization (43.01%) passed, and clk_pix skew at ss read 0.828 ns, over the check's 0.625 ns.
