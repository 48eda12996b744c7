Revision B: driver sizing for slew on the global routes
=======================================================

Revision B's sign-off stays open on its electrical group alone (``signoff/pending``). Seven attempts had missed. The last two found that the channels where the slew misses sit are bound by their routing as well as by their rows, so that buffers added there cannot be routed (``runs/revb_slew_patch.rst``, ``runs/revb_channel_halo.rst``). This record gives the eighth attempt: repair by sizing alone on the global routes, which adds no cell to the channels. All runs started from the tree stage of the release build of 9af2992 (``runs/signoff_clean_build.rst``), ran revision B's route stage and the stages after it at the flow's 6 threads in ``/var/cache`` experiment folders (s1 to s6), with the flow of 5e4e952 and the trial code below. The antenna-stage change below is kept; the sizing is in the flow but off.

What the global routes show
---------------------------

Revision B's route stage repairs setup and hold on its global routes, but not slew and load (``ROUTE_REPAIR_DESIGN`` = 0 for revision B in ``flow/flow.mk``, since that repair bought buffers for detours and cost 7.9 ns on a lane path, ``runs/revb_route.rst``). A scratch session read the release build's global-route database (``route/demura_groute.odb``, after the stage's repair) and timed it with global-route parasitics:

.. code-block:: text

   slew limit (ns)         0.50   0.45   0.40   0.35
   pins over the limit      385    936  2,950  8,684

Of the 50 pins that sign-off lists over 0.5 ns at ss on the same layout after the ECO, the small gates already stand over the limit on the global routes, with drivers of size 1: ``a221oi_1`` at 0.582 ns, ``nand3_1`` 0.618, ``nor2b_1`` 0.664, ``nand4_1`` 0.696, ``o22ai_1`` 0.749, ``xor2_1`` 0.771, ``fa_1`` 0.785. The large drivers on long nets (``inv_12`` to ``clkbuf_16``) read 0.37 to 0.52 ns there, and 0.50 to 0.62 ns at sign-off. The other sign-off pins sit on cells that the ECO added (``wire*``, ``load_slew*``).

Change
------

A procedure in the route stage (``size_slew_drivers``): each driver of a signal net with a load over a limit at the slow corner on the global routes is sized up one step within its family (``_1`` to ``_2``, ``_2`` to ``_4``, and so on), for up to three rounds, and nothing is buffered. Clock nets, cells marked do-not-touch and drivers at the largest size of their family are left alone, and pins whose own limit is tighter (the SRAMs' address and mask pins) are not counted. Legalization and an incremental global route follow. The runs differ in the limit and in where the sizing stands:

- s1: 0.45 ns before the setup repair on the global routes, and again after the hold repair;
- s2: as s1 at 0.40 ns;
- s3: 0.45 ns after the stage's repair, legalization and incremental route, in an incremental session of its own (``late``);
- s4: as s3 at 0.42 ns;
- s5: as s3, and clock nets whose driver is a ``clkbuf_16`` and still over the clock limits of the route stage (0.22 ns at register clock pins, 0.45 ns at others) got a second ``clkbuf_16`` on the same input net, which took the half of the loads away from the driver;
- s6: as s4, with the rip-up change below.

Results at the gate of detailed routing
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Drivers sized
     - Overflow (tracks)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Pins over 0.5 ns on the global routes
     - Outcome
   * - release build
     - 0
     - 1,843
     - -0.073
     - +0.066
     - 385
     - routed
   * - s1
     - 297 + 220
     - 2,658
     - -0.991
     - +0.061
     - 227
     - refused (limit 2,500)
   * - s2
     - 913 + 20
     - 2,545
     - -0.169
     - +0.068
     - 202
     - refused; forced on at 2,600
   * - s3
     - 316
     - 1,884
     - -0.353
     - +0.055
     - 88
     - routed
   * - s4
     - 639
     - 1,893
     - -0.275
     - +0.069
     - not read
     - routed, then open nets
   * - s6
     - 639
     - 1,893
     - -0.275
     - +0.069
     - not read
     - as s4
   * - s5
     - 499, and 11 clock nets split
     - 3,958
     - -2.660
     - +0.077
     - not read
     - refused

Sizing ahead of the repair (s1, s2) made the drivers faster and the hold repair that followed longer: s2's added 1,566 hold buffers against 598 in the release build, and s1's setup repair on the global routes took 5,709 resizes and 637 buffers and ended at -1.310 ns. The added cells went into the channels, and the overflow rose by 700 to 800 tracks. s2, let on to detailed routing with the gate at 2,600 tracks, ended each of three detailed-routing calls with 726 violations and was stopped. Sizing after the repair (s3, s4) left the repair as it was and cost only 41 and 50 tracks, and 0.2 to 0.3 ns of setup, which the ECO took back. Splitting clock nets (s5) moved the arrivals under the split drivers, the hold repair then faced ends down to -0.452 ns (-0.150 ns in the release build) and the setup repair 136 ends, and the gate refused the run.

s3: routed, and the ECO after it
--------------------------------

.. list-table::
   :header-rows: 1

   * - Flow's figures (its own extraction)
     - Release build
     - s3
   * - detailed routing
     - 0 violations after 2 calls
     - 0 violations after 2 calls
   * - routed: setup WNS at ss (ns), failing ends
     - +0.041, 0
     - -0.097, 2
   * - routed: pins over 0.5 ns, capacitance violations
     - 128, 1
     - 76, 0
   * - after the ECO: setup, hold ends failing
     - 0, 0
     - 0, 0
   * - after the ECO: pins over 0.5 ns, capacitance violations
     - 41, 1
     - 25, 0

The antenna stage then stopped: the ECO's layout had one gate pin over its ratio, ``g_bank[6].u_port.u_ram.u_macro/addr1[7]`` on a met4 stretch (side-area ratio 1,208 against 400), and the diode found no free site among the fill and decap cells within 20 x 10 um of the pin (``DPL-0036``). A trial of the stage that doubled that reach when legalization failed placed the diode 13 um from its start after two doublings, routed clean, and the checker still found the pin over its ratio: the router had joined the diode to the standing wires, and the met4 stretch stayed as it was. A second trial also destroyed the wires of the diode's net inside an incremental session of the global router, so that the net was routed anew with the diode: the stage then ended with 0 routing violations, and the checker found 0 antenna violations on its DEF. That change is now in the antenna stage (below).

Sign-off of that layout's timing and electrical groups (``signoff run signoff/demura_revb.toml --only electrical,slack -D layout=build/demura_revb/antenna``, on the antenna stage's DEF):

.. code-block:: text

   OPEN  electrical   15 of 19 items passed, 353 s
           fail slew/func/ss_100C_1v60: 35 pins over; worst wire56675/A 1.115 ns (at most 0.5), ...
           fail slew/func/tt_025C_1v80: 5 pins over; worst wire56675/A 0.6472 ns (at most 0.5), ...
   PASS  slack        45 of 45 items passed, 354 s
   figures: period_ns=12.5 setup_slack_ns=0.10702 hold_slack_ns=0.087122

Against the release build (51 pins at ss, 8 at tt, and one SRAM output over its load limit), the pins fell to 35 and 5, and the capacitance items passed. The 35 pins are of three kinds:

- 18 pins on three clock nets whose drivers are ``clkbuf_16`` already, at 0.504 to 0.526 ns: ``clkbuf_2_0_0__00504_`` (four loads), ``clkbuf_5_9__f__00501_`` (ten leaf buffers) and ``clkbuf_5_1_0_clk_pix``. The same nets stood at 0.5006 to 0.5011 ns in the release build.
- Nets that the ECO made worse: ``u_decoder.g_lane[5].u_lane.parse_meta[2]`` (a ``sedfxtp_1``) read 0.52 ns after routing, and 1.11 ns at sign-off once the ECO had put a repeater (``wire56675``) at the far end of its wire; the hold buffer ``hold48852`` read 0.58 ns, and 0.92 ns behind the ECO's ``load_slew56463``. The ECO's log names the second (``RSZ-9430``: the limit less the margin is still not met at 3 drivers).
- Six further nets at 0.51 to 0.72 ns, the worst ``_39002_`` (0.717 ns), which the late sizing left under 0.45 ns on the global routes.

With the antenna stage's second trial, s3 reached a GDS (the antenna stage's layout, streamed by ``flow/def2gds.py`` as the final stage does), and a whole sign-off of it (``signoff run signoff/demura_revb.toml -j 8``, 2,853 s for its longest group, drc) gave:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed, 378 s
           fail slew/func/ss_100C_1v60: 35 pins over; worst wire56675/A 1.115 ns (at most 0.5), ...
   PASS  slack        45 of 45 items passed, 383 s
   PASS  lvs          11 of 11 items passed, 1685 s
   PASS  drc          3 of 3 items passed, 2853 s
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 2350, recorded as 2360 (within 0.02)
   SIGNOFF FAIL demura_revb (not signed off): 27 passed; failed: record; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every other group passed. The record group compares the layout with ``runs/signoff.csv``, which holds the release build's figures; s3 is not that build.

