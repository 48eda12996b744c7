Antenna stage for revision B
============================

The release build of commit 1fd7ced (``runs/release_1_0.rst``) failed sign-off's antenna check on revision B, on one net. The layout tool's own antenna check, which the route and ECO stages use to place diodes, had found nothing on the same layout. This record finds why, and adds a stage that places diodes where sign-off's checker, OpenROAD's ``check_antennas``, finds a violation.

Finding
-------

Sign-off's report on revision B's final layout (``build/signoff/demura_revb/antenna/antenna.rpt``):

.. code-block:: text

   Net: net6570
     Pin:   g_color\[1\].u_lane.u_ram.u_macro/din0[5] (sky130_sram_1kbyte_1rw1r_8x1024_8)
       Layer: met4
         Partial area ratio:  830.40
         Required ratio:  400.00 (Side area) (VIOLATED)
     Pin:   g_color\[2\].u_lane.u_ram.u_macro/din0[5] (sky130_sram_1kbyte_1rw1r_8x1024_8)
       Layer: met4
         Partial area ratio:  830.40
         Required ratio:  400.00 (Side area) (VIOLATED)

``net6570`` is a repeater net of the colour LUT write data: ``rebuffer6570``, an ``inv_16`` at (313.5, 24.5) um, drives bit 5 of the write data of the LUT macros of colours 1 and 2, at x = 662 and 1,160 um on the south edge of the macro row, through 45 um of met4 in short pieces and about 250 um of met3. The SRAM pins lie on met4, and the flow's copy of the SRAM LEF gives each input a gate area of 0.06 um2 (``flow/macro_views.py``).

The met4 side area of this net is 830 times the gate area at each pin. The technology LEF allows 400 on met4 where no diffusion is connected, and more with diffusion (``ANTENNADIFFSIDEAREARATIO``, 2,609 at 0.0225 um2 up to 11,600 at 22.5 um2). The layout tool's check credited the driver's output diffusion, 3.564 um2, and required 4,026; sign-off's checker credited no diffusion on this net and required 400 (``tools/README.rst``, Antenna check, has both reports). The route stage's and ECO's repair acts on the layout tool's own check, so it placed no diode here. Revision A's layout has no such net: sign-off's antenna check passed on it.

A diode beside each of the two pins was tried on a copy of the final database: ``diode_2`` (0.4347 um2 of diffusion), started 5 um below each pin, legalized with all other cells locked, and routed with an incremental global and detailed route (2 violations in the first detailed-route pass, 0 in the second). OpenROAD's checker then credited the diode, required 2,773.88 against the same 830.40, and found no violation on the layout.

Fix
---

A stage after the ECO, ``make antenna`` (``flow/antenna.tcl``, ``flow/antenna_check.tcl``), which the final layout now takes (``FINAL_STAGE = antenna``):

1. OpenROAD's ``check_antennas`` judges the ECO's DEF with the same LEF files as the GDS merge and sign-off, and writes its report.
2. The layout tool reads the report. Each pin with a violated ratio gets a ``diode_2`` on its net. The diode starts at the pin, or 3 um (``ANTENNA_DIODE_OFFSET``) outside the nearest edge of a macro for a macro pin. Fill and decap cells within 20 by 10 um of it are removed, every other cell is locked, legalization places the diode, and an incremental global and detailed route connects it; fill is then placed again. A routing violation fails the stage. A report line of any other form fails it too.
3. OpenROAD's checker judges the stage's DEF, and any violation fails the stage.

Where step 1 finds nothing, the ECO's files pass on unchanged. Revision A's stage found 0 pins, and its ``antenna/demura.def`` equals ``eco/demura.def`` byte for byte (``cmp``), so revision A's final layout is unchanged.

Run on the layout of the 1fd7ced release build
------------------------------------------------

The build folders of the 1fd7ced release build were copied, and ``make antenna`` and ``make final`` were run for revision B on them. The content stamps of the earlier stages matched, so only the new stage and the GDS merge ran:

.. code-block:: text

   antenna violations: 1 nets, 2 pins
   gate pins over an antenna ratio on the ECO's layout: 2
   antenna_diode_0    g_color[1].u_lane.u_ram.u_macro/din0[5]   on net6570   start (662.25, 56.84) um
   antenna_diode_1    g_color[2].u_lane.u_ram.u_macro/din0[5]   on net6570   start (1160.43, 56.84) um
   antenna_diode_0    placed at (659.18, 51.68) um
   antenna_diode_1    placed at (1160.58, 54.40) um
   routing violations after the diodes: 0
   antenna violations: 0 nets, 0 pins

``signoff run signoff/demura_revb.toml --only antenna,drc,lvs,slack,electrical -j 8`` on this layout:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 281 s
   OPEN  electrical   13 of 19 items passed, 324 s
           fail slew/func/ss_100C_1v60: 84 pins over; worst g_bank[3].u_port.hold_data[24]$_DFFE_PP_/D 1.215 ns (at most 0.5)
   OPEN  slack        43 of 45 items passed, 326 s
           fail setup/func/ss_100C_1v60: -1.6679 ns (at least 0), u_reset_pix.sync_n$_DFF_PN0_/Q to u_decoder.g_lane[1].u_lane.u_clock_gate.u_cell/GATE; 7 of 30463 endpoints miss, by 2.773 ns in all
   PASS  lvs          11 of 11 items passed, 1407 s
   PASS  drc          3 of 3 items passed, 2604 s

The diodes moved no setup or slew figure: both are those of the release build (``runs/release_1_0.rst``), and both stay open (``signoff/pending``).

Checks of the stage seen to fail
--------------------------------

- The stage's last gate (``antenna violations: 0 nets, 0 pins`` in the check's log) rejects the ECO's layout of this build, on which the check printed ``antenna violations: 1 nets, 2 pins``: ``grep -q`` of the gate's pattern on ``build/demura_revb/antenna/check_eco.log`` exits 1.
- ``flow/antenna.tcl`` given a copy of the report with one extra line (``Something the stage does not read``) stopped with exit status 1: ``Error: antenna.tcl, 43 unread line in .../bad.rpt``.