s4 and the rip-up rounds
------------------------

s4 ended its third detailed-routing call with 5 violations, and the route stage's rip-up round destroyed the wires of the 10 nets named in the report and called the router again, which reported 0 violations. Extraction then refused the layout (``RCX-0577``, 10 faults): the 10 nets had no wire. The router had taken the nets without wires for routed, as in the slew patch trial (15 nets, ``runs/revb_slew_patch.rst``). The stage failed there, so no open net passes on; but the rip-up rounds, which the route stage runs whenever its calls end with violations, can leave the nets that they take up without wires. In the release build's revision B they served (two rounds, 2 and 7 nets, to 0 violations, ``runs/release_1_0.rst``), so the flow keeps them until a fix has been run through a whole build. s6 repeated s4 exactly to its third call, and destroyed the 10 nets' wires inside an incremental session of the global router, as the ECO round of ``signoff help closing`` does, so that the nets would get new guides. The round again reported 0 violations and left the same 10 nets without wires (``RCX-0577``, 10 faults), so the guides are not the cause, and the change is not kept.

The release layouts with the changed stages
-------------------------------------------

The changed route and antenna stages (commit 90f7621, late sizing off) were run from the tree stages of the release build of 9af2992, in ``/var/cache`` experiment folders at 6 threads:

- revision A, route stage to GDS: the routed DEF, netlist and SPEF, the ECO's DEF and the final DEF, netlist and SPEF are byte-identical to the release build's; the GDS differs only in its header dates (KLayout's layout comparison finds no difference);
- revision B, route stage: the gate figures (1,843 tracks, -0.073 ns, +0.066 ns), the calls and rip-up rounds (3, 1, 1, then 5 and 0 violations), and the routed database, DEF, netlist and SPEF are byte-identical to the release build's. The ECO and the stages after it were not run in this check; the ECO's script did not change and its inputs are those bytes, and the release build's antenna stage had no diode to place.

Cause and result
----------------

Sizing on the global routes mends the small drivers without adding cells, but only where it stands after the stage's repair; ahead of it, faster drivers lengthen the hold repair, whose buffers fill the channels. After the repair it took the sign-off count from 51 to 35 pins and cleared the SRAM output's load, but what is left is not in its reach: clock nets whose drivers are the largest of their family, where a second driver moves the tree's arrivals, and nets that the ECO's own repeaters lengthen. The antenna diode of s3 found no site beside the SRAM pin, in the same full channel rows, and served once its net was routed anew.

Kept: the antenna stage widens the reach in which fill makes room for a diode (``ANTENNA_REACH_STEPS``) and routes each diode's net anew (``flow/antenna.tcl``); the release build's layouts needed no diode, so their antenna stages pass the ECO's layout on as before. The late sizing stands in the route stage (``size_slew_drivers``, ``ROUTE_SIZE_SLEW_LATE`` in ``flow/flow.mk``) and is off on both revisions, so the flow still builds the release build's layouts; no clean build has been run with the change. Sizing ahead of the repair, the second clock driver and the rip-up change of s6 are not in the flow. The attempt is listed in the pending row of revision B's electrical group. What is left for that group is the three clock nets, whose loads a ``clkbuf_16`` cannot serve within the limit and whose split has to come with the tree, and the nets that the ECO's repeaters lengthen.
